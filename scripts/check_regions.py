#!/usr/bin/env python3
import argparse
import bisect
import hashlib
import math
import os
import re
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = {"macro_halo": "um", "history_strip_depth": "um", "row_height": "um", "site_width": "um",
            "region_ceiling": "", "region_growth": ""}
SHARE_LIMIT = 0.05
# Cells are resized and removed after the regions are found, so the finalizer's
# cell area in a DEF is a little under placement's: 1.4% on 3.0's placed DEF, and
# route-20 lost another 1.5% from its placed to its final DEF.
FINALIZER_TOLERANCE = 0.05

REGION_OF_UNIT = {
    "g_lane[0]": "lanes_0", "g_lane[1]": "lanes_0", "g_lane[2]": "lanes_1", "g_lane[3]": "lanes_1",
    "g_lane[4]": "lanes_2", "g_lane[5]": "lanes_2",
    "u_matcher": "back_north", "u_control": "back_north", "u_finalizer": "finalizer",
    "u_link": "back_east", "u_sum_memory": "back_east", "u_history": "history",
}
# Registers that sit with another unit's region, by name up to the bit index.
REGION_OF_REGISTERS = {
    "u_link.mask_buffer": "back_north", "u_link.mask_write_bits": "back_north",
    "u_link.mask_write_channel": "back_north",
    "u_history.access_valid": "back_north", "u_history.access_write": "back_north",
    "u_history.access_bank": "back_north", "u_history.access_word": "back_north",
    "u_history.access_data": "back_north", "u_history.access_tag": "back_north",
    "u_history.macro_valid": "back_north", "u_history.macro_read": "back_north",
    "u_history.macro_bank": "back_north", "u_history.macro_select": "back_north",
    "u_history.macro_tag": "back_north", "u_history.captured_read": "back_north",
    "u_history.captured_bank": "back_north", "u_history.captured_tag": "back_north",
}
REGIONS = ("lanes_0", "lanes_1", "lanes_2", "back_north", "finalizer", "back_east", "history")
BACK_END = ("u_sum_memory", "u_matcher", "u_control", "u_finalizer", "u_link", "u_history")
LANES = 6
FIGURES = ("tap", "tap_reach", "line_buffer")
LINE_BUFFER = "g_lane[{}].u_lane.u_line_buffer.u_macro"

# Cells that are no unit's logic: fill, decap, taps, ties and diodes.
SKIPPED_CLASSES = {"SPACER", "WELLTAP", "TIEHIGH", "TIELOW", "ANTENNACELL", "ENDCAP"}
TIE_CELL = re.compile(r"^sg13g2_tie(hi|lo)$")
REPEATER = re.compile(r"^sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_\d+)$")
LANE_OF_MACRO = re.compile(r"lane\[(\d+)\]")
CLOCK_PIN = re.compile(r"^(CLK|[AB]_(BIST_)?CLK)$")


class Failure(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# Clock gate copies (name_region<N>) keep the unit of the gate they copy.
def unit_of(name):
    dot = name.find(".")
    return name[:dot] if dot > 0 else ""


def register_of(name):
    return re.match(r"[^\[$]*", unescape(name)).group(0)


# A unit's registers that sit in another region are tested together, as one
# group named after the unit and that region.
def register_group(register):
    return f"{unit_of(register)} ({REGION_OF_REGISTERS[register]})"


def group_of(name):
    register = register_of(name)
    if register in REGION_OF_REGISTERS:
        return register_group(register)
    return unit_of(name)


def half_up(value):
    return int(math.floor(value + 0.5))


# Lane 2c reads channel c's camera tap and lane 2c+1 its display tap (g_lane in
# rtl/verdite_csc.sv).
def tap_ports(lane):
    kind = "disp" if lane % 2 else "cam"
    channel = lane // 2
    names = [f"{kind}_{signal}[{channel}]" for signal in ("valid", "sof", "eol", "eof")]
    names += [f"{kind}_pixels[{48 * channel + bit}]" for bit in range(48)]
    return names


# SETTINGS

def read_settings(path):
    values = {}
    try:
        with open(path) as file:
            for line in file:
                match = re.match(r"\s*set\s+(\w+)\s+(-?[0-9.]+)\b", line)
                if match:
                    values[match.group(1)] = float(match.group(2))
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise Failure(f"{path} sets no number for {', '.join(missing)}")
    return {name: values[name] for name in SETTINGS}


def read_unit_regions(path, key="region_of_unit"):
    """The region of each unit (or register group) as flow/regions.tcl gives them to placement."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    start = text.find(f"{key} [dict create")
    if start < 0:
        raise Failure(f"{path} sets no {key} dict")
    words, word, depth = [], "", 0
    for character in text[start + len(f"{key} [dict create"):]:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0 and character == "]":
            break
        elif depth == 0 and character in " \t\n\\":
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if word:
        words.append(word)
    if len(words) % 2:
        raise Failure(f"{path}: {key} does not pair names with regions")
    return dict(zip(words[0::2], words[1::2]))


def sets_region(path, name):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    return re.search(rf"dict set regions {name}\b", text) is not None


# LEF

def read_lefs(paths):
    """Per master its class, size and the centre and direction of each signal pin, in microns."""
    masters, sites = {}, {}
    for path in paths:
        try:
            file = open(path)
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        macro = site = pin = None
        in_port = in_obs = in_properties = False
        with file:
            for number, line in enumerate(file, 1):
                words = line.replace(";", " ; ").split()
                if not words or words[0].startswith("#"):
                    continue
                keyword = words[0]
                if keyword == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif in_properties:
                    in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif keyword == "MACRO":
                    macro = {"class": "", "size": None, "pins": {}}
                    masters[words[1]] = macro
                    name = words[1]
                elif keyword == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif keyword == "SIZE" and (macro is not None or site) and pin is None:
                    try:
                        size = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise Failure(f"{path}:{number}: unreadable SIZE")
                    if macro is not None:
                        macro["size"] = size
                    else:
                        sites[site] = size
                elif keyword == "END" and len(words) > 1:
                    if site and words[1] == site:
                        site = None
                    elif pin is not None and words[1] == pin["name"]:
                        shapes = pin.pop("shapes")
                        if pin["use"] not in ("POWER", "GROUND") and shapes:
                            pin["x"] = (min(box[0] for box in shapes) + max(box[2] for box in shapes)) / 2
                            pin["y"] = (min(box[1] for box in shapes) + max(box[3] for box in shapes)) / 2
                            macro["pins"][pin.pop("name")] = pin
                        pin = None
                    elif macro is not None and words[1] == name:
                        if macro["size"] is None:
                            raise Failure(f"{path}: MACRO {name} has no SIZE")
                        macro = None
                elif macro is None:
                    continue
                elif keyword == "CLASS" and pin is None and not in_obs:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif keyword == "PIN":
                    pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
                elif keyword == "OBS":
                    in_obs = True
                elif keyword == "PORT":
                    in_port = True
                elif keyword == "END":
                    if in_port:
                        in_port = False
                    elif in_obs:
                        in_obs = False
                elif pin is not None and keyword == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and keyword == "USE":
                    pin["use"] = words[1]
                elif pin is not None and in_port and keyword in ("RECT", "POLYGON"):
                    values = [word for word in words[1:] if word != ";"]
                    if values[:1] == ["MASK"]:
                        values = values[2:]
                    try:
                        points = [float(value) for value in values]
                    except ValueError:
                        raise Failure(f"{path}:{number}: unreadable {keyword}")
                    xs, ys = points[0::2], points[1::2]
                    pin["shapes"].append((min(xs), min(ys), max(xs), max(ys)))
    return masters, sites


# DEF

def transform(x, y, width, height, orient):
    """A point of a master at the origin, placed with its box's lower left corner at the origin."""
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return y, x
    if orient == "FE":
        return height - y, width - x
    raise Failure(f"unknown orientation {orient}")


def read_def(path, masters):
    """The parts of a DEF the check needs. Wiring and special nets are skipped."""
    design = {"units": None, "die": None, "rows": [], "components": {}, "order": [], "pins": {},
              "blockages": [], "nets": {}, "repeaters": set(), "counts": {}, "sections": set()}
    components = design["components"]
    repeaters = design["repeaters"]
    section = None
    statement = []
    declared = {}

    def unreadable(line, index):
        raise Failure(f"{path}:{index}: cannot read: {line.strip()[:120]}")

    def component(text, index):
        words = text.split()
        if len(words) < 3:
            unreadable(text, index)
        name = unescape(words[1])
        entry = [words[2], None, None, "N", None]
        for position, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                try:
                    entry[1] = int(words[position + 2])
                    entry[2] = int(words[position + 3])
                except (IndexError, ValueError):
                    unreadable(text, index)
                entry[3] = words[position + 5]
            elif word == "HALO":
                try:
                    entry[4] = tuple(int(value) for value in words[position + 1:position + 5])
                except ValueError:
                    unreadable(text, index)
        components[name] = entry
        design["order"].append(name)
        if not unit_of(name) and REPEATER.match(entry[0]):
            repeaters.add(name)

    def pin(text, index):
        words = text.split()
        name = unescape(words[1])
        entry = {"net": name, "x": None, "y": None, "direction": ""}
        rect = place = None
        for position, word in enumerate(words):
            if word == "NET":
                entry["net"] = unescape(words[position + 1])
            elif word == "DIRECTION":
                entry["direction"] = words[position + 1]
            elif word == "LAYER" and rect is None:
                values = re.findall(r"-?\d+", " ".join(words[position + 2:position + 12]))
                if len(values) < 4:
                    unreadable(text, index)
                rect = [int(value) for value in values[:4]]
            elif word in ("PLACED", "FIXED", "COVER") and place is None:
                try:
                    place = (int(words[position + 2]), int(words[position + 3]), words[position + 5])
                except (IndexError, ValueError):
                    unreadable(text, index)
        if place and rect:
            x0, y0 = transform(rect[0], rect[1], 0, 0, place[2])
            x1, y1 = transform(rect[2], rect[3], 0, 0, place[2])
            entry["x"] = place[0] + (x0 + x1) / 2
            entry["y"] = place[1] + (y0 + y1) / 2
            entry["box"] = (place[0] + min(x0, x1), place[1] + min(y0, y1), place[0] + max(x0, x1), place[1] + max(y0, y1))
        design["pins"][name] = entry

    def net(name, text, use, index):
        connections = []
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s*SYNTHESIZED)?\s*\)", text):
            instance, terminal = match.group(1), match.group(2)
            if instance == "PIN":
                connections.append(("PIN", unescape(terminal)))
            else:
                connections.append((unescape(instance), terminal))
        if not connections and text.strip():
            unreadable(text, index)
        design["nets"][name] = (connections, use)
        design["counts"]["NETS"] = design["counts"].get("NETS", 0) + 1

    try:
        file = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with file:
        net_name = net_text = None
        net_use = ""
        in_wiring = False
        for index, line in enumerate(file, 1):
            if section == "NETS":
                if in_wiring:
                    if line.rstrip().endswith(";"):
                        in_wiring = False
                    continue
                stripped = line.strip()
                if not stripped or stripped[0] == "#":
                    continue
                if net_name is None:
                    if stripped.startswith("END NETS"):
                        section = None
                        continue
                    if not stripped.startswith("- "):
                        unreadable(line, index)
                    words = stripped.split(None, 2)
                    net_name = unescape(words[1])
                    stripped = words[2] if len(words) > 2 else ""
                    net_text = []
                    net_use = ""
                plus = re.search(r"(^|\s)\+\s", stripped + " ")
                end = stripped.endswith(";")
                if plus:
                    net_text.append(stripped[:plus.start()])
                    if "USE CLOCK" in stripped[plus.start():]:
                        net_use = "CLOCK"
                elif end:
                    net_text.append(stripped[:-1])
                else:
                    net_text.append(stripped)
                    continue
                net(net_name, " ".join(net_text), net_use, index)
                net_name = None
                in_wiring = not end
                continue
            if section == "SKIP":
                if line.lstrip().startswith("END ") and line.split()[1:2] == [skipped]:
                    section = None
                continue
            stripped = line.strip()
            if not stripped or stripped[0] == "#":
                continue
            if section in ("COMPONENTS", "PINS", "BLOCKAGES"):
                if stripped.startswith("END "):
                    if stripped.split()[1] != section or statement:
                        unreadable(line, index)
                    section = None
                    continue
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                if not text.startswith("- "):
                    unreadable(text, index)
                design["counts"][section] = design["counts"].get(section, 0) + 1
                if section == "COMPONENTS":
                    component(text, index)
                elif section == "PINS":
                    pin(text, index)
                elif text.split()[1] == "PLACEMENT":
                    values = [int(value) for value in re.findall(r"-?\d+", text.split("RECT", 1)[-1])]
                    if "RECT" not in text or len(values) < 4:
                        unreadable(text, index)
                    design["blockages"].append((min(values[0], values[2]), min(values[1], values[3]),
                                                max(values[0], values[2]), max(values[1], values[3])))
                continue
            words = stripped.split()
            keyword = words[0]
            if keyword in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                try:
                    declared[keyword] = int(words[1])
                except (IndexError, ValueError):
                    unreadable(line, index)
                design["sections"].add(keyword)
                section = keyword
            elif keyword in ("SPECIALNETS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS",
                             "SCANCHAINS", "FILLS", "STYLES", "SLOTS", "PINPROPERTIES"):
                design["sections"].add(keyword)
                section = "SKIP"
                skipped = keyword
            elif keyword == "UNITS":
                try:
                    design["units"] = int(words[3])
                except (IndexError, ValueError):
                    unreadable(line, index)
            elif keyword == "DIEAREA":
                values = [int(value) for value in re.findall(r"-?\d+", stripped)]
                if len(values) != 4:
                    unreadable(line, index)
                design["die"] = tuple(values)
            elif keyword == "ROW":
                try:
                    row = (words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                           int(words[11]), int(words[12]))
                except (IndexError, ValueError):
                    unreadable(line, index)
                design["rows"].append(row)
            elif keyword == "END" and words[1:2] == ["DESIGN"]:
                design["sections"].add("END DESIGN")
        if section or statement or net_name is not None or in_wiring:
            raise Failure(f"{path} ends inside {section or 'a statement'}")

    # Missing and truncated sections
    if design["units"] is None:
        raise Failure(f"{path} has no UNITS")
    if design["die"] is None:
        raise Failure(f"{path} has no DIEAREA")
    for keyword in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
        if keyword not in design["sections"]:
            raise Failure(f"{path} has no {keyword} section")
    if "END DESIGN" not in design["sections"]:
        raise Failure(f"{path} has no END DESIGN, so it may be cut short")
    for keyword, count in declared.items():
        if design["counts"].get(keyword, 0) != count:
            raise Failure(f"{path} declares {count} {keyword} and holds {design['counts'].get(keyword, 0)}")
    for name, entry in components.items():
        if entry[0] not in masters:
            raise Failure(f"master {entry[0]} of {name} is in none of the LEFs")
    return design


# GEOMETRY

def boxes_less(outer, holes):
    """The outer box less the holes, in vertical slabs between the holes' edges, as the flow cuts it."""
    ox0, oy0, ox1, oy1 = outer
    cuts = {ox0, ox1}
    for x0, y0, x1, y1 in holes:
        if x1 <= ox0 or x0 >= ox1 or y1 <= oy0 or y0 >= oy1:
            continue
        cuts.update((max(x0, ox0), min(x1, ox1)))
    cuts = sorted(cuts)
    boxes = []
    for x0, x1 in zip(cuts, cuts[1:]):
        spans = sorted((max(hy0, oy0), min(hy1, oy1)) for hx0, hy0, hx1, hy1 in holes
                       if not (hx1 <= x0 or hx0 >= x1 or hy1 <= oy0 or hy0 >= oy1))
        y = oy0
        for y0, y1 in spans:
            if y0 > y:
                boxes.append((x0, y, x1, y0))
            y = max(y, y1)
        if y < oy1:
            boxes.append((x0, y, x1, oy1))

    # Slabs of equal height side by side are joined
    joined = []
    for box in sorted(boxes, key=lambda box: (box[0], box[1])):
        for index, (x0, y0, x1, y1) in enumerate(joined):
            if box[1] == y0 and box[3] == y1 and box[0] == x1:
                joined[index] = (x0, y0, box[2], y1)
                break
        else:
            joined.append(box)
    return joined


def covered_area(boxes, holes=()):
    """Area that the boxes cover and no hole does, each point counted once."""
    xs = sorted({value for box in boxes for value in (box[0], box[2])} |
                {value for box in holes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])} |
                {value for box in holes for value in (box[1], box[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        column = [box for box in boxes if box[0] <= x0 and box[2] >= x1]
        if not column:
            continue
        blocked = [box for box in holes if box[0] <= x0 and box[2] >= x1]
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[1] <= y0 and box[3] >= y1 for box in column) and \
                    not any(box[1] <= y0 and box[3] >= y1 for box in blocked):
                area += (x1 - x0) * (y1 - y0)
    return area


class Locator:
    """The regions that hold a point, by slabs between the boxes' x edges."""

    def __init__(self, regions):
        self.edges = sorted({value for boxes in regions.values() for box in boxes for value in (box[0], box[2])})
        self.slabs = []
        for x0, x1 in zip(self.edges, self.edges[1:]):
            self.slabs.append([(box[1], box[3], name) for name, boxes in regions.items() for box in boxes
                               if box[0] <= x0 and box[2] >= x1])

    def find(self, x, y):
        index = bisect.bisect_right(self.edges, x) - 1
        if index < 0 or index >= len(self.slabs):
            return ()
        # Boxes are half open: the west and south edges are inside, the others are not.
        return [name for y0, y1, name in self.slabs[index] if y0 <= y < y1]


# REGIONS

def find_core(design, sites):
    if not design["rows"]:
        raise Failure("the DEF has no ROW, so the core is unknown")
    box = None
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            raise Failure(f"site {site} of the rows is in none of the LEFs")
        width = half_up(sites[site][0] * design["units"])
        height = half_up(sites[site][1] * design["units"])
        row = (x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height)
        box = row if box is None else (min(box[0], row[0]), min(box[1], row[1]), max(box[2], row[2]), max(box[3], row[3]))
    return box


def unit_cell_area(design, masters, unit):
    """A unit's cell area in database units, every master but the macros, as placement sums it."""
    units = design["units"]
    area = 0.0
    for name, entry in design["components"].items():
        master = masters[entry[0]]
        if unit_of(name) != unit or master["class"].split()[:1] == ["BLOCK"]:
            continue
        area += float(half_up(master["size"][0] * units)) * half_up(master["size"][1] * units)
    return area


def find_regions(design, masters, sites, settings, finalizer_west=None):
    """The flow's regions. The finalizer's west edge is placement's when given, else
    bisected here from the DEF's finalizer cells."""
    units = design["units"]
    core = find_core(design, sites)
    cx0, cy0, cx1, cy1 = core
    halo = half_up(settings["macro_halo"] * units)
    problems = []

    macros = []
    for name in design["order"]:
        entry = design["components"][name]
        master = masters[entry[0]]
        if master["class"].split()[:1] != ["BLOCK"]:
            continue
        if entry[1] is None:
            raise Failure(f"macro {name} is not placed")
        width, height = (half_up(value * units) for value in master["size"])
        rotated = entry[3] in ("E", "W", "FE", "FW")
        if rotated:
            width, height = height, width
        box = (entry[1], entry[2], entry[1] + width, entry[2] + height)
        if entry[4] != (halo,) * 4:
            problems.append(f"macro {name} has HALO {entry[4] or 'none'}, not macro_halo of {halo} on every side")

        # The pin side comes from the master's signal pins as placed, and the flow's
        # rule (pins north when mirrored about the x axis) must agree with it.
        signal = list(master["pins"].values())
        if not signal:
            raise Failure(f"macro master {entry[0]} has no signal pin in its LEF")
        mean = sum(transform(pin["x"], pin["y"], *master["size"], entry[3])[1] for pin in signal) / len(signal)
        side = "north" if mean > master["size"][0 if rotated else 1] / 2 else "south"
        rule = "north" if entry[3] == "FS" else "south"
        if side != rule:
            problems.append(f"macro {name} ({entry[3]}) has its pins {side}, the flow takes them {rule}")
        macros.append({"name": name, "box": box, "halo": (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo),
                       "side": rule})

    banks, stacks, sum_memory = [], {}, None
    for macro in macros:
        lane = LANE_OF_MACRO.search(macro["name"])
        if "u_history" in macro["name"]:
            banks.append(macro)
        elif "u_sum_memory" in macro["name"]:
            sum_memory = macro
        elif lane:
            stacks.setdefault(int(lane.group(1)) // 2, []).append(macro)
        else:
            raise Failure(f"macro {macro['name']} belongs to no unit with a region")
    if sorted(stacks) != [0, 1, 2] or len(banks) != 5 or sum_memory is None:
        raise Failure(f"regions need three line buffer stacks, five history banks and the sum memory, "
                      f"found stacks {sorted(stacks)}, {len(banks)} banks and {'a' if sum_memory else 'no'} sum memory")

    row_height = half_up(settings["row_height"] * units)

    def row_edge(y, direction):
        rows = (y - cy0) / row_height
        if direction == "down":
            rows = math.floor(rows)
        elif direction == "up":
            rows = math.ceil(rows)
        else:
            rows = math.copysign(math.floor(abs(rows) + 0.5), rows)
        return cy0 + int(rows) * row_height

    def pin_strip(macro, depth):
        x0, y0, x1, y1 = macro["halo"]
        depth = half_up(depth * units)
        south = macro["side"] == "south"
        strip = [x0, row_edge(y0 - depth, "down"), x1, y0] if south else [x0, y1, x1, row_edge(y1 + depth, "up")]
        for other in macros:
            if other is macro:
                continue
            ox0, oy0, ox1, oy1 = other["halo"]
            if ox1 <= x0 or ox0 >= x1:
                continue

            # Facing pins across a channel narrower than both strips share it
            reach = depth if other["side"] != macro["side"] else 0
            if south and y0 >= oy1 > strip[1] - reach:
                strip[1] = row_edge((oy1 + y0) // 2, "nearest") if reach else oy1
            if not south and y1 <= oy0 < strip[3] + reach:
                strip[3] = row_edge((oy0 + y1) // 2, "nearest") if reach else oy0
        return tuple(strip)

    # Columns and the east slot
    stack_boxes = {}
    for channel, members in stacks.items():
        stack_boxes[channel] = (min(macro["halo"][0] for macro in members), max(macro["halo"][3] for macro in members),
                                max(macro["halo"][2] for macro in members))
    edges = [cx0]
    for channel in (0, 1):
        edges.append((stack_boxes[channel][2] + stack_boxes[channel + 1][0]) // 2)
    slot_west = (stack_boxes[2][2] + sum_memory["halo"][0]) // 2
    edges.append(slot_west)
    stack_top = row_edge(max(box[1] for box in stack_boxes.values()), "up")

    history = [pin_strip(bank, settings["history_strip_depth"]) for bank in banks]

    # Pocket between the north banks either side of the slot's west edge
    pocket = [cx0, cy1, cx1, cy1]
    for bank in banks:
        x0, y0, x1, _ = bank["halo"]
        if bank["side"] != "south":
            continue
        if pocket[0] < x1 <= slot_west:
            pocket[0] = x1
        if slot_west <= x0 < pocket[2]:
            pocket[2] = x0
        pocket[1] = min(pocket[1], y0)
    pocket[1] = row_edge(pocket[1], "up")
    pocket = tuple(pocket)
    # The band takes the pocket's upper half, and only its lower half stays empty.
    pocket_mouth = (pocket[0], pocket[1], pocket[2], row_edge((pocket[1] + cy1) // 2, "nearest"))
    macro_boxes = [macro["halo"] for macro in macros]

    regions = {}
    for channel in (0, 1, 2):
        regions[f"lanes_{channel}"] = boxes_less((edges[channel], cy0, edges[channel + 1], stack_top), macro_boxes)

    # Finalizer at the north band's east end
    band_holes = macro_boxes + history + [pocket_mouth]
    site = half_up(settings["site_width"] * units)

    def band_free(west):
        return sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes_less((west, stack_top, slot_west, cy1), band_holes))

    def west_edge(needed):
        low, high = cx0, slot_west
        while high - low > site:
            middle = (low + high) // 2
            if band_free(middle) >= needed:
                low = middle
            else:
                high = middle
        return cx0 + (low - cx0) // site * site

    finalizer_area = unit_cell_area(design, masters, "u_finalizer")
    needed = finalizer_area * settings["region_growth"] / settings["region_ceiling"]
    computed_west = west_edge(needed)
    west = computed_west if finalizer_west is None else finalizer_west
    regions["back_north"] = boxes_less((cx0, stack_top, west, cy1), band_holes)
    regions["finalizer"] = boxes_less((west, stack_top, slot_west, cy1), band_holes)
    regions["back_east"] = boxes_less((slot_west, cy0, cx1, cy1), macro_boxes + history + [pocket])
    regions["history"] = history
    for name, boxes in regions.items():
        regions[name] = [box for box in boxes if box[0] < box[2] and box[1] < box[3]]
    layout = {"core": core, "macros": macros, "stack_top": stack_top, "edges": edges, "halo": halo,
              "pocket": pocket_mouth, "finalizer_area": finalizer_area, "needed": needed, "computed_west": computed_west,
              "west_edge": west_edge}
    return regions, layout, problems


# NETS

def pin_point(design, masters, instance, terminal):
    entry = design["components"].get(instance)
    if entry is None:
        raise Failure(f"net pin {instance}/{terminal} names no component")
    master = masters[entry[0]]
    pin = master["pins"].get(terminal)
    if pin is None:
        raise Failure(f"pin {terminal} of {instance} is no signal pin of {entry[0]} in the LEFs")
    if entry[1] is None:
        return None, master, entry
    units = design["units"]
    x, y = transform(pin["x"], pin["y"], *master["size"], entry[3])
    return (entry[1] + x * units, entry[2] + y * units), master, entry


def half_perimeter(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


def index_nets(design):
    port_nets, instance_nets = {}, {}
    for name, (connections, _) in design["nets"].items():
        for instance, terminal in connections:
            if instance == "PIN":
                port_nets[terminal] = name
            else:
                instance_nets.setdefault(instance, []).append((terminal, name))
    design["port_nets"] = port_nets
    design["instance_nets"] = instance_nets


def trace_taps(design, masters, lane, problems):
    """Per tap port of the lane: each net from the port through unitless buffers and
    inverters up to the first cell that is not one, and the reach of that tree (the
    port pin and every cell input on it)."""
    unit = f"g_lane[{lane}]"
    port_nets = design["port_nets"]
    driven = design["instance_nets"]
    taps = []
    for port in tap_ports(lane):
        pin = design["pins"].get(port)
        if pin is None or pin["x"] is None:
            problems.append(f"tap port {port} of lane {lane} is missing or not placed")
            continue
        if port not in port_nets:
            problems.append(f"tap port {port} of lane {lane} is on no net")
            continue
        reach = [(pin["x"], pin["y"])]
        nets = []
        reached = set()
        strays = set()
        seen = set()
        queue = [port_nets[port]]
        while queue:
            name = queue.pop()
            if name in seen:
                continue
            seen.add(name)
            points = []
            for instance, terminal in design["nets"][name][0]:
                if instance == "PIN":
                    other = design["pins"].get(terminal)
                    if other is None or other["x"] is None:
                        problems.append(f"port {terminal} on tap {port} is missing or not placed")
                    else:
                        points.append((other["x"], other["y"]))
                    continue
                point, master, entry = pin_point(design, masters, instance, terminal)
                if point is None:
                    problems.append(f"{instance} on tap {port} is not placed")
                    continue
                points.append(point)
                if master["pins"][terminal]["direction"] == "OUTPUT":
                    continue
                reach.append(point)
                owner = unit_of(instance)
                if instance in design["repeaters"]:
                    for other_terminal, other_net in driven.get(instance, ()):
                        other = master["pins"].get(other_terminal)
                        if other and other["direction"] == "OUTPUT":
                            queue.append(other_net)
                elif owner == unit:
                    reached.add(instance)
                elif owner:
                    strays.add(instance)
                else:
                    reached.add(instance)
            nets.append((half_perimeter(points), name))
        taps.append({"port": port, "nets": nets, "reach": half_perimeter(reach), "cells": reached,
                     "strays": strays, "lane_cells": sum(unit_of(name) == unit for name in reached)})
    return taps


def line_buffer_nets(design, masters, lane):
    """Signal nets between the lane's own line buffer and cells of the lane or of no unit."""
    macro = LINE_BUFFER.format(lane)
    unit = f"g_lane[{lane}]"
    measured, skipped = [], 0
    for name, (connections, use) in design["nets"].items():
        if not any(instance == macro for instance, _ in connections):
            continue
        if use == "CLOCK":
            skipped += 1
            continue
        points = []
        foreign = False
        for instance, terminal in connections:
            if instance == "PIN":
                foreign = True
                break
            owner = unit_of(instance)
            entry = design["components"].get(instance)
            if entry is None:
                raise Failure(f"net {name} names no component {instance}")
            if instance != macro and (masters[entry[0]]["class"].startswith("BLOCK") or owner not in ("", unit)):
                foreign = True
                break
            point, _, _ = pin_point(design, masters, instance, terminal)
            if point is not None:
                points.append(point)
        if foreign or len(points) < 2:
            skipped += 1
            continue
        measured.append((half_perimeter(points), name))
    return measured, skipped


def net_points(design, masters, connections):
    """Placed pin centres of a net, and the instance and terminal that drive it
    ("PIN" and the port for a port)."""
    points, driver = [], None
    for instance, terminal in connections:
        if instance == "PIN":
            pin = design["pins"].get(terminal)
            if pin is None:
                raise Failure(f"a net names no port {terminal}")
            if pin["x"] is not None:
                points.append((pin["x"], pin["y"]))
            if pin["direction"] == "INPUT":
                driver = (instance, terminal)
            continue
        point, master, _ = pin_point(design, masters, instance, terminal)
        if point is not None:
            points.append(point)
        if master["pins"][terminal]["direction"] == "OUTPUT":
            driver = (instance, terminal)
    return points, driver


def back_end_nets(design, masters):
    """The longest net from the sum memory's pipeline to the finalizer, alone and
    followed through the flow's buffers, and per back-end unit the half-perimeter
    of its nets, both of those wholly in the unit and of those whose other pins are
    on cells of no unit. Clock nets are left out, and tie nets from the longest.
    The sum memory macro is part of the pipeline only where it drives the net."""
    components = design["components"]
    measured = {}

    def measure(name):
        if name not in measured:
            points, driver = net_points(design, masters, design["nets"][name][0])
            measured[name] = (half_perimeter(points) if len(points) > 1 else 0, driver)
        return measured[name]

    def clock(name):
        connections, use = design["nets"][name]
        return use == "CLOCK" or any(instance != "PIN" and CLOCK_PIN.match(terminal) for instance, terminal in connections)

    def block(instance):
        return masters[components[instance][0]]["class"].startswith("BLOCK")

    single = buffered = None
    wire = {unit: [0, 0, 0, 0] for unit in BACK_END}
    for name, (connections, _) in design["nets"].items():
        owners = {unit_of(instance) if instance != "PIN" else "PIN" for instance, _ in connections}
        named = owners - {""}
        alone = len(named) == 1 and next(iter(named)) in wire
        pipeline = "u_sum_memory" in owners
        if not (alone or pipeline) or clock(name):
            continue
        length, driver = measure(name)
        if alone:
            totals = wire[next(iter(named))]
            totals[2] += length
            totals[3] += 1
            if "" not in owners:
                totals[0] += length
                totals[1] += 1

        if not pipeline or (driver and driver[0] != "PIN" and TIE_CELL.match(components[driver[0]][0])):
            continue

        # Single nets
        if "u_finalizer" in owners and any(unit_of(instance) == "u_sum_memory" and
                                           (driver == (instance, terminal) or not block(instance))
                                           for instance, terminal in connections if instance != "PIN"):
            if single is None or length > single[0]:
                single = (length, name, driver[0] if driver else "no driver")

        # From a pipeline driver through the flow's buffers
        if not driver or driver[0] == "PIN" or unit_of(driver[0]) != "u_sum_memory":
            continue
        start = pin_point(design, masters, *driver)[0]
        ends, queue, seen = [], [name], set()
        while queue:
            piece = queue.pop()
            if piece in seen:
                continue
            seen.add(piece)
            for instance, terminal in design["nets"][piece][0]:
                if instance == "PIN" or (instance, terminal) == measure(piece)[1]:
                    continue
                if instance in design["repeaters"]:
                    master = masters[components[instance][0]]
                    queue += [net for pin, net in design["instance_nets"][instance]
                              if master["pins"].get(pin, {}).get("direction") == "OUTPUT"]
                elif unit_of(instance) == "u_finalizer":
                    ends.append(pin_point(design, masters, instance, terminal)[0])
        ends = [point for point in ends if point is not None]
        if start is not None and ends:
            span = half_perimeter([start] + ends)
            if buffered is None or span > buffered[0]:
                buffered = (span, name, driver[0], sorted(seen))
    return single, buffered, wire


# REFERENCE FIGURES

def read_back_end_reference(path):
    figures = {}
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read the reference figures {path}: {error.strerror}")
    if not lines or not lines[0].startswith("# Generated by scripts/check_regions.py --back-end-reference"):
        raise Failure(f"{path} does not start with the line that names its generator")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"(sum_to_finalizer|sum_to_finalizer_buffered|wire|wire_with_flow) (\S+) (\d+\.\d+)(?: (\d+))?",
                             line.strip())
        if not match or match.group(1).startswith("wire") != (match.group(4) is not None):
            raise Failure(f"{path}:{number}: cannot read: {line.strip()}")
        if match.group(1).startswith("wire"):
            figures[(match.group(1), match.group(2))] = (float(match.group(3)), int(match.group(4)))
        else:
            figures[match.group(1)] = (float(match.group(3)), match.group(2))
    keys = ["sum_to_finalizer", "sum_to_finalizer_buffered"]
    keys += [(kind, unit) for kind in ("wire", "wire_with_flow") for unit in BACK_END]
    missing = [key if isinstance(key, str) else " ".join(key) for key in keys if key not in figures]
    if missing:
        raise Failure(f"{path} lacks {', '.join(missing)}")
    return figures


def read_reference(path):
    figures = {}
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read the reference figures {path}: {error.strerror}")
    if not lines or not lines[0].startswith("# Generated by scripts/check_regions.py --reference"):
        raise Failure(f"{path} does not start with the line that names its generator")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"lane (\d) (tap|tap_reach|line_buffer) (\d+\.\d+) (\S+)", line.strip())
        if not match:
            raise Failure(f"{path}:{number}: cannot read: {line.strip()}")
        figures[(int(match.group(1)), match.group(2))] = (float(match.group(3)), match.group(4))
    missing = [f"lane {lane} {kind}" for lane in range(LANES) for kind in FIGURES if (lane, kind) not in figures]
    if missing:
        raise Failure(f"{path} lacks {', '.join(missing)}")
    return figures


def read_flow_regions(path):
    """The region lines that placement logs as it builds the regions, and the
    finalizer's west edge and needed area (None when the log has no such line)."""
    regions = {}
    edge = None
    try:
        with open(path) as file:
            for line in file:
                if not line.startswith("region "):
                    continue
                match = re.fullmatch(r"region (\S+)\s+(\d+) boxes\s+(\d+) um2 free,\s+(\d+) cells", line.strip())
                west = re.fullmatch(r"region finalizer west edge (\d+\.\d+) um, (\d+) um2 needed", line.strip())
                if west:
                    found = (float(west.group(1)), int(west.group(2)))
                    if edge not in (None, found):
                        raise Failure(f"{path} logs two finalizer west edges, {edge[0]:.2f} and {found[0]:.2f} um")
                    edge = found
                    continue
                if not match:
                    raise Failure(f"{path}: cannot read: {line.strip()}")
                regions[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    except OSError as error:
        raise Failure(f"cannot read the placement log {path}: {error.strerror}")
    missing = [name for name in REGIONS if name not in regions]
    if missing or len(regions) != len(REGIONS):
        raise Failure(f"{path} logs regions {sorted(regions)}, not {list(REGIONS)}")
    return regions, edge


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# REPORT

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--regions", default=os.path.join(ROOT, "flow", "regions.tcl"),
                        help="the flow's regions, whose units and region names must be the check's")
    parser.add_argument("--figures", default=os.path.join(ROOT, "tests", "cases", "regions", "release_2_0.txt"),
                        help="release 2.0's figures, printed beside this layout's")
    parser.add_argument("--back-end-figures", default=os.path.join(ROOT, "tests", "cases", "regions", "release_2_1.txt"),
                        help="release 2.1's back-end nets, printed beside this layout's")
    parser.add_argument("--reference", metavar="OUTPUT",
                        help="measure the nets alone and write the tap and line buffer nets as reference figures")
    parser.add_argument("--back-end-reference", metavar="OUTPUT",
                        help="measure the nets alone and write the back-end nets as reference figures")
    parser.add_argument("--place-log", help="placement's log, whose region lines must equal the regions found here")
    parser.add_argument("--label", help="what the reference DEF is, for the first line of OUTPUT")
    args = parser.parse_args()
    started = time.time()
    problems = []
    try:
        run(args, problems)
    except Failure as failure:
        problems.append(str(failure))
    except Exception as error:
        problems.append(f"the check stopped on {type(error).__name__}: {error}")
    for problem in problems:
        print(f"FAIL: {problem}")
    print(f"check_regions: {time.time() - started:.1f} s, {'failed' if problems else 'passed'}")
    return 1 if problems else 0


def run(args, problems):
    reference_mode = args.reference is not None or args.back_end_reference is not None
    settings = read_settings(args.settings)
    flow_registers = read_unit_regions(args.regions, "region_of_registers")
    if flow_registers != REGION_OF_REGISTERS:
        raise Failure(f"{args.regions} gives register groups other regions than this check: "
                      f"{sorted(set(flow_registers.items()) ^ set(REGION_OF_REGISTERS.items()))}")
    flow_units = read_unit_regions(args.regions)
    if flow_units != REGION_OF_UNIT:
        raise Failure(f"{args.regions} gives units other regions than the check does: "
                      f"{sorted(set(flow_units.items()) ^ set(REGION_OF_UNIT.items()))}")
    figures = back_end_figures = None
    if not reference_mode:
        try:
            figures = read_reference(args.figures)
        except Failure as failure:
            problems.append(str(failure))
        try:
            back_end_figures = read_back_end_reference(args.back_end_figures)
        except Failure as failure:
            problems.append(str(failure))
    masters, sites = read_lefs(args.lef)
    design = read_def(args.def_path, masters)
    index_nets(design)
    units = design["units"]
    square = float(units * units)
    print(f"check_regions: {args.def_path}{' (reference, nets alone)' if reference_mode else ''}")

    # The finalizer's west edge is placement's, and its own bisection must agree.
    flow_regions = edge = None
    if args.place_log:
        flow_regions, edge = read_flow_regions(args.place_log)
        if edge is None and sets_region(args.regions, "finalizer"):
            problems.append(f"{args.place_log} logs no west edge for the finalizer region that {args.regions} sizes, "
                            f"so the edge is bisected here")
    west = half_up(edge[0] * units) if edge else None
    regions, layout, region_problems = find_regions(design, masters, sites, settings, west)
    problems.extend(region_problems)
    core = layout["core"]
    print("core from {} rows: ({:.2f} {:.2f}) ({:.2f} {:.2f}) um, {} macros".format(
        len(design["rows"]), *(value / units for value in core), len(layout["macros"])))
    print("pocket left to the top level: ({:.2f} {:.2f}) ({:.2f} {:.2f}) um".format(
        *(value / units for value in layout["pocket"])))
    print("settings: " + ", ".join(f"{name} {value:g}{' ' if SETTINGS[name] else ''}{SETTINGS[name]}"
                                   for name, value in settings.items()))
    for name in REGIONS:
        if not regions.get(name):
            raise Failure(f"region {name} has no boxes")

    # FINALIZER'S WEST EDGE

    west_edge = layout["west_edge"]
    print(f"finalizer cells {layout['finalizer_area'] / square:.0f} um2 in this DEF, so {layout['needed'] / square:.0f} um2 "
          f"needed, bisected to a west edge of {layout['computed_west'] / units:.2f} um")
    if edge:
        widest = west_edge(layout["needed"] * (1 + FINALIZER_TOLERANCE))
        narrowest = west_edge(layout["needed"] * (1 - FINALIZER_TOLERANCE))
        print(f"finalizer west edge {edge[0]:.2f} um and {edge[1]} um2 needed in placement's log; cells resized since "
              f"placement are allowed {100 * FINALIZER_TOLERANCE:.0f}% of the needed area, an edge from "
              f"{widest / units:.2f} to {narrowest / units:.2f} um")
        if not widest <= west <= narrowest:
            problems.append(f"the finalizer's west edge of {edge[0]:.2f} um in {args.place_log} lies outside "
                            f"{widest / units:.2f} to {narrowest / units:.2f} um, bisected here from "
                            f"{layout['needed'] / square:.0f} um2 needed within {100 * FINALIZER_TOLERANCE:.0f}%")

        # The log rounds the needed area to 1 um2.
        low, high = west_edge((edge[1] + 0.5) * square), west_edge((edge[1] - 0.5) * square)
        if not low <= west <= high:
            problems.append(f"placement's finalizer west edge of {edge[0]:.2f} um is not what its own {edge[1]} um2 "
                            f"needed bisects to here ({low / units:.2f} um)")
    else:
        print("no placement log, so the finalizer region starts at the edge bisected here")

    # PLACEMENT'S REGIONS

    # Placement logs each region's box count and the summed area of its boxes.
    if args.place_log:
        differ = []
        for name in REGIONS:
            listed = sum((box[2] - box[0]) * (box[3] - box[1]) for box in regions[name]) / square
            if flow_regions[name] != (len(regions[name]), int(f"{listed:.0f}")):
                differ.append(name)
                problems.append(f"region {name}: {len(regions[name])} boxes of {listed:.0f} um2 found, "
                                f"{flow_regions[name][0]} of {flow_regions[name][1]} um2 in {args.place_log}")
        print(f"regions equal to placement's: {len(REGIONS) - len(differ)} of {len(REGIONS)} ({args.place_log})")

    # REGION SHARES

    if not reference_mode:
        locator = Locator(regions)
        groups = {**REGION_OF_UNIT, **{register_group(register): region
                                       for register, region in REGION_OF_REGISTERS.items()}}
        unit_area = {unit: 0.0 for unit in groups}
        unit_outside = {unit: 0.0 for unit in groups}
        unit_cells = {unit: 0 for unit in groups}
        region_unit = {name: 0.0 for name in REGIONS}
        region_all = {name: 0.0 for name in REGIONS}
        unplaced = 0
        for name, (master_name, x, y, orient, _) in design["components"].items():
            master = masters[master_name]
            kind = master["class"].split()
            if kind[:1] == ["BLOCK"] or (len(kind) > 1 and kind[1] in SKIPPED_CLASSES) or TIE_CELL.match(master_name):
                continue
            if x is None:
                unplaced += 1
                continue
            width, height = master["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            area = master["size"][0] * master["size"][1]
            inside = locator.find(x + width * units / 2, y + height * units / 2)
            for region in inside:
                region_all[region] += area
            unit = group_of(name)
            if unit in groups:
                unit_area[unit] += area
                unit_cells[unit] += 1
                if groups[unit] in inside:
                    region_unit[groups[unit]] += area
                else:
                    unit_outside[unit] += area
        if unplaced:
            problems.append(f"{unplaced} standard cells are not placed")

        # Every cell counts against the ceiling, the flow's own and other units' too.
        ceiling = settings["region_ceiling"]
        print()
        print(f"{'region':<11} {'boxes':>5} {'free um2':>10} {'unit um2':>10} {'util':>6} {'all um2':>10} {'util':>6}  "
              f"ceiling {100 * ceiling:.0f}%")
        for name in REGIONS:
            boxes = regions[name]
            free = covered_area(boxes, design["blockages"]) / square
            if free <= 0:
                problems.append(f"region {name} has no free area")
                continue
            use = region_all[name] / free
            print(f"{name:<11} {len(boxes):>5} {free:>10.0f} {region_unit[name]:>10.0f} "
                  f"{100 * region_unit[name] / free:>5.1f}% {region_all[name]:>10.0f} "
                  f"{100 * use:>5.1f}%  {'ok' if use <= ceiling else 'over'}")
            if use > ceiling:
                problems.append(f"region {name} is {100 * use:.1f}% full with all its cells ({region_all[name]:.0f} of "
                                f"{free:.0f} um2), over the ceiling of {100 * ceiling:.0f}%")
            listed = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes) / square
            overlap = listed - covered_area(boxes) / square
            if overlap > 0.5:
                print(f"  {name}: its boxes overlap by {overlap:.0f} um2 ({listed:.0f} um2 listed), counted once")

        print()
        print(f"{'unit':<26} {'region':<11} {'cells':>6} {'cell um2':>10} {'outside um2':>11} {'share':>6}")
        for unit, region in groups.items():
            if not unit_cells[unit]:
                problems.append(f"{unit} has no cells in the DEF")
                print(f"{unit:<26} {region:<11} {'none':>6}")
                continue
            share = unit_outside[unit] / unit_area[unit]
            verdict = "ok" if share <= SHARE_LIMIT else "over"
            print(f"{unit:<26} {region:<11} {unit_cells[unit]:>6} {unit_area[unit]:>10.0f} {unit_outside[unit]:>11.0f} "
                  f"{100 * share:>5.1f}% {verdict}")
            if share > SHARE_LIMIT:
                problems.append(f"{unit} has {100 * share:.1f}% of its cell area outside {region} "
                                f"({unit_outside[unit]:.0f} of {unit_area[unit]:.0f} um2, limit {100 * SHARE_LIMIT:.0f}%)")

    # BACK-END NETS

    def earlier(key, index):
        return back_end_figures[key][index] if back_end_figures else None

    single, buffered, wire = back_end_nets(design, masters)
    print()
    print(f"{'sum memory pipeline to finalizer':<36} {'net':<14} {'um':>8}  {'2.1 net':<14} {'2.1 um':>8}")
    for label, key, found in (("longest single net", "sum_to_finalizer", single),
                              ("longest through the flow's buffers", "sum_to_finalizer_buffered", buffered)):
        if found is None:
            problems.append(f"no signal net runs from the sum memory's pipeline to the finalizer ({label})")
            print(f"{label:<36} {'none':<14}")
            continue
        old_name = earlier(key, 1) or ("" if reference_mode else "none")
        old_length = f"{earlier(key, 0):>8.1f}" if back_end_figures else ""
        print(f"{label:<36} {found[1]:<14} {found[0] / units:>8.1f}  {old_name:<14} {old_length}")
    if single:
        print(f"  the single net is driven by {single[2]}")
    if buffered:
        print(f"  the buffered one starts at {buffered[2]} and runs through {len(buffered[3])} nets")

    # Own nets lie wholly in the unit. Nets through the flow's buffers and the top's
    # cells are added in the second pair of columns.
    print()
    print(f"{'unit':<13} {'own nets':>8} {'mm':>7} {'2.1 mm':>7}  {'nets with cells of no unit':>26} {'mm':>7} {'2.1 mm':>7}")
    for unit in BACK_END:
        own, own_count, with_flow, with_flow_count = wire[unit]
        if not own_count:
            problems.append(f"{unit} has no net that lies wholly in it")
        old = [f"{earlier((kind, unit), 0) / 1000:>7.1f}" if back_end_figures else f"{'':>7}"
               for kind in ("wire", "wire_with_flow")]
        print(f"{unit:<13} {own_count:>8} {own / units / 1000:>7.1f} {old[0]}  {with_flow_count:>26} "
              f"{with_flow / units / 1000:>7.1f} {old[1]}")

    # TAP AND LINE BUFFER NETS

    def figure(value):
        return f"{value / units:>8.1f}" if value is not None else f"{'-':>8}"

    def old(lane, kind):
        if figures:
            return f"{figures[(lane, kind)][0]:>8.1f}"
        return f"{'' if reference_mode else 'none':>8}"

    tap_lines, net_lines, written = [], [], []
    for lane in range(LANES):
        region = regions[f"lanes_{lane // 2}"]
        depth = max(box[3] for box in region) - core[1]
        pins = [design["pins"][port] for port in tap_ports(lane) if port in design["pins"]]
        placed = [pin for pin in pins if pin["x"] is not None]
        south = [pin for pin in placed if pin["box"][1] <= design["die"][1]]
        if len(south) != len(placed):
            problems.append(f"lane {lane}: {len(placed) - len(south)} tap pins are not on the south edge")
        span = (max(pin["x"] for pin in placed) - min(pin["x"] for pin in placed)) if placed else None
        bound = depth + span if span is not None else None

        taps = trace_taps(design, masters, lane, problems)
        for tap in taps:
            if not tap["cells"]:
                problems.append(f"lane {lane} tap port {tap['port']} reaches no cell")
            elif not reference_mode and not tap["lane_cells"]:
                problems.append(f"lane {lane} tap port {tap['port']} reaches no cell of g_lane[{lane}]")
            if tap["strays"]:
                problems.append(f"lane {lane} tap port {tap['port']} reaches cells of other units: "
                                f"{', '.join(sorted(tap['strays'])[:3])}")
        complete = len(taps) == len(tap_ports(lane))
        tap_nets = sorted({net for tap in taps for net in tap["nets"]}, reverse=True)
        longest_tap = tap_nets[0] if complete and tap_nets else None
        widest = max(taps, key=lambda tap: tap["reach"]) if complete else None
        buffer_nets, _ = line_buffer_nets(design, masters, lane)
        longest_net = max(buffer_nets) if buffer_nets else None

        if longest_tap:
            tap_lines.append(f"{lane:<4} {longest_tap[1]:<24} {figure(longest_tap[0])} {figure(bound)} {old(lane, 'tap')}  "
                             f"{len(tap_nets):>4}  {widest['port']:<18} {figure(widest['reach'])} {old(lane, 'tap_reach')}")
        else:
            tap_lines.append(f"{lane:<4} {'not measured':<24}")
        if longest_net:
            net_lines.append(f"{lane:<4} {longest_net[1]:<58} {figure(longest_net[0])} {old(lane, 'line_buffer')}")
        else:
            net_lines.append(f"{lane:<4} {'not measured':<58}")

        if longest_tap is None:
            problems.append(f"lane {lane}: the tap nets could not all be measured")
        if longest_net is None:
            problems.append(f"lane {lane}: no net between the lane and {LINE_BUFFER.format(lane)} could be measured")
        over = [net for net in tap_nets if bound is not None and net[0] > bound]
        if longest_tap and over and not reference_mode:
            problems.append(f"lane {lane}: {len(over)} of {len(tap_nets)} tap nets over the bound of {bound / units:.1f} um "
                            f"(region depth {depth / units:.1f} + pin span {span / units:.1f}), longest "
                            f"{longest_tap[1]} at {longest_tap[0] / units:.1f} um")
        if longest_tap and longest_net:
            written.append(f"lane {lane} tap {longest_tap[0] / units:.2f} {longest_tap[1]}")
            written.append(f"lane {lane} tap_reach {widest['reach'] / units:.2f} {widest['port']}")
            written.append(f"lane {lane} line_buffer {longest_net[0] / units:.2f} {longest_net[1]}")

    # The reach spans a port's whole fan-out tree and is shown, not bounded.
    print()
    print(f"{'lane':<4} {'longest tap net':<24} {'um':>8} {'bound':>8} {'2.0 um':>8}  {'nets':>4}  "
          f"{'widest tap tree':<18} {'reach um':>8} {'2.0 um':>8}")
    print("\n".join(tap_lines))
    print()
    print(f"{'lane':<4} {'longest line buffer net':<58} {'um':>8} {'2.0 um':>8}")
    print("\n".join(net_lines))

    if reference_mode and not problems:
        label = args.label or args.def_path
        back_end_written = [f"sum_to_finalizer {single[1]} {single[0] / units:.2f}",
                            f"sum_to_finalizer_buffered {buffered[1]} {buffered[0] / units:.2f}"]
        back_end_written += [f"wire {unit} {wire[unit][0] / units:.2f} {wire[unit][1]}" for unit in BACK_END]
        back_end_written += [f"wire_with_flow {unit} {wire[unit][2] / units:.2f} {wire[unit][3]}" for unit in BACK_END]
        for option, output, lines in (("--reference", args.reference, written),
                                      ("--back-end-reference", args.back_end_reference, back_end_written)):
            if output is None:
                continue
            with open(output, "w") as file:
                file.write(f"# Generated by scripts/check_regions.py {option} from {label}, "
                           f"sha256 {digest(args.def_path)}, do not edit.\n")
                file.write("\n".join(lines) + "\n")
            print(f"reference figures written to {output}")


if __name__ == "__main__":
    sys.exit(main())
