#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from bisect import bisect_right
from pathlib import Path

KINDS = ("clock_tree_min", "clock_tree_max", "setup", "hold", "clock_to_output_max", "clock_to_output_min")


class Fault(Exception):
    pass


# LIBERTY
# Groups as (name, argument, attributes, children), enough for the views that
# the layout tool writes: simple and complex attributes, and nested groups.
def parse_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(name, argument):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (name, argument, attributes, children)
            word = token
            position += 1
            if tokens[position] == ":":
                attributes[word] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                values = [t.strip('"') for t in tokens[position + 1:end] if t != ","]
                position = end + 1
                if tokens[position] == "{":
                    position += 1
                    children.append(group(word, values[0] if values else ""))
                else:
                    attributes[word] = values
                    if tokens[position] == ";":
                        position += 1
            else:
                raise Fault(f"unparsed Liberty near '{word} {tokens[position]}'")
        raise Fault("Liberty ends inside a group")

    if tokens[:2] != ["library", "("]:
        raise Fault("not a Liberty library")
    position = tokens.index("{") + 1
    return group("library", tokens[2].strip('"'))


def numbers(value):
    return [float(v) for v in ",".join(value).split(",")]


class View:
    def __init__(self, path):
        library = parse_groups(Path(path).read_text())
        if library[2].get("time_unit") != "1ps":
            raise Fault(f"{path} is not in picoseconds")
        self.templates = {}
        for name, argument, attributes, _ in library[3]:
            if name == "lu_table_template":
                variables = [attributes[f"variable_{i}"] for i in (1, 2, 3) if f"variable_{i}" in attributes]
                self.templates[argument] = [(variable, numbers(attributes[f"index_{i + 1}"]))
                                            for i, variable in enumerate(variables)]
        cells = [child for child in library[3] if child[0] == "cell"]
        if len(cells) != 1:
            raise Fault(f"{path} holds {len(cells)} cells, not one")
        self.pins = {}
        self.capacitance = {}
        for child in cells[0][3]:
            members = child[3] if child[0] == "bus" else [child]
            for pin in members:
                if pin[0] == "pin":
                    self.pins[pin[1]] = [timing for timing in pin[3] if timing[0] == "timing"]
                    self.capacitance[pin[1]] = float(pin[2].get("capacitance", 0.0))

    def table(self, table):
        _, template, attributes, _ = table
        values = numbers(attributes["values"])
        if template == "scalar":
            return [], values
        if template not in self.templates:
            raise Fault(f"no template {template}")
        return self.templates[template], values

    # The arc of one timing type and related pin, and the table of one edge,
    # at the given table variables, interpolated as a timer does.
    def arc(self, pin, timing_type, related, table_name, early, at):
        if pin not in self.pins:
            raise Fault(f"the view has no pin {pin}")
        found = []
        for _, _, attributes, tables in self.pins[pin]:
            if attributes.get("timing_type") != timing_type:
                continue
            if related and attributes.get("related_pin") != related:
                continue
            if early is not None and ("sdf_cond" in attributes) != early:
                continue
            found += [table for table in tables if table[0] == table_name]
        if len(found) != 1:
            raise Fault(f"{pin} has {len(found)} {timing_type} {table_name} tables for {related or 'itself'}")
        axes, values = self.table(found[0])
        return interpolate(axes, values, at)


def interpolate(axes, values, at):
    if not axes:
        return values[0]
    (variable, index), rest = axes[0], axes[1:]
    if variable not in at:
        raise Fault(f"no value for table variable {variable}")
    stride = len(values) // len(index)
    if stride * len(index) != len(values):
        raise Fault(f"a table of {len(values)} values over {len(index)} points of {variable}")
    rows = [interpolate(rest, values[i * stride:(i + 1) * stride], at) for i in range(len(index))]
    if len(index) == 1:
        return rows[0]
    point = at[variable]
    low = min(max(bisect_right(index, point) - 1, 0), len(index) - 2)
    share = (point - index[low]) / (index[low + 1] - index[low])
    return rows[low] + share * (rows[low + 1] - rows[low])


# One flat figure against the view: the arc that stands for it, at the
# slews and the load of the flat session.
def view_figure(view, row, clock_slew, data_slew, load):
    kind, clock, port, edge = row["kind"], row["clock"], row["port"], row["transition"]
    if kind in ("clock_tree_min", "clock_tree_max"):
        timing_type = kind.split("_")[-1] + "_clock_tree_path"
        return view.arc(port, timing_type, None, f"cell_{edge}", None, {"input_net_transition": clock_slew})
    if kind in ("setup", "hold"):
        return view.arc(port, f"{kind}_rising", clock, f"{edge}_constraint", None,
                        {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew})
    # A timer adds the output pin's own capacitance, the wire inside the
    # block, to the load outside it.
    if kind in ("clock_to_output_max", "clock_to_output_min"):
        total = load + view.capacitance.get(port, 0.0)
        return view.arc(port, "rising_edge", clock, f"cell_{edge}", kind.endswith("min"),
                        {"input_net_transition": clock_slew, "total_output_net_capacitance": total})
    raise Fault(f"unknown figure {kind}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="flat figures of one corner (CSV)")
    parser.add_argument("--view", required=True, help="the top's timing view of that corner")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    lines = []
    try:
        view = View(args.view)
        with open(args.figures) as channel:
            rows = list(csv.DictReader(channel))
        settings = [row for row in rows if row["kind"] in ("clock_slew", "data_slew", "load")]
        rows = [row for row in rows if row not in settings]
        clock_slews = {row["clock"]: float(row["flat_ps"]) for row in settings if row["kind"] == "clock_slew"}
        data_slew = [float(row["flat_ps"]) for row in settings if row["kind"] == "data_slew"]
        load = [float(row["flat_ps"]) for row in settings if row["kind"] == "load"]
        if len(data_slew) != 1 or len(load) != 1 or not clock_slews:
            raise Fault(f"{args.figures} does not give the slews and the load it was timed at")
        for kind in KINDS:
            if not any(row["kind"] == kind for row in rows):
                raise Fault(f"{args.figures} has no {kind} figure")
        for row in rows:
            flat = float(row["flat_ps"])
            try:
                if row["clock"] not in clock_slews:
                    raise Fault(f"no slew at {row['clock']}")
                value = view_figure(view, row, clock_slews[row["clock"]], data_slew[0], load[0])
            except Fault as fault:
                faults.append(f"{row['kind']} {row['port']} {row['transition']}: {fault}")
                continue
            difference = value - flat
            lines.append((row["corner"], row["kind"], row["clock"], row["port"], row["transition"], flat, value, difference))
            if abs(difference) > args.tolerance_ps:
                faults.append(f"{row['kind']} {row['port']} {row['transition']}: view {value:.2f} ps, "
                              f"flat {flat:.2f} ps, {difference:+.2f} ps")
    except (Fault, OSError, KeyError, ValueError) as fault:
        faults.append(f"{type(fault).__name__}: {fault}")

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w", newline="") as channel:
        writer = csv.writer(channel)
        writer.writerow(["corner", "kind", "clock", "port", "transition", "flat_ps", "view_ps", "difference_ps"])
        for line in lines:
            writer.writerow(list(line[:5]) + [f"{value:.2f}" for value in line[5:]])
    worst = max(lines, key=lambda line: abs(line[7])) if lines else None
    if worst:
        print(f"VIEWS {Path(args.view).name}: {len(lines)} figures, worst {worst[1]} {worst[3]} {worst[4]} "
              f"{worst[7]:+.2f} ps")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"CHECK FAILED with {len(faults)} faults (tolerance {args.tolerance_ps} ps)")
        return 1
    print("CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
