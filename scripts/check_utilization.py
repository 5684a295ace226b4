#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

from check_layout import ROOT, read_def, read_lefs

BANK_CELL = "tl1_bank"
RAM_COUNT = 32
FILL_CELL = re.compile(r"^(FILLER|DECAP)")


# Taps count as cells. Fill and decap are left out, since they only fill
# what placement left free.
def areas(def_file, sizes):
    units, die, rows, components, pins, nets, special = read_def(def_file)
    cells = rams = 0.0
    ram_count = 0
    unknown = set()
    for cell in components.values():
        master = cell["master"]
        if master == BANK_CELL or FILL_CELL.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master.startswith("fake"):
            rams += width * height
            ram_count += 1
        else:
            cells += width * height
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / units ** 2
    copies = sum(1 for cell in components.values() if cell["master"] == BANK_CELL)
    return cells, rams, ram_count, copies, die_area, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--target-pct", type=float, required=True)
    parser.add_argument("--tolerance-pct", type=float, required=True)
    args = parser.parse_args()

    for path in (args.top_def, args.bank_def):
        if not Path(path).is_file():
            print(f"FAULT {path} is missing")
            print("CHECK FAILED")
            return 1
    lefs = subprocess.run(["tclsh", str(ROOT / "scripts/kit_files.tcl"), "lefs"],
                          check=True, capture_output=True, text=True).stdout.split()
    sizes, _ = read_lefs(lefs[1:])
    faults = []
    top_cells, top_rams, top_ram_count, copies, die_area, top_unknown = areas(args.top_def, sizes)
    bank_cells, bank_rams, bank_ram_count, _, _, bank_unknown = areas(args.bank_def, sizes)
    for path, unknown in ((args.top_def, top_unknown), (args.bank_def, bank_unknown)):
        if unknown:
            faults.append(f"{path}: no LEF size for {sorted(unknown)[:3]}")
    rams = copies * bank_ram_count + top_ram_count
    if rams != RAM_COUNT:
        faults.append(f"{rams} RAMs in all ({copies} partitions of {bank_ram_count}), the plan has {RAM_COUNT}")
    total = copies * (bank_cells + bank_rams) + top_cells + top_rams
    utilization = 100.0 * total / die_area

    print(f"{'part':<24} {'area um2':>10}")
    print(f"{f'partition cells x {copies}':<24} {copies * bank_cells:>10.0f}")
    print(f"{f'partition RAMs x {copies}':<24} {copies * bank_rams:>10.0f}")
    print(f"{'top cells':<24} {top_cells:>10.0f}")
    print(f"{'total':<24} {total:>10.0f}")
    print(f"{'die':<24} {die_area:>10.0f}")
    print(f"utilization {utilization:.1f}% against {args.target_pct}% +- {args.tolerance_pct}")
    if abs(utilization - args.target_pct) > args.tolerance_pct:
        faults.append(f"utilization is {utilization:.1f}%, more than {args.tolerance_pct} points "
                      f"from {args.target_pct}%")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"CHECK FAILED with {len(faults)} faults")
        return 1
    print("CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
