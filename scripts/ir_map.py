#!/usr/bin/env python3
"""Draws the static drop of one rail from sign-off's voltage table as a PNG."""
import argparse
import csv
import subprocess
import sys
import tempfile

import numpy


def read_points(path, rail, volts):
    xs, ys, drops = [], [], []
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        wanted = {"Terminal", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not wanted <= set(reader.fieldnames):
            sys.exit(f"ir_map: {path} lacks the columns {sorted(wanted)}")
        for line, row in enumerate(reader, start=2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                voltage = float(row["Voltage"])
            except (TypeError, ValueError):
                sys.exit(f"ir_map: {path}:{line}: unreadable row {row}")
            xs.append(x)
            ys.append(y)
            drops.append(volts - voltage if rail == "VDD" else voltage)
    if not drops:
        sys.exit(f"ir_map: {path} has no points")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops)


def die_size(path):
    units = None
    with open(path) as layout:
        for line in layout:
            words = line.replace("(", " ").replace(")", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"] and units:
                x1, y1, x2, y2 = (float(word) / units for word in words[1:5])
                return x2 - x1, y2 - y1
    sys.exit(f"ir_map: no UNITS and DIEAREA in {path}")


# COLOUR RAMP
# Blue at no drop through green and yellow to red at the largest.
RAMP = numpy.array([[20, 40, 160], [0, 170, 200], [60, 200, 60], [240, 220, 0], [220, 30, 20]], float)


def colours(values):
    scaled = numpy.clip(values, 0.0, 1.0) * (len(RAMP) - 1)
    low = numpy.floor(scaled).astype(int)
    high = numpy.minimum(low + 1, len(RAMP) - 1)
    part = (scaled - low)[..., None]
    return (RAMP[low] * (1 - part) + RAMP[high] * part).astype(numpy.uint8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", required=True, help="sign-off's RAIL.voltage.csv")
    parser.add_argument("--rail", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--volts", type=float, required=True, help="supply of the analysis")
    parser.add_argument("--bin", type=float, default=1.0, help="um per pixel")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout, for its die")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height = die_size(args.def_file)
    xs, ys, drops = read_points(args.voltage, args.rail, args.volts)
    columns = int(numpy.ceil(width / args.bin))
    rows = int(numpy.ceil(height / args.bin))
    grid = numpy.full((rows, columns), numpy.nan)
    column = numpy.clip((xs / args.bin).astype(int), 0, columns - 1)
    row = numpy.clip(((height - ys) / args.bin).astype(int), 0, rows - 1)
    for r, c, d in zip(row, column, drops):
        if numpy.isnan(grid[r, c]) or d > grid[r, c]:
            grid[r, c] = d

    worst = float(numpy.nanmax(grid))
    image = colours(numpy.nan_to_num(grid / worst if worst > 0 else grid * 0.0))
    image[numpy.isnan(grid)] = (40, 40, 40)
    label = (f"{args.title}: {args.rail} drop, worst {worst * 1000:.2f} mV "
             f"({100 * worst / args.volts:.2f}% of {args.volts} V), blue 0 to red worst")

    font = subprocess.run(["fc-match", "-f", "%{file}", "sans"], capture_output=True, text=True,
                          check=True).stdout.strip()
    with tempfile.NamedTemporaryFile(suffix=".ppm") as raw:
        raw.write(f"P6 {columns} {rows} 255\n".encode())
        raw.write(image.tobytes())
        raw.flush()
        scale = max(1, int(900 / columns))
        subprocess.run(["convert", raw.name, "-scale", f"{scale * 100}%", "-background", "white",
                        "-gravity", "north", "-splice", "0x24", "-font", font, "-pointsize", "14",
                        "-annotate", "+0+4", label, args.out], check=True)
    print(label)


if __name__ == "__main__":
    main()
