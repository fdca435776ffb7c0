#!/usr/bin/env python3
import argparse
import math
import re
import sys
import xml.etree.ElementTree as ElementTree

# cumulative ratio that each rule's item carries, by the layer in its name
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
LAYER_ORDER = list(CUMULATIVE)
BAND = 20.0


class Unreadable(Exception):
    pass


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise Unreadable(f"{path} is no KLayout report database")

    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name", "").strip("'")
        found = re.search(r"(\d+(?:\.\d+)?)\.?\s*$", category.findtext("description", ""))
        limits[name] = float(found.group(1)) if found else None
    if "Ant.b_Metal1" not in limits:
        raise Unreadable(f"{path} has no Ant.b_Metal1 category, so it is not an antenna report")

    items = []
    for item in root.find("items").iter("item"):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        shape, values = None, {}
        for value in item.iter("value"):
            text = value.text or ""
            named = re.match(r"\[#(\w+)\]\s+float:\s+(\S+)", text)
            if named:
                values[named.group(1)] = float(named.group(2))
            elif shape is None and re.match(r"(polygon|box|edge-pair|edge):", text):
                shape = bounding_box(text)
        if category not in limits or shape is None:
            raise Unreadable(f"item of category '{category}' in {path} has no shape or no known rule")
        items.append((category, cell, shape, values))
    return limits, items


def bounding_box(text):
    numbers = [float(number) for number in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text.split(":", 1)[1])]
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def rule_layer(category):
    return category.split("_", 1)[1] if "_" in category else ""


# DEF AND LEF

def read_lef(paths):
    """Macro sizes, and the rectangles of every input pin."""
    macros = {}
    for path in paths:
        macro = pin = None
        input_pin = False
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = macros.setdefault(words[1], {"size": (0.0, 0.0), "pins": {}})
                elif macro is not None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif macro is not None and words[0] == "PIN":
                    pin, input_pin = words[1], False
                elif pin and words[0] == "DIRECTION":
                    input_pin = words[1] == "INPUT"
                elif pin and input_pin and words[0] == "RECT":
                    macro["pins"].setdefault(pin, []).append(tuple(float(word) for word in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def place(box, origin, orient, size):
    """A rectangle of a master in die coordinates (DEF places the outline's lower left)."""
    x0, y0, x1, y1 = box
    width, height = size
    flip_x = orient in ("S", "FN")
    flip_y = orient in ("S", "FS")
    if flip_x:
        x0, x1 = width - x1, width - x0
    if flip_y:
        y0, y1 = height - y1, height - y0
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


def read_def_components(path):
    units, components = 1000.0, []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    section = None
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                found = pattern.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    components.append((name, master, int(x) / units, int(y) / units, orient))
    return components


def read_def_nets(path, wanted):
    """Net of each wanted (instance, pin)."""
    nets, net = {}, None
    section = False
    with open(path) as file:
        for line in file:
            if line.startswith("NETS"):
                section = True
                continue
            if not section:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
            connections = stripped.split("+", 1)[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                if (instance, pin) in wanted:
                    nets[(instance, pin)] = net
    return nets


def distance(box, other):
    dx = max(other[0] - box[2], box[0] - other[2], 0.0)
    dy = max(other[1] - box[3], box[1] - other[3], 0.0)
    return math.hypot(dx, dy)


def locate(gates, def_path, lef_paths):
    """Instance and nearest input pin of each gate, and that pin's net."""
    macros = read_lef(lef_paths)
    components = read_def_components(def_path)
    # outlines by 20 um row band, so a gate is matched against its neighbours only
    bands = {}
    for name, master, x, y, orient in components:
        size = macros.get(master, {}).get("size", (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            size = (size[1], size[0])
        outline = (x, y, x + size[0], y + size[1], name, master, orient)
        for band in range(int(y // BAND), int((y + size[1]) // BAND) + 1):
            bands.setdefault(band, []).append(outline)
    placed = {}
    for gate in gates:
        x = (gate[0] + gate[2]) / 2
        y = (gate[1] + gate[3]) / 2
        best = None
        for left, bottom, right, top, name, master, orient in bands.get(int(y // BAND), []):
            if left <= x <= right and bottom <= y <= top:
                area = (right - left) * (top - bottom)
                if best is None or area < best[0]:
                    best = (area, name, master, orient, (left, bottom))
        if best is None:
            continue
        _, name, master, orient, origin = best
        size = macros[master]["size"]
        pins = []
        for pin, rectangles in macros[master]["pins"].items():
            pins.append((min(distance(gate, place(box, origin, orient, size)) for box in rectangles), pin))
        pin = min(pins)[1] if pins else None
        placed[gate] = (name, master, pin)
    wanted = {(name, pin) for name, _, pin in placed.values() if pin}
    nets = read_def_nets(def_path, wanted)
    return {gate: (name, master, pin, nets.get((name, pin))) for gate, (name, master, pin) in placed.items()}


# SUMMARY

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--allowed", type=float, default=1.1, help="ratio over a rule's limit that may stand")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", nargs="*", default=[])
    args = parser.parse_args()

    limits, items = read_report(args.report)
    gates = {}
    for category, cell, shape, values in items:
        limit = limits[category]
        layer = rule_layer(category)
        ratio = values.get(CUMULATIVE.get(layer, ""))
        gate = gates.setdefault((cell, shape), {"rules": [], "worst": None})
        gate["rules"].append(category)
        if ratio is None or not limit:
            # a rule without a ratio (poly, contact, diode size) counts as over
            gate["worst"] = (math.inf, ratio, limit, category)
        elif gate["worst"] is None or ratio / limit > gate["worst"][0]:
            gate["worst"] = (ratio / limit, ratio, limit, category)

    places = {}
    if args.def_path and gates:
        places = locate([shape for cell, shape in gates], args.def_path, args.lef)

    rows = []
    for (cell, shape), gate in gates.items():
        scale, ratio, limit, category = gate["worst"]
        first = min((rule_layer(rule) for rule in gate["rules"]),
                    key=lambda layer: LAYER_ORDER.index(layer) if layer in LAYER_ORDER else -1)
        name, master, pin, net = places.get(shape, (None, None, None, None))
        where = f"{name}/{pin} ({master})" if name else f"cell {cell}"
        rows.append((scale, ratio, limit, category, first, shape, where, net or "-"))
    rows.sort(key=lambda row: -row[0])

    over = [row for row in rows if row[0] > args.allowed]
    lines = [f"report {args.report}",
             f"violations: {len(rows)} gates on {len({row[7] for row in rows if row[7] != '-'})} named nets",
             f"allowed: up to {args.allowed:.2f} times each rule's limit"]
    if rows:
        scale, ratio, limit, category = rows[0][:4]
        worst = "no ratio" if ratio is None else f"{ratio:.1f}"
        lines.append(f"worst ratio: {worst} against {limit:g} ({category})")
        lines.append("")
        lines.append(f"{'ratio':>8} {'limit':>7}  {'first layer':<11} {'gate x, y (um)':<22} {'rule':<16} net, instance/pin")
        for scale, ratio, limit, category, first, shape, where, net in rows:
            shown = "-" if ratio is None else f"{ratio:.1f}"
            location = f"{(shape[0] + shape[2]) / 2:.2f}, {(shape[1] + shape[3]) / 2:.2f}"
            lines.append(f"{shown:>8} {limit or 0:>7g}  {first:<11} {location:<22} {category:<16} {net}, {where}")
    with open(args.summary, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if over:
        scale, ratio, limit, category, first, shape, where, net = over[0]
        print(f"FAIL: {len(over)} of {len(rows)} flagged gates exceed {args.allowed:.2f} times their antenna limit, "
              f"worst {category} at {(shape[0] + shape[2]) / 2:.2f}, {(shape[1] + shape[3]) / 2:.2f} (net {net})")
        sys.exit(1)
    print(f"ok:   no gate exceeds {args.allowed:.2f} times its antenna limit")


if __name__ == "__main__":
    # A crash or an unreadable report must not look like the expected failure, which exits 1.
    try:
        main()
    except Unreadable as error:
        print(f"FAIL: {error}")
        sys.exit(2)
    except Exception as error:
        print(f"FAIL: antenna_report stopped: {error!r}")
        sys.exit(2)
