"""Prefix the names of the vias that a DEF defines with the level's name.

A level that merges its partitions' GDS into its own gets one GDS cell per
via name. The router and the grid generator name vias by their layers and
cut arrays, so a top's via and a partition's could share a name with
different shapes, and the merged partition was then no longer drawn as in
its own GDS. Usage: def_via_prefix.py DEF PREFIX (the DEF is rewritten).
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: def_via_prefix.py DEF PREFIX")
    path, prefix = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
    if section is None:
        sys.exit(f"{path}: no VIAS section")
    names = re.findall(r"^\s*-\s+(\S+)", section.group(1), re.M)
    if not names:
        sys.exit(f"{path}: the VIAS section names no via")
    pattern = re.compile(r"(?<![\w\[\]/\\.])(" + "|".join(
        re.escape(name) for name in sorted(names, key=len, reverse=True)) + r")(?![\w\[\]/\\.])")
    # Only the VIAS section and the wiring sections use via names
    out = []
    position = 0
    for match in re.finditer(r"^(VIAS|SPECIALNETS|NETS) .*?^END \1", text, re.S | re.M):
        out.append(text[position:match.start()])
        out.append(pattern.sub(lambda m: prefix + "_" + m.group(1), match.group(0)))
        position = match.end()
    out.append(text[position:])
    renamed = "".join(out)
    with open(path, "w") as handle:
        handle.write(renamed)
    print(f"{path}: {len(names)} vias renamed with prefix {prefix}_")


if __name__ == "__main__":
    main()
