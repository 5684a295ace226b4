#!/usr/bin/env python3
"""Splits a level's placed cells into what synthesis made and what the layout added."""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
STATEMENT = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")

# Cells the layout adds, by the name that each step gives them.
ADDED = [
    # The top's trunk, taps, their delay stages and the useful-skew buffers
    # are named by the clock stage.
    ("clock tree", re.compile(r"^(clkbuf_|clkload|lite_clk_delay_|clk_trunk_|clk_tap_|lite_clk_tap|lite_clk_trunk_|[a-z0-9]+_tap_delay_|read_skew_)")),
    # A clock gate copied for registers under another tap of the top's trunk
    # takes the original's name and that tap's.
    ("clock gate copies", re.compile(r"^\S+\.u_icg_(south|north|column\d)$")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|max_length|split|wire)\d")),
    ("repair logic", re.compile(r"^remap\d")),
    ("tie cells", None),
    ("taps", re.compile(r"^TAP_")),
    ("end caps", re.compile(r"^PHY_EDGE_ROW_")),
    ("fillers", re.compile(r"^FILLER_")),
]

# Spare cells for metal-only changes, counted apart from the logic by kind
# (spare_g03_nand2_1 is a NAND2 of group 3).
SPARE = re.compile(r"^spare_g\d+_([a-z0-9]+)_\d+$")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def unit_of(name):
    """The first level of hierarchy of a named cell, or None for a gate of no unit."""
    name = clean(name)
    if name.startswith("_") or SPARE.match(name) or any(pattern and pattern.match(name) for _, pattern in ADDED):
        return None
    match = re.match(r"(u_[A-Za-z0-9_]+?)(\.|/|$)", name)
    return match.group(1) if match else "level's own"


def read_netlist(path):
    """Instances with their master, and for each net its driver and loads."""
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    with open(path) as netlist:
        text = netlist.read()
    for found in STATEMENT.finditer(text):
        master, name, body = found.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = clean(name)
        cells[name] = master
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append(name)
    if not cells:
        sys.exit(f"size_breakdown: no cells read from {path}")
    return cells, drivers, loads


def units_by_cone(cells, drivers, loads):
    """Gives each gate of no unit the unit whose registers its output feeds."""
    outputs = collections.defaultdict(list)
    for net, driver in drivers.items():
        outputs[driver].append(net)
    units = {}
    for name in cells:
        unit = unit_of(name)
        if unit is not None:
            units[name] = unit
    for name in cells:
        if name in units:
            continue
        seen = {name}
        frontier = [name]
        reached = collections.Counter()
        while frontier and not reached and len(seen) < 20000:
            following = []
            for cell in frontier:
                for net in outputs.get(cell, ()):
                    for load in loads.get(net, ()):
                        if load in seen:
                            continue
                        seen.add(load)
                        if load in units:
                            reached[units[load]] += 1
                        else:
                            following.append(load)
            frontier = following
        units[name] = reached.most_common(1)[0][0] if reached else "ports only"
    return units


def read_def(path):
    components = []
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                components.append((clean(words[1]).replace("\\", ""), words[2]))
    if not components:
        sys.exit(f"size_breakdown: no components in {path}")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--blocks", default="", help="masters that are partitions or RAMs, comma-separated")
    parser.add_argument("--final", help="final netlist, to give the added cells the unit they serve")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--most", action="append", default=[], metavar="GROUP=COUNT",
                        help="fail if an added group holds more cells")
    arguments = parser.parse_args()
    limits = {}
    for item in arguments.most:
        group, _, count = item.rpartition("=")
        if group not in dict(ADDED) or not count.isdigit():
            sys.exit(f"size_breakdown: --most {item} names no group with a count")
        limits[group] = int(count)
    blocks = set(filter(None, arguments.blocks.split(",")))

    cells, drivers, loads = read_netlist(arguments.synth)
    synthesized = {name for name, master in cells.items() if master not in blocks}
    units = units_by_cone(cells, drivers, loads)

    served = {}
    if arguments.final:
        final_cells, final_drivers, final_loads = read_netlist(arguments.final)
        served = units_by_cone(final_cells, final_drivers, final_loads)
    by_unit = collections.defaultdict(collections.Counter)

    rows = collections.Counter()
    spares = collections.Counter()
    unknown = collections.Counter()
    kept_by_unit = collections.Counter()
    for name, master in read_def(arguments.layout):
        if master in blocks:
            continue
        plain = name.replace("\\", "")
        if plain in synthesized:
            kept_by_unit[units[plain]] += 1
            continue
        spare = SPARE.match(plain)
        if spare:
            spares[spare.group(1)] += 1
            continue
        for group, pattern in ADDED:
            if pattern.match(plain) if pattern else master.startswith(("TIEHI", "TIELO")):
                rows[group] += 1
                if plain in served:
                    by_unit[group][served[plain]] += 1
                break
        else:
            unknown[re.sub(r"\d+", "N", plain)[:40]] += 1

    synth_by_unit = collections.Counter(units[name] for name in synthesized)
    kept = sum(kept_by_unit.values())
    placed = kept + sum(count for group, count in rows.items() if group not in ("taps", "end caps", "fillers"))
    with open(arguments.csv, "w") as out:
        out.write("level,group,synthesized,placed\n")
        for unit in sorted(synth_by_unit, key=lambda unit: -synth_by_unit[unit]):
            out.write(f"{arguments.level},synthesis: {unit},{synth_by_unit[unit]},{kept_by_unit[unit]}\n")
        for group, _ in ADDED:
            out.write(f"{arguments.level},{group},0,{rows[group]}\n")
        for pattern, count in unknown.most_common():
            out.write(f"{arguments.level},other: {pattern},0,{count}\n")
        out.write(f"{arguments.level},spare cells,0,{sum(spares.values())}\n")
        for kind, count in sorted(spares.items()):
            out.write(f"{arguments.level},spare cells: {kind},0,{count}\n")
    print(f"{arguments.level}: {len(synthesized)} synthesized cells, {kept} of them in the layout; "
          f"{placed} placed cells without taps, end caps, fillers and spare cells")
    for unit in sorted(synth_by_unit, key=lambda unit: -synth_by_unit[unit]):
        print(f"  synthesis {unit:24s} {synth_by_unit[unit]:7d} -> {kept_by_unit[unit]:7d}")
    for group, _ in ADDED:
        print(f"  added     {group:24s} {rows[group]:7d}")
    for group, units_served in by_unit.items():
        shares = ", ".join(f"{unit} {count}" for unit, count in units_served.most_common(6))
        print(f"  {group} by the unit they feed: {shares}")
    for pattern, count in unknown.most_common():
        print(f"  other     {pattern:24s} {count:7d}")
    print(f"  spare     {'spare cells':24s} {sum(spares.values()):7d}")
    if spares:
        print("  spare cells by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(spares.items())))
    if unknown:
        print("size_breakdown: cells of no known group, listed above as other")
        sys.exit(1)
    faults = 0
    for group, most in limits.items():
        if rows[group] > most:
            print(f"FAULT {arguments.level}: {rows[group]} {group}, more than {most}")
            faults += 1
        else:
            print(f"{arguments.level}: {rows[group]} {group}, at most {most}")
    if limits:
        print("CHECK FAILED" if faults else "CHECK PASSED")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
