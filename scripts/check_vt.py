#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from check_scan import PHYSICAL_CELL, read_netlist

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


# Logic cells by flavour, without taps, fill, decap and macros.
def own_cells(module):
    counts = {}
    for master, count in module["masters"].items():
        flavour = FLAVOUR.search(master)
        if flavour and not PHYSICAL_CELL.match(master):
            counts[flavour.group(1)] = counts.get(flavour.group(1), 0) + count
    return counts


def flat_cells(modules, name):
    counts = dict(own_cells(modules[name]))
    for master, count in modules[name]["masters"].items():
        if master in modules:
            for flavour, below in flat_cells(modules, master).items():
                counts[flavour] = counts.get(flavour, 0) + count * below
    return counts


def row(level, counts):
    total = sum(counts.values())
    return level, total, counts.get("SL", 0), 100.0 * counts.get("SL", 0) / total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="one netlist per level, the top's first")
    parser.add_argument("--max-pct", type=float, required=True)
    args = parser.parse_args()

    faults, rows = [], []
    for path in args.netlist:
        if not Path(path).is_file():
            print(f"FAULT netlist {path} is missing")
            print("CHECK FAILED")
            return 1
    modules = read_netlist(args.netlist)
    levels = [next(iter(read_netlist([path])), None) for path in args.netlist]
    for path, level in zip(args.netlist, levels):
        counts = own_cells(modules[level]) if level else {}
        if not counts:
            faults.append(f"{path} holds no standard cell")
            continue
        rows.append(row(level, counts))
    if len(levels) > 1 and not faults:
        rows.append(row(f"{levels[0]} flat", flat_cells(modules, levels[0])))

    print(f"{'level':<20} {'cells':>8} {'SLVT':>8} {'share':>7}")
    for level, total, slvt, percent in rows:
        print(f"{level:<20} {total:>8} {slvt:>8} {percent:>6.1f}%")
        if percent > args.max_pct:
            faults.append(f"{level}: SLVT is {percent:.1f}% of {total} cells, the limit is {args.max_pct}%")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"CHECK FAILED with {len(faults)} faults")
        return 1
    print("CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
