#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

# Setup and hold at the slow and the fast corner, each on the hand-off
# constraints resolved at that corner, in every clock and port group.
CHECKS = [("setup", "SS", True), ("hold", "SS", True), ("setup", "FF", True), ("hold", "FF", True)]


# {(scope, name): worst slack or None} of one check in one session's table.
def slacks(folder, level, mode, corner, check):
    path = Path(folder) / f"{level}.{mode}.{corner}.tsv"
    if not path.is_file():
        return None, f"{path} is missing"
    found = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["check"] == check:
                found[(row["scope"], row["name"])] = None if row["wns_ps"] == "-" else float(row["wns_ps"])
    if found.get(("all", "all")) is None:
        return None, f"{path} has no {check} paths"
    return found, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="tables of the project's constraints")
    parser.add_argument("--candidate", required=True, help="tables of the hand-off constraints")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = [f"{'level':<9} {'mode':<6} {'check':<6} {'corner':<6} {'project':>10} {'hand-off':>10} "
             f"{'difference':>10} {'rows':>5}"]
    faults = []
    notes = []
    for level in args.levels:
        for mode in args.modes:
            for check, corner, every_group in CHECKS:
                reference, problem = slacks(args.reference, level, mode, corner, check)
                if problem:
                    faults.append(problem)
                    continue
                candidate, problem = slacks(args.candidate, level, mode, corner, check)
                if problem:
                    faults.append(problem)
                    continue
                for key in sorted(set(reference) | set(candidate)):
                    label = "the worst path" if key[0] == "all" else " ".join(key)
                    found = faults if every_group or key[0] == "all" else notes
                    if key not in reference or key not in candidate:
                        found.append(f"{level} {mode} {check} {corner}: {label} is timed on one side only")
                        continue
                    before, after = reference[key], candidate[key]
                    if (before is None) != (after is None):
                        found.append(f"{level} {mode} {check} {corner}: {label} has paths on one side only")
                    elif before is not None and abs(after - before) > args.tolerance_ps:
                        found.append(f"{level} {mode} {check} {corner}: {label} is {after:+.3f} ps with the "
                                      f"hand-off constraints and {before:+.3f} ps with the project's")
                before, after = reference[("all", "all")], candidate[("all", "all")]
                lines.append(f"{level:<9} {mode:<6} {check:<6} {corner:<6} {before:>+10.3f} {after:>+10.3f} "
                             f"{after - before:>+10.3f} {len(reference) if every_group else 1:>5}")

    text = "\n".join(lines) + "\n"
    text += "".join(f"NOTE {note}\n" for note in notes)
    text += "".join(f"FAULT {fault}\n" for fault in faults)
    text += "CHECK FAILED\n" if faults else f"CHECK PASSED within {args.tolerance_ps} ps\n"
    if args.out:
        Path(args.out).write_text(text)
    sys.stdout.write(text)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
