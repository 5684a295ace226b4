#!/usr/bin/env python3
"""Draws the static drop of one rail from sign-off's voltage tables as a PNG."""
import argparse
import csv
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy

BANK_INSTANCES = [f"u_bank{index}" for index in range(8)]


def fail(message):
    sys.exit(f"ir_map: {message}")


def read_points(path, rail, volts):
    names, xs, ys, drops = [], [], [], []
    if not Path(path).is_file():
        fail(f"{path} is missing; run sign-off's ir check at this level first")
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        wanted = {"Instance", "Terminal", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not wanted <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {sorted(wanted)}")
        for line, row in enumerate(reader, start=2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                voltage = float(row["Voltage"])
            except (TypeError, ValueError):
                fail(f"{path}:{line}: unreadable row {row}")
            names.append(row["Instance"].replace("\\", ""))
            xs.append(x)
            ys.append(y)
            drops.append(volts - voltage if rail == "VDD" else voltage)
    if not drops:
        fail(f"{path} has no points")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(drops)


def def_units(path):
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return float(words[3])
    fail(f"no UNITS in {path}")


def die_size(path):
    units = def_units(path)
    with open(path) as layout:
        for line in layout:
            words = line.replace("(", " ").replace(")", " ").split()
            if words[:1] == ["DIEAREA"]:
                x1, y1, x2, y2 = (float(word) / units for word in words[1:5])
                return x2 - x1, y2 - y1
    fail(f"no DIEAREA in {path}")


# Placement and orientation of each partition copy in the top's DEF.
def placements(path, cell):
    units = def_units(path)
    pattern = re.compile(rf"^\s*-\s+(\S+)\s+{cell}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    found = {}
    with open(path) as layout:
        for line in layout:
            match = pattern.match(line)
            if match:
                name, x, y, orient = match.groups()
                found[name.replace("\\", "")] = (float(x) / units, float(y) / units, orient)
    return found


# Limit of a rail from the ir check of the level's sign-off report, which
# lies one folder above its voltage tables.
def report_limit(voltage_path, rail):
    path = Path(voltage_path).resolve().parent.parent / "report.json"
    if not path.is_file():
        fail(f"{path} is missing, so the limit is unknown; give --limit-pct")
    check = json.loads(path.read_text()).get("checks", {}).get("ir", {})
    for item in check.get("items", []):
        if item["name"] == f"drop/{rail}":
            match = re.search(r"\(at most ([\d.]+)\)", item["text"])
            if match:
                return float(match.group(1))
    fail(f"{path} states no limit for drop/{rail}; give --limit-pct")


# PARTITION COPIES
# Each point of the partition's own table is moved to every copy, by the
# copy's placement and orientation, and takes the top's drop at that copy's
# supply pins on top of its own. Static drop is linear in current, so both
# are then scaled together.
def combine(top, bank, bank_width, bank_height, copies):
    top_names, top_xs, top_ys, top_drops = top
    bank_names, bank_xs, bank_ys, bank_drops = bank
    at_copy = {}
    for name, drop in zip(top_names, top_drops):
        if name in copies:
            at_copy[name] = max(at_copy.get(name, 0.0), drop)
    if sorted(at_copy) != sorted(copies):
        fail(f"the top's table gives voltages for {sorted(at_copy)}, not for {sorted(copies)}")

    keep = numpy.array([name not in copies for name in top_names])
    names = [name for name, kept in zip(top_names, keep) if kept]
    xs, ys, drops = [top_xs[keep]], [top_ys[keep]], [top_drops[keep]]
    for copy, (x0, y0, orient) in sorted(copies.items()):
        if orient == "N":
            x, y = bank_xs, bank_ys
        elif orient == "FS":
            x, y = bank_xs, bank_height - bank_ys
        elif orient == "FN":
            x, y = bank_width - bank_xs, bank_ys
        elif orient == "S":
            x, y = bank_width - bank_xs, bank_height - bank_ys
        else:
            fail(f"{copy} is placed {orient}, which this map does not turn")
        xs.append(x0 + x)
        ys.append(y0 + y)
        drops.append(at_copy[copy] + bank_drops)
        names += [f"{copy}/{name}" for name in bank_names]
    return names, numpy.concatenate(xs), numpy.concatenate(ys), numpy.concatenate(drops), at_copy


# COLOUR RAMP
# Blue at no drop through green and yellow to red at the limit, magenta above it.
RAMP = numpy.array([[20, 40, 160], [0, 170, 200], [60, 200, 60], [240, 220, 0], [220, 30, 20]], float)
ABOVE = (230, 0, 230)
EMPTY = (40, 40, 40)


def colours(values):
    scaled = numpy.clip(values, 0.0, 1.0) * (len(RAMP) - 1)
    low = numpy.floor(scaled).astype(int)
    high = numpy.minimum(low + 1, len(RAMP) - 1)
    part = (scaled - low)[..., None]
    image = (RAMP[low] * (1 - part) + RAMP[high] * part).astype(numpy.uint8)
    image[values > 1.0] = ABOVE
    return image


def bin_points(xs, ys, drops, width, height, size):
    columns = int(numpy.ceil(width / size))
    rows = int(numpy.ceil(height / size))
    column = numpy.clip((xs / size).astype(int), 0, columns - 1)
    row = numpy.clip(((height - ys) / size).astype(int), 0, rows - 1)
    grid = numpy.full((rows, columns), numpy.nan)
    owner = numpy.full((rows, columns), -1)
    order = numpy.argsort(drops)
    # The largest drop of a bin is written last, so it is the one kept.
    grid[row[order], column[order]] = drops[order]
    owner[row[order], column[order]] = order
    return grid, owner


def write_grid(path, grid, owner, names, size, height, volts):
    rows, columns = numpy.nonzero(~numpy.isnan(grid))
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["x_um", "y_um", "drop_mv", "drop_pct", "where"])
        for r, c in zip(rows, columns):
            drop = grid[r, c]
            writer.writerow([f"{(c + 0.5) * size:.2f}", f"{height - (r + 0.5) * size:.2f}",
                             f"{drop * 1e3:.3f}", f"{100 * drop / volts:.4f}", names[owner[r, c]]])


def draw(grid, size, height, worst, limit, volts, heading, out):
    rows, columns = grid.shape
    scale = max(1, int(round(900 / columns)))
    image = colours(numpy.nan_to_num(grid / limit, nan=0.0))
    image[numpy.isnan(grid)] = EMPTY
    image = image.repeat(scale, axis=0).repeat(scale, axis=1)

    # Scale bar from no drop to the limit, with the worst point's value on it.
    bar_height = 16
    bar = colours(numpy.linspace(0.0, 1.0, image.shape[1]))[None, :, :].repeat(bar_height, axis=0)
    gap = numpy.full((18, image.shape[1], 3), 255, numpy.uint8)
    footer = numpy.full((22, image.shape[1], 3), 255, numpy.uint8)
    canvas = numpy.concatenate([image, gap, bar, footer])

    worst_x, worst_y, worst_drop, worst_where = worst
    mark_x = worst_x / size * scale
    mark_y = (height - worst_y) / size * scale
    bar_top = image.shape[0] + gap.shape[0]
    bar_x = min(worst_drop / limit, 1.0) * (image.shape[1] - 1)
    label = (f"{heading}\nworst {worst_drop * 1e3:.2f} mV ({100 * worst_drop / volts:.2f}% of {volts:g} V) "
             f"at ({worst_x:.1f}, {worst_y:.1f}) um, {worst_where}")
    scale_label = (f"colour from 0 to the limit {100 * limit / volts:g}% ({limit * 1e3:.1f} mV), "
                   f"magenta above it, grey where no cell lies")

    font = subprocess.run(["fc-match", "-f", "%{file}", "sans"], capture_output=True, text=True,
                          check=True).stdout.strip()
    with tempfile.NamedTemporaryFile(suffix=".ppm") as raw:
        raw.write(f"P6 {canvas.shape[1]} {canvas.shape[0]} 255\n".encode())
        raw.write(canvas.tobytes())
        raw.flush()
        radius = 12
        subprocess.run([
            "convert", raw.name,
            "-fill", "none", "-stroke", "white", "-strokewidth", "3",
            "-draw", f"circle {mark_x:.1f},{mark_y:.1f} {mark_x + radius:.1f},{mark_y:.1f}",
            "-stroke", "black", "-strokewidth", "1",
            "-draw", f"circle {mark_x:.1f},{mark_y:.1f} {mark_x + radius:.1f},{mark_y:.1f}",
            "-draw", f"line {bar_x:.1f},{bar_top - 6} {bar_x:.1f},{bar_top + bar_height + 3}",
            "-stroke", "none", "-fill", "black", "-font", font, "-pointsize", "13",
            "-gravity", "southwest", "-annotate", "+4+3", scale_label,
            "-gravity", "northwest", "-pointsize", "12",
            "-annotate", f"+{bar_x + 4 if bar_x < image.shape[1] - 50 else bar_x - 40:.0f}+{image.shape[0] + 1}", "worst",
            "-gravity", "north", "-background", "white", "-splice", "0x42",
            "-pointsize", "14", "-annotate", "+0+4", label,
            "-colors", "128", out], check=True)
    return label


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", required=True, help="sign-off's RAIL.voltage.csv of the level or the top")
    parser.add_argument("--rail", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--volts", type=float, required=True, help="supply of the analysis")
    parser.add_argument("--bin", type=float, default=1.0, help="um per pixel")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout, for its die")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit-pct", type=float,
                        help="limit of the drop; by default the level's own from its sign-off report")
    parser.add_argument("--scale", type=float, default=1.0, help="power over that of the analysis")
    parser.add_argument("--partition-voltage", help="the partition's RAIL.voltage.csv, to add at every copy")
    parser.add_argument("--partition-def", help="the partition's layout, for its outline")
    parser.add_argument("--grid-csv", help="where to write the binned drops")
    args = parser.parse_args()

    width, height = die_size(args.def_file)
    names, xs, ys, drops = read_points(args.voltage, args.rail, args.volts)
    if args.partition_voltage:
        if not args.partition_def or args.limit_pct is None:
            fail("--partition-voltage needs --partition-def and --limit-pct")
        copies = {name: place for name, place in placements(args.def_file, "tl1_bank").items()}
        if sorted(copies) != BANK_INSTANCES:
            fail(f"{args.def_file} places {sorted(copies)}, not {BANK_INSTANCES}")
        bank_width, bank_height = die_size(args.partition_def)
        bank = read_points(args.partition_voltage, args.rail, args.volts)
        names, xs, ys, drops, at_copy = combine((names, xs, ys, drops), bank, bank_width,
                                                         bank_height, copies)
        for copy in BANK_INSTANCES:
            print(f"{copy}: top's drop at its supply pins {at_copy[copy] * 1e3:.2f} mV")
    drops = drops * args.scale
    limit_pct = args.limit_pct if args.limit_pct is not None else report_limit(args.voltage, args.rail)
    limit = limit_pct / 100 * args.volts

    # Of points tied at the worst drop, a filler or tap is named last.
    tied = numpy.flatnonzero(drops == drops.max())
    named = [i for i in tied if not names[i].split("/")[-1].startswith(("FILLER", "TAPCELL"))]
    index = int(named[0] if named else tied[0])
    worst = (xs[index], ys[index], float(drops[index]), names[index])
    grid, owner = bin_points(xs, ys, drops, width, height, args.bin)
    if args.grid_csv:
        write_grid(args.grid_csv, grid, owner, names, args.bin, height, args.volts)
    heading = f"{args.title}: {args.rail} drop at the workload's power"
    if args.scale != 1.0:
        heading = f"{args.title}: {args.rail} drop at {args.scale:g} times the workload's power"
    print(draw(grid, args.bin, height, worst, limit, args.volts, heading, args.out))


if __name__ == "__main__":
    main()
