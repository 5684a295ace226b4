#!/usr/bin/env python3
"""Writes a level's spare cells from its DEF as a reStructuredText table."""
import argparse
import collections
import re
import sys

SPARE = re.compile(r"^\s*-\s+(spare_g(\d+)_([a-z0-9]+)_(\d+))\s+(\S+)\s+\+\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_spares(path):
    units = None
    spares = []
    inside = False
    with open(path) as layout:
        for line in layout:
            found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = SPARE.match(line)
                if found:
                    name, group, kind, _, master, status, x, y = found.groups()
                    spares.append((int(group), kind, name, master, status, int(x), int(y)))
    if units is None:
        sys.exit(f"spare_table: no UNITS in {path}")
    if not spares:
        sys.exit(f"spare_table: no spare cells in {path}")
    return units, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="the level's final DEF")
    parser.add_argument("--cells", action="store_true",
                        help="one row for each cell, not each group at the lower left of its cells")
    parser.add_argument("--out", help="RST file (default: standard output)")
    arguments = parser.parse_args()
    units, spares = read_spares(arguments.layout)

    groups = collections.defaultdict(list)
    for spare in spares:
        groups[spare[0]].append(spare)
    contents = {group: ", ".join(f"{count} {master}" for master, count in
                                 sorted(collections.Counter(cell[3] for cell in cells).items()))
                for group, cells in groups.items()}
    first = min(contents)
    faults = [f"g{group:02d} holds {content}, unlike g{first:02d}"
              for group, content in sorted(contents.items()) if content != contents[first]]
    faults += [f"{name} is {status}" for _, _, name, _, status, _, _ in spares if status not in ("FIXED", "LOCKED")]
    if faults:
        sys.exit("spare_table: " + "; ".join(faults[:5]))

    lines = [".. list-table::", "   :header-rows: 1", ""]
    if arguments.cells:
        lines += ["   * - Instance", "     - Cell", "     - x (um)", "     - y (um)"]
        for _, _, name, master, _, x, y in sorted(spares):
            lines += [f"   * - ``{name}``", f"     - ``{master}``", f"     - {x / units:.3f}", f"     - {y / units:.3f}"]
    else:
        lines += ["   * - Group", "     - x (um)", "     - y (um)"]
        for group in sorted(groups):
            x = min(cell[5] for cell in groups[group]) / units
            y = min(cell[6] for cell in groups[group]) / units
            lines += [f"   * - g{group:02d}", f"     - {x:.3f}", f"     - {y:.3f}"]
    text = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)
    kinds = collections.Counter(kind for _, kind, *_ in spares)
    print(f"spare_table: {len(spares)} cells in {len(groups)} groups ("
          + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) + ")", file=sys.stderr)


if __name__ == "__main__":
    main()
