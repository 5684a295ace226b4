#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

from check_erne_tl1_floorplan import CLOCK_PINS, PIN_SIDES
from check_layout import LAYER_ORDER

BLOCKED_LAYERS = LAYER_ORDER
SUPPLY_LAYER = "M9"
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}
EDGE_LAYERS = {"north": {"M5", "M7"}, "south": {"M5", "M7"}, "west": {"M4", "M6"}, "east": {"M4", "M6"}}
CLOCK_LAYER = "M5"


# LEF
def read_lef(path, units):
    macro = {"pins": {}, "obs": {}}
    pin = None
    shapes = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            if "name" in macro:
                raise ValueError(f"{path} holds more than one macro")
            macro["name"] = words[1]
        elif key == "CLASS" and pin is None and shapes is None:
            macro["class"] = words[1]
        elif key == "SIZE":
            macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            shapes = pin["shapes"]
        elif key == "END" and pin is not None and len(words) == 2 and words[1] in macro["pins"]:
            pin = None
            shapes = None
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "OBS":
            shapes = "obs"
        elif key == "END" and shapes == "obs" and len(words) == 1:
            shapes = None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT" and shapes is not None:
            box = tuple(round(float(value) * units) for value in words[-4:])
            if shapes == "obs":
                macro["obs"].setdefault(layer, []).append(box)
            else:
                shapes.append((layer, box))
    return macro


# DEF
# Only the outline and the pins are read, line by line, since a routed DEF
# runs to hundreds of megabytes.
def read_def(path):
    units = None
    die = None
    pins = {}
    inside = False
    statement = []
    with open(path) as channel:
        for line in channel:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = tuple(int(value) for value in re.findall(r"-?\d+", line))
                elif line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            statement.extend(line.split())
            if statement and statement[-1] == ";":
                name, pin = def_pin(statement)
                pins[name] = pin
                statement = []
    if units is None or die is None or not inside:
        raise ValueError(f"{path} has no units, outline or pins")
    return units, die, pins


def def_pin(words):
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    port = []
    at = 2
    while at < len(words):
        word = words[at]
        if word == "DIRECTION":
            pin["direction"] = words[at + 1]
        elif word == "USE":
            pin["use"] = words[at + 1]
        elif word == "PORT":
            port = []
        elif word == "LAYER":
            values = [int(value) for value in words[at + 2:at + 10] if value.lstrip("-").isdigit()]
            port.append((words[at + 1], tuple(values[:4])))
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
            if orient != "N":
                raise ValueError(f"pin {name} is placed {orient}, which this check does not turn")
            for layer, (x1, y1, x2, y2) in port:
                pin["shapes"].append((layer, (x + x1, y + y1, x + x2, y + y2)))
        at += 1
    return name, pin


# GEOMETRY
def covered_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        length, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                length += high - low
                top = high
            elif high > top:
                length += high - top
                top = high
        area += length * (right - left)
    return area


def edges_touched(box, die, tolerance):
    x1, y1, x2, y2 = box
    sides = []
    if y1 - die[1] <= tolerance:
        sides.append("south")
    if die[3] - y2 <= tolerance:
        sides.append("north")
    if x1 - die[0] <= tolerance:
        sides.append("west")
    if die[2] - x2 <= tolerance:
        sides.append("east")
    return sides


def feed_points(path):
    points = []
    text = tomllib.loads(Path(path).read_text())
    for net, entries in text["power"].get("sources", {}).items():
        for layer, x, y in entries:
            points.append((net, layer, x, y))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sources", required=True, help="the bump feed points (power sources)")
    parser.add_argument("--edge-tolerance", type=float, default=1.0, help="um")
    args = parser.parse_args()

    for path in (args.lef, args.def_file, args.sources):
        if not Path(path).is_file():
            print(f"FAULT {path} is missing")
            print("CHECK FAILED")
            return 1
    try:
        units, die, def_pins = read_def(args.def_file)
        lef = read_lef(args.lef, units)
        feeds = feed_points(args.sources)
    except (ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FAULT unreadable input: {error}")
        print("CHECK FAILED")
        return 1
    faults = []
    tolerance = round(args.edge_tolerance * units)

    # OUTLINE
    size = (die[2] - die[0], die[3] - die[1])
    if lef.get("class") != "BLOCK":
        faults.append(f"macro {lef.get('name')} is of class {lef.get('class')}, not BLOCK")
    if lef.get("size") != size:
        faults.append(f"macro size {lef.get('size')} differs from the DEF's outline {size}")

    # SIGNAL PINS
    # Each pin keeps the DEF's shapes, on the side and layers of the plan.
    missing = sorted(set(def_pins) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(def_pins))
    if missing:
        faults.append(f"{len(missing)} DEF pins are not in the LEF, such as {missing[:3]}")
    if extra:
        faults.append(f"{len(extra)} LEF pins are not in the DEF, such as {extra[:3]}")
    checked = 0
    for name in sorted(set(def_pins) & set(lef["pins"])):
        want, have = def_pins[name], lef["pins"][name]
        if want["use"] in ("POWER", "GROUND"):
            continue
        checked += 1
        if have["direction"] != want["direction"]:
            faults.append(f"pin {name} is {have['direction']} in the LEF, {want['direction']} in the DEF")
        if sorted(have["shapes"]) != sorted(want["shapes"]):
            faults.append(f"pin {name}: LEF shapes {have['shapes']} differ from the DEF's {want['shapes']}")
        port = name.split("[")[0]
        side = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(port, pattern)), None)
        for layer, box in have["shapes"]:
            sides = edges_touched(box, die, tolerance)
            if side is None or side not in sides:
                faults.append(f"pin {name} touches the {'/'.join(sides) or 'no'} edge, the plan puts it {side}")
            elif layer not in (EDGE_LAYERS[side] if name not in CLOCK_PINS else {CLOCK_LAYER}):
                faults.append(f"pin {name} is on {layer}, which the plan does not use on the {side} edge")

    # SUPPLY PINS
    for net, use in SUPPLY_USE.items():
        pin = lef["pins"].get(net)
        if pin is None:
            faults.append(f"supply pin {net} is not in the LEF")
            continue
        if pin["use"] != use:
            faults.append(f"supply pin {net} has USE {pin['use']}, not {use}")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            faults.append(f"supply pin {net} is on {layers or 'no layer'}, not {SUPPLY_LAYER} alone")
        if net in def_pins and sorted(pin["shapes"]) != sorted(def_pins[net]["shapes"]):
            faults.append(f"supply pin {net}: {len(pin['shapes'])} LEF shapes differ from the DEF's "
                          f"{len(def_pins[net]['shapes'])}")
    strays = 0
    for net, layer, x, y in feeds:
        x, y = round(x * units), round(y * units)
        shapes = lef["pins"].get(net, {"shapes": []})["shapes"]
        if not any(shape_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                   for shape_layer, box in shapes):
            strays += 1
            if strays <= 3:
                faults.append(f"{net} feed point ({x / units:.3f}, {y / units:.3f}) on {layer} "
                              f"is on no {net} pin shape")
    if not feeds:
        faults.append(f"{args.sources} lists no feed points")
    elif strays > 3:
        faults.append(f"{strays} feed points in all are on no pin shape of their net")

    # OBSTRUCTIONS
    # The top routes every layer up to M9, so each is closed over the whole outline.
    die_area = size[0] * size[1]
    for layer in BLOCKED_LAYERS:
        boxes = lef["obs"].get(layer, [])
        if not boxes:
            faults.append(f"no obstruction on {layer}")
            continue
        share = covered_area(boxes) / die_area
        if share < 1.0:
            faults.append(f"the obstruction on {layer} covers {100 * share:.1f}% of the outline")

    print(f"ABSTRACT {lef.get('name')}: {checked} signal pins against {args.def_file}, "
          f"{len(feeds)} feed points, obstructions on {len(lef['obs'])} layers")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"CHECK FAILED with {len(faults)} faults")
        return 1
    print("CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
