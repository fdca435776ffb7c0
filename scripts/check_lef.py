#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from abstract_lef import read_def  # noqa: E402

BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
FORBIDDEN_LAYER = "TopMetal2"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(2)


def read_lef(path, units):
    """The macro's size, pins (direction, use, antenna areas, shapes) and obstructions, in DEF units."""
    macro = {"size": None, "pins": {}, "obs": [], "layers": set()}
    pin = None
    in_obs = False
    layer = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "SIZE":
                macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif keyword == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "gate": None, "diffusion": None, "shapes": []}
                macro["pins"][words[1]] = pin
            elif keyword == "OBS":
                in_obs = True
                pin = None
            elif keyword == "END" and len(words) > 1 and pin is not None and macro["pins"].get(words[1]) is pin:
                pin = None
            elif keyword == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin is not None:
                side = "gate" if keyword == "ANTENNAGATEAREA" else "diffusion"
                pin[side] = (pin[side] or 0.0) + float(words[1])
            elif keyword == "LAYER" and (pin is not None or in_obs):
                layer = words[1]
                macro["layers"].add(layer)
            elif keyword == "RECT":
                values = [float(value) for value in words[1:5]]
                box = tuple(round(value * units) for value in values)
                box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
                if pin is not None:
                    pin["shapes"].append((layer, box))
                elif in_obs:
                    macro["obs"].append((layer, box))
                else:
                    fail(f"{path}:{number}: a RECT outside any pin or obstruction")
            elif keyword in ("POLYGON", "VIA"):
                fail(f"{path}:{number}: {keyword} is not read by this check")
    return macro


def rows_box(def_path, lef_paths):
    """The core: the box around the DEF's rows, with the row height from the site."""
    heights = {}
    site = None
    for path in lef_paths:
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["SITE"]:
                    site = words[1]
                elif site and words[:1] == ["SIZE"]:
                    heights[site] = float(words[3])
                    site = None
    units = None
    box = None
    with open(def_path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = int(words[3])
            elif words[:1] == ["ROW"]:
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                if words[2] not in heights:
                    fail(f"site {words[2]} of the rows is in none of the LEFs")
                height = round(heights[words[2]] * units)
                row = (x, y, x + count * step, y + height)
                box = row if box is None else (min(box[0], row[0]), min(box[1], row[1]), max(box[2], row[2]), max(box[3], row[3]))
            elif words[:1] in (["COMPONENTS"], ["PINS"]):
                break
    return box


def uncovered_area(area, boxes):
    """Area of the box that none of the boxes covers, by slabs between their edges."""
    x0, y0, x1, y1 = area
    clipped = [(max(x0, b[0]), max(y0, b[1]), min(x1, b[2]), min(y1, b[3])) for b in boxes]
    clipped = [b for b in clipped if b[0] < b[2] and b[1] < b[3]]
    edges = sorted({y0, y1} | {value for b in clipped for value in (b[1], b[3])})
    missing = 0
    for bottom, top in zip(edges, edges[1:]):
        spans = sorted((b[0], b[2]) for b in clipped if b[1] < top and b[3] > bottom)
        covered = 0
        left = x0
        for start, end in spans:
            if end > left:
                covered += end - max(start, left)
                left = end
        missing += (x1 - x0 - covered) * (top - bottom)
    return missing


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sites", nargs="+", required=True, help="LEFs that hold the rows' site")
    args = parser.parse_args()
    for path in (args.lef, args.def_path, *args.sites):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")

    units, die, _, def_pins, _ = read_def(args.def_path)
    lef = read_lef(args.lef, units)
    core = rows_box(args.def_path, args.sites)
    if core is None:
        fail(f"no rows in {args.def_path}")
    problems = []

    # OUTLINE

    if lef["size"] != (die[2] - die[0], die[3] - die[1]):
        problems.append(f"SIZE {lef['size']} is not the die {die} of the DEF")

    # PINS

    missing = sorted(def_pins.keys() - lef["pins"].keys())
    extra = sorted(lef["pins"].keys() - def_pins.keys())
    for name in missing:
        problems.append(f"pin {name} of the DEF is not in the LEF")
    for name in extra:
        problems.append(f"pin {name} of the LEF is not in the DEF")
    moved = 0
    for name in sorted(def_pins.keys() & lef["pins"].keys()):
        ours, theirs = def_pins[name], lef["pins"][name]
        if ours["direction"] and theirs["direction"] != ours["direction"]:
            problems.append(f"pin {name} is {theirs['direction']} in the LEF and {ours['direction']} in the DEF")
        if sorted(theirs["shapes"]) != sorted(ours["shapes"]):
            moved += 1
            def_text = ", ".join(f"{layer} {box}" for layer, box in sorted(ours["shapes"])[:2])
            lef_text = ", ".join(f"{layer} {box}" for layer, box in sorted(theirs["shapes"])[:2])
            problems.append(f"pin {name} differs: LEF {lef_text or 'no shape'}, DEF {def_text or 'no shape'}")
    if not moved:
        print(f"ok:   {len(def_pins)} pins of the DEF are in the LEF at their places, layers and sizes")

    # SUPPLY PINS

    supplies = [name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    if not supplies:
        problems.append("the LEF has no supply pin")
    for name in supplies:
        layers = sorted({layer for layer, _ in lef["pins"][name]["shapes"]})
        if layers != [SUPPLY_LAYER]:
            problems.append(f"supply pin {name} is on {', '.join(layers) or 'no layer'}, not on {SUPPLY_LAYER} alone")
    if supplies and all(sorted({layer for layer, _ in lef["pins"][name]["shapes"]}) == [SUPPLY_LAYER] for name in supplies):
        print(f"ok:   supply pins {', '.join(sorted(supplies))} on {SUPPLY_LAYER}")

    # TOPMETAL2

    if FORBIDDEN_LAYER in lef["layers"]:
        count = sum(layer == FORBIDDEN_LAYER for pin in lef["pins"].values() for layer, _ in pin["shapes"])
        count += sum(layer == FORBIDDEN_LAYER for layer, _ in lef["obs"])
        problems.append(f"{count} shapes on {FORBIDDEN_LAYER}")
    else:
        print(f"ok:   nothing on {FORBIDDEN_LAYER}")

    # ANTENNA AREAS

    # Every signal pin states both areas. An input must see some gate and an
    # output some diffusion, or the chip's antenna check has nothing to go on.
    short = 0
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        lacking = [side for side in ("gate", "diffusion") if pin[side] is None]
        if lacking:
            problems.append(f"pin {name} has no antenna {' or '.join(lacking)} area")
            short += 1
        elif pin["direction"] == "INPUT" and pin["gate"] <= 0:
            problems.append(f"input pin {name} has no gate area")
            short += 1
        elif pin["direction"] == "OUTPUT" and pin["diffusion"] <= 0:
            problems.append(f"output pin {name} has no diffusion area")
            short += 1
    if not short:
        print("ok:   every signal pin has its gate and diffusion areas")

    # OBSTRUCTIONS

    blocked = True
    for layer in BLOCKED_LAYERS:
        boxes = [box for shape_layer, box in lef["obs"] if shape_layer == layer]
        open_area = uncovered_area(core, boxes)
        if open_area:
            problems.append(f"{layer}: {open_area / units / units:.1f} um2 of the core is not obstructed")
            blocked = False
        for name, pin in sorted(lef["pins"].items()):
            for shape_layer, shape in pin["shapes"]:
                if shape_layer == layer and any(overlaps(shape, box) for box in boxes):
                    problems.append(f"pin {name} lies under an obstruction on {layer}")
                    blocked = False
    for layer in sorted({layer for layer, _ in lef["obs"]} - set(BLOCKED_LAYERS)):
        problems.append(f"obstruction on {layer}, outside {BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]}")
        blocked = False
    if blocked:
        print(f"ok:   {', '.join(BLOCKED_LAYERS)} obstructed over the core, every pin open")

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        print(f"check_lef: {len(problems)} failures in {args.lef}")
        sys.exit(1)
    print(f"check_lef: {args.lef} agrees with {args.def_path}")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL: check_lef stopped: {error!r}")
        sys.exit(2)
