#!/usr/bin/env python3
"""Copies the sign-off logs of a build into a run record, with paths
relative to the repository.

Usage: record_logs.py SIGNOFF_OUT RECORD_DIR [PREFIX ...]

Every *.log and *.verdict of SIGNOFF_OUT (make signoff's folder, usually
build/signoff) goes to RECORD_DIR. The folder's absolute path, as the
tool prints it, becomes SIGNOFF_OUT as given, and the repository's own
absolute path becomes '.'; each PREFIX (an absolute build folder of an
earlier record) is replaced by 'build' as well. With RECORD_DIR equal to
SIGNOFF_OUT's copy already in runs/, only the rewriting is done. A record
that still names an absolute path under /var, /work, /tmp, /home or /root
afterwards fails, with the file and line.
"""
import os
import re
import shutil
import sys


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    source, record = sys.argv[1], sys.argv[2]
    prefixes = sys.argv[3:]
    os.makedirs(record, exist_ok=True)
    names = sorted(name for name in os.listdir(source)
                   if name.endswith(".log") or name.endswith(".verdict") or name == "summary.txt")
    if not names:
        raise SystemExit(f"record_logs: no log in {source}")
    replacements = []
    real = os.path.realpath(source)
    if real != os.path.abspath(record):
        replacements.append((real, source.rstrip("/")))
        replacements.append((os.path.abspath(source), source.rstrip("/")))
    replacements.append((os.path.realpath("."), "."))
    replacements.extend((prefix.rstrip("/"), "build") for prefix in prefixes)
    absolute = re.compile(r"(?<![\w.])/(var|work|tmp|home|root)/\S*")
    failures = []
    for name in names:
        with open(os.path.join(source, name), errors="replace") as handle:
            text = handle.read()
        for old, new in replacements:
            text = text.replace(old, new)
        for number, line in enumerate(text.splitlines(), 1):
            found = absolute.search(line)
            if found:
                failures.append(f"{record}/{name}:{number}: {found.group(0)}")
        with open(os.path.join(record, name), "w") as handle:
            handle.write(text)
    if failures:
        print("\n".join(failures))
        raise SystemExit(f"record_logs: FAIL, {len(failures)} absolute paths left")
    print(f"record_logs: {len(names)} files in {record}, no absolute path")


if __name__ == "__main__":
    main()
