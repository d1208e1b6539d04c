#!/usr/bin/env python3
"""Summary of a detailed router's DRC report (TritonRoute's -output_drc).

Usage: drc_summary.py REPORT [BIN_UM]

Prints the markers by type and layer, by column of BIN_UM (default 10 um)
along x, by row band of 2.7 um along y, and the instances and nets that
the markers name most often. A report that holds no marker line, or a line
that the parser does not know, fails.
"""
import collections
import re
import sys


def parse(path):
    markers = []
    current = None
    bbox = re.compile(r"bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)")
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                current = {"type": text.split(":", 1)[1].strip(), "srcs": []}
                continue
            if current is None:
                raise SystemExit(f"{path}:{number}: line before any marker: {text}")
            if text.startswith("srcs:"):
                current["srcs"] = text.split(":", 1)[1].split()
                continue
            if text.startswith("congestion information:") or text.startswith("comment:"):
                continue
            found = bbox.match(text)
            if found:
                x1, y1, x2, y2 = (float(value) for value in found.groups()[:4])
                current.update(x=(x1 + x2) / 2, y=(y1 + y2) / 2, layer=found.group(5))
                markers.append(current)
                current = None
                continue
            raise SystemExit(f"{path}:{number}: line not parsed: {text}")
    if not markers:
        raise SystemExit(f"{path}: no marker")
    return markers


def main():
    path = sys.argv[1]
    step = float(sys.argv[2]) if len(sys.argv) > 2 else 10.0
    markers = parse(path)
    print(f"{len(markers)} markers in {path}")
    print("by type and layer:")
    for (kind, layer), count in collections.Counter((m["type"], m["layer"]) for m in markers).most_common():
        print(f"  {count:7d}  {kind:24s} {layer}")
    print(f"by column of {step:g} um:")
    columns = collections.Counter(int(m["x"] // step) for m in markers)
    for column in sorted(columns):
        print(f"  x {column * step:7.1f} to {(column + 1) * step:7.1f}  {columns[column]:6d}")
    print("by row band of 2.7 um:")
    rows = collections.Counter(int(m["y"] // 2.7) for m in markers)
    for row in sorted(rows):
        print(f"  y {row * 2.7:6.1f} to {(row + 1) * 2.7:6.1f}  {rows[row]:6d}")
    sources = collections.Counter()
    kinds = collections.Counter()
    for marker in markers:
        for source in marker["srcs"]:
            sources[source] += 1
            kinds[source.split(":")[0]] += 1
    print("sources by kind:")
    for kind, count in kinds.most_common():
        print(f"  {count:7d}  {kind}")
    print("most named sources:")
    for source, count in sources.most_common(25):
        print(f"  {count:7d}  {source}")


if __name__ == "__main__":
    main()
