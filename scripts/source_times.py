#!/usr/bin/env python3
"""Keeps make's view of the sources tied to their content, not to the time
of the checkout.

Usage: source_times.py BUILD_DIR

A fresh clone gives every file the time of the clone, so make would rebuild
every stage of a build folder that an earlier checkout made. BUILD_DIR's
source_times.json lists each tracked file's content hash and modification
time as make last saw them. A tracked file whose content is unchanged gets
that time back; a changed or new one keeps its own, so the stages that
read it are built again. The list is then written anew from the checkout.
"""
import hashlib
import json
import os
import subprocess
import sys


def tracked():
    names = subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True).stdout
    return [name for name in names.decode().split("\0") if name and os.path.isfile(name)]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    build = sys.argv[1]
    if not os.path.isdir(build):
        return
    record = os.path.join(build, "source_times.json")
    try:
        with open(record) as handle:
            known = json.load(handle)
    except FileNotFoundError:
        known = {}
    current = {}
    restored = 0
    for name in tracked():
        value = digest(name)
        entry = known.get(name)
        if entry and entry[0] == value and entry[1] != os.stat(name).st_mtime_ns:
            os.utime(name, ns=(entry[1], entry[1]))
            restored += 1
        current[name] = [value, os.stat(name).st_mtime_ns]
    with open(record + ".new", "w") as handle:
        json.dump(current, handle, indent=0, sort_keys=True)
    os.replace(record + ".new", record)
    if restored:
        print(f"source_times: {restored} unchanged files take their times from {record}")


if __name__ == "__main__":
    main()
