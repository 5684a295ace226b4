#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
SLOW = "slow"
BANK_INSTANCES = [f"u_bank{index}" for index in range(8)]
CLOCK_COLUMNS = ("section", "corner", "clock", "item", "registers", "min_ps", "mean_ps", "max_ps", "spread_ps",
                 "offset_ps")
TEXT_COLUMNS = ("section", "corner", "clock", "item")
POWER_COLUMNS = ("quantity", "unit", "own", "partitions", "in_all")


class BadInput(Exception):
    pass


# Every line of a table as a dictionary, with each figure as a number. A line
# whose length is not the heading's or whose figure is no number stops the
# reading, since a later figure could then sit in the wrong column.
def read_table(path, needed, text_columns):
    if not Path(path).is_file():
        raise BadInput(f"{path} is missing")
    with open(path, newline="") as stream:
        lines = list(csv.reader(stream))
    if not lines:
        raise BadInput(f"{path} is empty")
    heading = lines[0]
    absent = [column for column in needed if column not in heading]
    if absent:
        raise BadInput(f"{path} has no column {', '.join(absent)}")
    rows = []
    for number, words in enumerate(lines[1:], start=2):
        if not words:
            continue
        if len(words) != len(heading):
            raise BadInput(f"{path} line {number} has {len(words)} fields, the heading {len(heading)}")
        row = {}
        for column, word in zip(heading, words):
            if column in text_columns or word == "":
                row[column] = word
                continue
            try:
                row[column] = float(word)
            except ValueError:
                raise BadInput(f"{path} line {number}: {column} is {word!r}, not a number") from None
        rows.append(row)
    return rows


class Figures:
    def __init__(self, path, rows):
        self.path = path
        self.rows = rows

    # The row of an item, or None where an item that is not needed has none.
    # A row's count and figures must be numbers.
    def row(self, section, corner, clock, item, needed=True):
        if not any(row["section"] == section and row["corner"] == corner for row in self.rows):
            raise BadInput(f"{self.path} has no {section} section at {corner}")
        for row in self.rows:
            if (row["section"], row["corner"], row["clock"], row["item"]) == (section, corner, clock, item):
                for column in ("registers", "min_ps", "mean_ps", "max_ps"):
                    if row[column] == "":
                        raise BadInput(f"{self.path}: {section} {clock} {item} at {corner} gives no {column}")
                return row
        if needed:
            raise BadInput(f"{self.path} has no {section} row for {clock} {item} at {corner}")
        return None

    def get(self, section, corner, clock, item, column):
        if not any(row["section"] == section and row["corner"] == corner for row in self.rows):
            raise BadInput(f"{self.path} has no {section} section at {corner}")
        for row in self.rows:
            if (row["section"], row["corner"], row["clock"], row["item"]) == (section, corner, clock, item):
                if row[column] == "":
                    raise BadInput(f"{self.path}: {section} {clock} {item} at {corner} gives no {column}")
                return row[column]
        raise BadInput(f"{self.path} has no {section} row for {clock} {item} at {corner}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clocks", required=True, help="clocks.csv of the clock figures")
    parser.add_argument("--power", required=True, help="the top's power split at TT")
    parser.add_argument("--pin-spread-ps", type=float, required=True)
    parser.add_argument("--copy-offset-ps", type=float, required=True)
    parser.add_argument("--lite-offset-ps", type=float, required=True)
    parser.add_argument("--spread-ps", type=float, required=True, help="over all flops of clk at SS")
    parser.add_argument("--insertion-ps", type=float, required=True, help="mean over all flops of clk at SS")
    parser.add_argument("--clock-tree-mw", type=float, required=True)
    args = parser.parse_args()

    # TARGETS
    # Each is a name, a corner, how its figure is read and its limit. An
    # offset is held to the limit either way.
    targets = []
    for corner in CORNERS:
        targets.append(("partition clk pins spread", corner, ("trunk", "clk", "partition_pins", "spread_ps"),
                        args.pin_spread_ps, False))
        for instance in BANK_INSTANCES:
            targets.append((f"{instance} flops mean against the top flops", corner,
                            ("pin", "clk", instance, "offset_ps"), args.copy_offset_ps, True))
        targets.append(("lite_clk mean against clk over the top flops", corner,
                        ("offset", "lite_clk", "top_flops_vs_clk", "offset_ps"), args.lite_offset_ps, True))

    faults, lines = [], []
    try:
        figures = Figures(args.clocks, read_table(args.clocks, CLOCK_COLUMNS, TEXT_COLUMNS))
    except BadInput as fault:
        faults.append(str(fault))
        figures = None
    if figures:
        for name, corner, (section, clock, item, column), limit, either_way in targets:
            try:
                value = figures.get(section, corner, clock, item, column)
            except BadInput as fault:
                faults.append(str(fault))
                continue
            missed = (abs(value) if either_way else value) > limit
            shown = f"{value:+.1f}" if either_way else f"{value:.1f}"
            bound = f"within {limit:g}" if either_way else f"at most {limit:g}"
            lines.append((name, corner, shown, f"{bound} ps", "missed" if missed else "met"))
            if missed:
                faults.append(f"{corner}: {name} is {shown} ps, {'not within' if either_way else 'more than'} "
                              f"{limit:g} ps")

    # ALL REGISTERS
    # The spread and the mean at SS count every flop of clk. Flops whose clock
    # is delayed on purpose (useful skew) also have a row of their own,
    # skewed_flops; a flops row that leaves any of them out is a fault, and
    # the spread is taken over both rows, so that a table that leaves them
    # out still gives the true spread.
    if figures:
        try:
            flops = figures.row("insertion", SLOW, "clk", "flops")
            skewed = figures.row("insertion", SLOW, "clk", "skewed_flops", needed=False)
            low, high = flops["min_ps"], flops["max_ps"]
            if skewed:
                if not (low <= skewed["min_ps"] and high >= skewed["max_ps"]
                        and flops["registers"] >= skewed["registers"]):
                    faults.append(f"{SLOW}: the flops row ({flops['registers']:.0f} registers, {low:.1f} to "
                                  f"{high:.1f} ps) leaves out delayed flops of the skewed_flops row "
                                  f"({skewed['registers']:.0f}, {skewed['min_ps']:.1f} to {skewed['max_ps']:.1f} ps)")
                low, high = min(low, skewed["min_ps"]), max(high, skewed["max_ps"])
            for name, value, limit in (("spread over all registers", high - low, args.spread_ps),
                                       ("mean insertion over all registers", flops["mean_ps"], args.insertion_ps)):
                missed = value > limit
                lines.append((name, SLOW, f"{value:.1f}", f"at most {limit:g} ps", "missed" if missed else "met"))
                if missed:
                    faults.append(f"{SLOW}: {name} is {value:.1f} ps, more than {limit:g} ps")
            if skewed:
                lines.append(("of which delayed on purpose", SLOW, f"{skewed['registers']:.0f}",
                              f"{skewed['min_ps']:.1f} to {skewed['max_ps']:.1f} ps", "counted"))
        except BadInput as fault:
            faults.append(str(fault))

    # CLOCK TREE POWER
    # Only the top's split counts the partitions, so a table without their
    # share is the wrong one.
    try:
        power = {row["quantity"]: row for row in read_table(args.power, POWER_COLUMNS, ("quantity", "unit"))}
        if "clock_tree" not in power:
            raise BadInput(f"{args.power} has no clock_tree row")
        row = power["clock_tree"]
        if row["unit"] != "mW":
            raise BadInput(f"{args.power}: clock_tree is in {row['unit']!r}, not mW")
        if row["partitions"] == "" or row["in_all"] == "":
            raise BadInput(f"{args.power}: clock_tree gives no partitions' share, so it is not the top's split")
        value = row["in_all"]
        missed = value > args.clock_tree_mw
        lines.append(("clock tree power over all levels", "TT", f"{value:.3f}", f"at most {args.clock_tree_mw:g} mW",
                      "missed" if missed else "met"))
        if missed:
            faults.append(f"TT: clock tree power over all levels is {value:.3f} mW, more than {args.clock_tree_mw:g} mW")
    except BadInput as fault:
        faults.append(str(fault))

    if lines:
        widths = [max(len(line[column]) for line in lines) for column in range(5)]
        for line in lines:
            print("  ".join(word.rjust(width) if column == 2 else word.ljust(width)
                            for column, (word, width) in enumerate(zip(line, widths))).rstrip())
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"CHECK FAILED with {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
        return 1
    print("CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
