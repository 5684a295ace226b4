#!/usr/bin/env python3
"""Writes a speed grade's design description from the 1.0 GHz one.

The grade differs only in its clocks: each clock's period and target are
scaled so that the first clock has the grade's period, which the bench and
the power workload of the grade's sign-off then run at. Everything else is
copied unchanged.

    scripts/grade_design.py --base design.json --period-ns 0.909 --out designs/erne_tl1_1100.json
    scripts/grade_design.py ... --check    (fails if the file differs from what it would write)
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    with open(args.base) as handle:
        design = json.load(handle)
    clocks = design.get("clocks") or []
    if not clocks or not clocks[0].get("period_ns"):
        print(f"FAULT {args.base}: no first clock with a period")
        return 1
    scale = args.period_ns / clocks[0]["period_ns"]
    for clock in clocks:
        for key in ("period_ns", "target_ns"):
            if clock.get(key) is not None:
                clock[key] = round(clock[key] * scale, 4)
    text = json.dumps(design, indent=2) + "\n"

    if args.check:
        try:
            with open(args.out) as handle:
                current = handle.read()
        except OSError as error:
            print(f"FAULT {args.out}: {error}")
            return 1
        if current != text:
            print(f"FAULT {args.out} differs from {args.base} at {args.period_ns} ns: run make grade-designs")
            return 1
        print(f"{args.out}: matches {args.base} at {args.period_ns} ns")
        return 0
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{args.out}: written from {args.base} at {args.period_ns} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
