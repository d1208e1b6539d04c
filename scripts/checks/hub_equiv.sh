#!/bin/bash
# Equivalence of the retire hub against the direct form of its rule
# (tests/cases/checks/retire_hub_direct.v), at the design's tracker size
# from rtl/hre_defs.vh: Yosys builds the miter of the two and proves by
# temporal induction from reset-state zeros that every free output agrees
# in every cycle. The hub's masks are registers fed by the events alone,
# so induction of length 1 decides it.
#
# Usage: hub_equiv.sh HUB_FILE [WORK_DIR]
# Prints "hub_equiv: PASS" or "hub_equiv: FAIL, <reason>" and exits non-zero
# on a failure, an undecided proof or a missing tool.
set -u
hub=$1
work=${2:-build/checks/hub_equiv}
mkdir -p "$work"
command -v yosys > /dev/null || { echo "hub_equiv: FAIL, yosys not found"; exit 1; }
entries=$(sed -n 's/^`define HRE_TRACKER_ENTRIES \([0-9][0-9]*\)$/\1/p' rtl/hre_defs.vh)
[ -n "$entries" ] || { echo "hub_equiv: FAIL, no HRE_TRACKER_ENTRIES in rtl/hre_defs.vh"; exit 1; }
sed 's/^module hre_retire_hub #(/module retire_hub_gate #(/' "$hub" > "$work/gate.v"
grep -q '^module retire_hub_gate' "$work/gate.v" || { echo "hub_equiv: FAIL, no module hre_retire_hub in $hub"; exit 1; }
cat > "$work/equiv.ys" <<YS
read_verilog tests/cases/checks/retire_hub_direct.v
read_verilog $work/gate.v
chparam -set TRACKER_ENTRIES $entries retire_hub_direct retire_hub_gate
proc
opt_clean
miter -equiv -flatten -make_assert retire_hub_direct retire_hub_gate miter
hierarchy -top miter
sat -verify -tempinduct -prove-asserts -set-init-zero -seq 1 miter
YS
yosys -l "$work/equiv.log" -q "$work/equiv.ys" > /dev/null 2>&1
status=$?
if [ $status -eq 0 ] && grep -q "Induction step proven: SUCCESS" "$work/equiv.log"; then
  echo "hub_equiv: PASS, $entries entries a slice, proven by induction (log $work/equiv.log)"
  exit 0
fi
if grep -q "proof did fail" "$work/equiv.log"; then
  echo "hub_equiv: FAIL, the hub differs from the direct form (counterexample in $work/equiv.log)"
else
  echo "hub_equiv: FAIL, proof not decided (yosys exit $status, log $work/equiv.log)"
fi
exit 1
