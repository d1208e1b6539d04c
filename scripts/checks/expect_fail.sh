#!/bin/bash
# Runs a check on its bad input: passes only when the check exits non-zero
# and prints its own failure line, so that a crash doesn't count
set -u
pattern=$1
shift
output=$("$@" 2>&1)
status=$?
if [ $status -ne 0 ] && grep -q -- "$pattern" <<< "$output"; then
  echo "expected failure: $(grep -m1 -- "$pattern" <<< "$output")"
  exit 0
fi
echo "bad input not caught (exit $status, no line matching '$pattern'): $*"
tail -5 <<< "$output"
exit 1
