import argparse
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# UNITS

# Instance prefix, legend name and colour
UNITS = [
    ("g_lane[0]", "lane 0", 0x1F5FBF),
    ("g_lane[1]", "lane 1", 0x19A5C8),
    ("g_lane[2]", "lane 2", 0x23913C),
    ("g_lane[3]", "lane 3", 0x8CBF26),
    ("g_lane[4]", "lane 4", 0x6E3FB4),
    ("g_lane[5]", "lane 5", 0xC24FC4),
    ("u_sum_memory", "u_sum_memory", 0xE8801A),
    ("u_finalizer", "u_finalizer", 0x8C5A2B),
    ("u_control", "u_control", 0xD62728),
    ("u_matcher", "u_matcher", 0xE3B81C),
    ("u_link", "u_link", 0xF06A9B),
    ("u_history", "u_history", 0x1B8A8A),
    ("clock", "clock tree", 0x202020),
    ("other", "repair buffers, top level", 0x9A9A9A),
]
UNIT_INDEX = {key: index for index, (key, _, _) in enumerate(UNITS)}
CLOCK = UNIT_INDEX["clock"]
OTHER = UNIT_INDEX["other"]

LEFT_OUT_CLASSES = ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "ENDCAP")

# Synthesis names the cells of flattened logic by number only (_123_, _123__4),
# so they get the unit that most of their neighbours on small nets belong to.
# Scan and clock pins are left out because they join every unit.
ANONYMOUS = re.compile(r"_\d+_(_\d+)?")
CLOCK_NAME = re.compile(r"clk(buf|load|inv)_")
IGNORED_PINS = {"CLK", "GCLK", "SCD", "SCE"}
LARGEST_NET = 12


def fail(message):
    sys.exit(f"layout_png: {message}")


def unit_of(name):
    if CLOCK_NAME.match(name):
        return CLOCK
    if ANONYMOUS.fullmatch(name):
        return None
    if "." in name:
        return UNIT_INDEX.get(name.split(".", 1)[0], OTHER)
    return OTHER


# LEF

def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF at {path}")
        name = None
        kind = ""
        with open(path) as file:
            for line in file:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    name, kind = fields[1], ""
                elif name and fields[0] == "CLASS":
                    kind = " ".join(fields[1:]).rstrip(" ;")
                elif name and fields[0] == "SIZE":
                    masters[name] = (float(fields[1]), float(fields[3]), kind)
                elif name and fields[0] == "END" and fields[1:] == [name]:
                    name = None
    return masters


# DEF

def parse_connections(tokens, members):
    index = 0
    while index < len(tokens):
        if tokens[index] == "(" and index + 2 < len(tokens):
            component, pin = tokens[index + 1], tokens[index + 2]
            if component not in ("PIN", "*") and pin not in IGNORED_PINS:
                members.append(component.replace("\\", ""))
            index += 4
        elif tokens[index] in ("+", ";"):
            return True
        else:
            index += 1
    return False


def read_def(path):
    if not os.path.isfile(path):
        fail(f"no DEF at {path}")
    units_per_micron = None
    die = None
    rows = []
    components = []
    pins = []
    nets = []
    section = None
    record = []
    net_members = None
    name = None
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if not stripped:
                continue
            if section is None:
                fields = stripped.split()
                keyword = fields[0]
                if keyword == "DESIGN":
                    name = fields[1]
                elif keyword == "UNITS":
                    units_per_micron = float(fields[3])
                elif keyword == "DIEAREA":
                    numbers = [float(value) for value in fields if re.fullmatch(r"-?\d+", value)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif keyword == "ROW":
                    rows.append((float(fields[3]), float(fields[4]), float(fields[11]) if len(fields) > 11 else 0.0))
                elif keyword in ("COMPONENTS", "PINS", "NETS"):
                    section = keyword
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
                continue

            if section == "COMPONENTS":
                record.append(stripped)
                if stripped.endswith(";"):
                    components.append(" ".join(record).split())
                    record = []
            elif section == "PINS":
                record.append(stripped)
                if stripped.endswith(";"):
                    pins.append(" ".join(record).split())
                    record = []
            elif section == "NETS":
                if stripped.startswith("- "):
                    net_members = []
                    nets.append(net_members)
                    if parse_connections(stripped.split()[2:], net_members):
                        net_members = None
                elif net_members is not None:
                    if stripped.startswith(("+", "NEW")) or parse_connections(stripped.split(), net_members):
                        net_members = None
    if units_per_micron is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not components:
        fail(f"{path} has no COMPONENTS")
    scale = 1.0 / units_per_micron
    return {
        "name": name,
        "scale": scale,
        "die": tuple(value * scale for value in die),
        "rows": [(x * scale, y * scale, step * scale) for x, y, step in rows],
        "components": components,
        "pins": pins,
        "nets": nets,
    }


def placement(fields):
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in fields:
            at = fields.index(keyword)
            return float(fields[at + 2]), float(fields[at + 3]), fields[at + 5]
    return None


# CELLS

def place_cells(design, masters):
    scale = design["scale"]
    cells = []
    macros = []
    for fields in design["components"]:
        name, master = fields[1].replace("\\", ""), fields[2]
        if master not in masters:
            fail(f"no LEF size for {name} ({master})")
        width, height, kind = masters[master]
        if kind.startswith(LEFT_OUT_CLASSES):
            continue
        where = placement(fields)
        if where is None:
            fail(f"{name} is not placed")
        x, y, orient = where
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x * scale, y * scale, x * scale + width, y * scale + height)
        if kind.startswith("CORE"):
            cells.append((name, box))
        else:
            macros.append((name, master, box))
    return cells, macros


def attribute_units(cells, nets):
    named = {name: unit_of(name) for name, _ in cells}
    logic = {name: value for name, value in named.items() if value is not None and value < CLOCK}

    # Repair buffers and top-level cells pass a unit on to the cells behind them,
    # though they are drawn as their own group.
    neighbours = {name: [] for name, value in named.items() if value is None or value == OTHER}
    for members in nets:
        if len(members) > LARGEST_NET:
            continue
        for member in members:
            if member in neighbours:
                neighbours[member].append(members)

    # Rounds see only the labels of the round before, so the order of the cells
    # does not change the result.
    waiting = sorted(neighbours)
    while waiting:
        found = {}
        for name in waiting:
            votes = [0] * CLOCK
            for members in neighbours[name]:
                for member in members:
                    label = logic.get(member)
                    if label is not None and member != name:
                        votes[label] += 1
            best = max(range(CLOCK), key=lambda index: (votes[index], -index))
            if votes[best]:
                found[name] = best
        if not found:
            break
        logic.update(found)
        waiting = [name for name in waiting if name not in found]

    unit = {name: logic.get(name, OTHER) if value is None else value for name, value in named.items()}
    anonymous = [name for name, value in named.items() if value is None]
    return unit, len(anonymous), sum(1 for name in anonymous if name not in logic)


# DENSITY MAP

def density_map(cells, unit, design, bin_rows, bin_sites):
    rows = design["rows"]
    if not rows:
        fail("the DEF has no ROW statements")
    origin_x = min(x for x, _, _ in rows)
    origin_y = min(y for _, y, _ in rows)
    heights = sorted({round(y, 4) for _, y, _ in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    site = min(step for _, _, step in rows if step > 0)
    bin_width, bin_height = bin_sites * site, bin_rows * row_height
    die = design["die"]
    columns = int((die[2] - origin_x) / bin_width) + 1
    lines = int((die[3] - origin_y) / bin_height) + 1
    area = [[0.0] * len(UNITS) for _ in range(columns * lines)]
    for name, (x0, y0, x1, y1) in cells:
        label = unit[name]
        line = min(lines - 1, max(0, int((0.5 * (y0 + y1) - origin_y) / bin_height)))
        height = y1 - y0
        first = max(0, int((x0 - origin_x) / bin_width))
        last = min(columns - 1, int((x1 - origin_x) / bin_width))
        for column in range(first, last + 1):
            left = origin_x + column * bin_width
            overlap = min(x1, left + bin_width) - max(x0, left)
            if overlap > 0:
                area[line * columns + column][label] += overlap * height
    return {
        "origin": (origin_x, origin_y),
        "bin": (bin_width, bin_height),
        "size": (columns, lines),
        "area": area,
    }


def mix(colour, amount):
    red, green, blue = (colour >> 16) & 255, (colour >> 8) & 255, colour & 255
    return tuple((255 - (255 - channel) * amount) / 255.0 for channel in (red, green, blue))


def neighbourhood_sums(values, columns, lines):
    across = []
    for line in range(lines):
        row = values[line * columns:(line + 1) * columns]
        padded = [0.0] + row + [0.0]
        across.extend(padded[index] + padded[index + 1] + padded[index + 2] for index in range(columns))
    padded = [0.0] * columns + across + [0.0] * columns
    return [padded[index] + padded[index + columns] + padded[index + 2 * columns] for index in range(columns * lines)]


def density_image(density):
    columns, lines = density["size"]
    bin_width, bin_height = density["bin"]
    capacity = bin_width * bin_height

    # A bin that holds mostly clock or repair buffers is drawn as such. Otherwise
    # it takes the unit with most area in the bin and the eight around it, which
    # keeps single cells from speckling the map. The shade is the bin's own.
    near = [neighbourhood_sums([areas[label] for areas in density["area"]], columns, lines)
            for label in range(CLOCK)]
    red, green, blue = [], [], []
    for index, areas in enumerate(density["area"]):
        total = sum(areas)
        if total <= 0:
            pixel = (1.0, 1.0, 1.0)
        else:
            label = max(range(len(UNITS)), key=lambda unit: (areas[unit], -unit))
            if label < CLOCK:
                label = max(range(CLOCK), key=lambda unit: (near[unit][index], -unit))
            pixel = mix(UNITS[label][2], 0.15 + 0.85 * min(1.0, total / capacity))
        red.append(pixel[0])
        green.append(pixel[1])
        blue.append(pixel[2])
    origin_x, origin_y = density["origin"]
    image = lay.Image(columns, lines, db.DCplxTrans(), red, green, blue)
    # The image matrix counts from the image centre.
    image.matrix = db.Matrix3d(bin_width, 0.0, origin_x + 0.5 * columns * bin_width,
                               0.0, bin_height, origin_y + 0.5 * lines * bin_height, 0.0, 0.0, 1.0)
    return image


# DRAWING

# The view's own stroke font (number 2) has lower case, which the polygon text
# generator lacks. Its glyphs differ in width, so a string is taken to be as wide
# as its widest glyphs would make it.
GLYPH_WIDTH = 1.0
ALIGN = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight}


def text_width(string, size):
    return GLYPH_WIDTH * size * len(string)


# Copies shifted by half a pixel make a string bold, and white copies around it
# make a halo that keeps it readable on the map.
def write(shapes, string, size, x, y, align="center", rotation=0, bold=0.0, halo=None):
    def copy(target, dx, dy):
        text = db.DText(string, db.DTrans(rotation, False, x + dx, y + dy))
        text.size = size
        text.halign = ALIGN[align]
        text.valign = db.VAlign.VAlignCenter
        target.insert(text)

    if halo is not None:
        shapes_of_halo, radius = halo
        for step in range(16):
            angle = math.pi * step / 8
            copy(shapes_of_halo, radius * math.cos(angle), radius * math.sin(angle))
    for dx, dy in [(0.0, 0.0)] if not bold else [(0.0, 0.0), (bold, 0.0), (0.0, bold), (bold, bold)]:
        copy(shapes, dx, dy)


# Two lines, broken at the dot that balances them best
def split_name(name):
    parts = name.split(".")
    if len(parts) < 2:
        return [name]
    splits = [(".".join(parts[:index]) + ".", ".".join(parts[index:])) for index in range(1, len(parts))]
    return list(min(splits, key=lambda lines: (max(len(line) for line in lines), lines)))


# Per unit, windows of the map by its area in them, best first, as the centre
# of that area
def label_spots(density):
    columns, lines = density["size"]
    bin_width, bin_height = density["bin"]
    origin_x, origin_y = density["origin"]
    step = 12
    coarse_columns, coarse_lines = (columns + step - 1) // step, (lines + step - 1) // step
    coarse = [[[0.0, 0.0, 0.0] for _ in range(CLOCK)] for _ in range(coarse_columns * coarse_lines)]
    for index, areas in enumerate(density["area"]):
        column, line = index % columns, index // columns
        target = coarse[(line // step) * coarse_columns + column // step]
        x = origin_x + (column + 0.5) * bin_width
        y = origin_y + (line + 0.5) * bin_height
        for label in range(CLOCK):
            if areas[label]:
                target[label][0] += areas[label]
                target[label][1] += areas[label] * x
                target[label][2] += areas[label] * y

    spots = []
    for label in range(CLOCK):
        candidates = []
        for line in range(coarse_lines):
            for column in range(coarse_columns):
                total, sum_x, sum_y = 0.0, 0.0, 0.0
                for near_line in range(max(0, line - 1), min(coarse_lines, line + 2)):
                    for near_column in range(max(0, column - 1), min(coarse_columns, column + 2)):
                        area, x, y = coarse[near_line * coarse_columns + near_column][label]
                        total += area
                        sum_x += x
                        sum_y += y
                if total > 0:
                    candidates.append((-total, line, column, sum_x / total, sum_y / total))
        candidates.sort()
        spots.append([(x, y) for _, _, _, x, y in candidates])
    return spots


def shade(colour, density):
    red, green, blue = mix(colour, 0.15 + 0.85 * min(1.0, density))
    return (int(round(red * 255)) << 16) | (int(round(green * 255)) << 8) | int(round(blue * 255))


# PICTURE

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1800)
    parser.add_argument("--congestion", help="global routing's congestion report, whose gcell edges are marked")
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    design = read_def(arguments.def_path)
    cells, macros = place_cells(design, masters)
    if not design["nets"]:
        fail(f"{arguments.def_path} has no NETS, which the unit of each synthesized cell comes from")
    unit, anonymous, unreached = attribute_units(cells, design["nets"])
    density = density_map(cells, unit, design, 2, 16)
    bin_width, bin_height = density["bin"]
    die = db.DBox(*design["die"])

    # FRAME
    tick = 14.0
    pin_size = 24.0
    legend_size = 28.0
    legend_pitch = 52.0
    title_size = 34.0
    legend_top = die.bottom - tick - pin_size - 70.0
    legend_rows = 3
    frame = db.DBox(die.left - 70.0, legend_top - legend_pitch * (legend_rows - 1) - 40.0, die.right + 40.0, die.top + 130.0)
    width = arguments.width
    height = int(round(width * frame.height() / frame.width()))
    bold = 0.45 * frame.width() / width

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    styles = []

    def layer(fill, frame_colour=None, line=1, hollow=False):
        number = len(styles) + 1
        styles.append((number, fill, fill if frame_colour is None else frame_colour, line, hollow))
        return top.shapes(layout.layer(number, 0))

    # Layers go bottom to top. Text layers draw no frame, which would mark each
    # text's origin with a dot.
    outline = layer(0x000000, line=2, hollow=True)
    macro_fill = layer(0xE6E6E6, 0x202020, line=2)
    pin_marks = layer(0x303030)
    swatches = [layer(colour, 0x404040) for _, _, colour in UNITS]
    levels = [0.25, 0.5, 0.75, 1.0]
    ramp = [layer(shade(UNITS[0][2], level), 0x404040) for level in levels]
    halos = layer(0xFFFFFF, line=0)
    words = layer(0x000000, line=0)
    quiet_words = layer(0x505050, line=0)
    overflow_marks = layer(0xFF0000, 0xA00000)

    # DIE AND MACROS
    outline.insert(die)
    size = 40.0
    for name, master, (x0, y0, x1, y1) in macros:
        lines = split_name(name)
        longest = max(max(len(line) for line in lines), 0.6 * len(master))
        size = min(size, 0.9 * (x1 - x0) / (GLYPH_WIDTH * longest), (y1 - y0) / (len(lines) + 1) / 1.8)
    for name, master, (x0, y0, x1, y1) in macros:
        macro_fill.insert(db.DBox(x0, y0, x1, y1))
        lines = split_name(name)
        pitch = 1.5 * size
        centre_x, top_y = 0.5 * (x0 + x1), 0.5 * (y0 + y1) + 0.5 * pitch * len(lines)
        for number, line in enumerate(lines):
            write(words, line, size, centre_x, top_y - number * pitch, bold=bold)
        write(quiet_words, master, 0.6 * size, centre_x, top_y - len(lines) * pitch)

    # PINS
    sides = {"bottom": [], "top": [], "left": [], "right": []}
    for fields in design["pins"]:
        if "POWER" in fields or "GROUND" in fields:
            continue
        where = placement(fields)
        if where is None:
            fail(f"pin {fields[1]} is not placed")
        x, y = where[0] * design["scale"], where[1] * design["scale"]
        distances = {"bottom": y - die.bottom, "top": die.top - y, "left": x - die.left, "right": die.right - x}
        side = min(distances, key=lambda key: (distances[key], key))
        if distances[side] > tick:
            continue
        words_of = fields[1].split("[")[0].split("_")
        key = "_".join(words_of[:2]) if len(words_of) > 1 and words_of[1] in ("in", "out") else words_of[0]
        sides[side].append((x if side in ("bottom", "top") else y, key))
        if side == "bottom":
            pin_marks.insert(db.DBox(x - 1.5, die.bottom - tick, x + 1.5, die.bottom))
        elif side == "top":
            pin_marks.insert(db.DBox(x - 1.5, die.top, x + 1.5, die.top + tick))
        elif side == "left":
            pin_marks.insert(db.DBox(die.left - tick, y - 1.5, die.left, y + 1.5))
        else:
            pin_marks.insert(db.DBox(die.right, y - 1.5, die.right + tick, y + 1.5))
    for side, entries in sides.items():
        runs = []
        for along, key in sorted(entries):
            if runs and runs[-1][0] == [key]:
                runs[-1][2] = along
            else:
                runs.append([[key], along, along])
        # Short runs next to each other share one label, to keep labels apart.
        groups = []
        for keys, first, last in runs:
            previous = groups[-1] if groups else None
            if previous and last - first < 100.0 and previous[2] - previous[1] < 100.0 and first - previous[2] < 100.0:
                previous[0] += keys
                previous[2] = last
            else:
                groups.append([keys, first, last])
        offset = tick + 6.0 + 0.5 * pin_size
        for keys, first, last in groups:
            label, middle = " ".join(keys), 0.5 * (first + last)
            if side == "bottom":
                write(words, label, pin_size, middle, die.bottom - offset)
            elif side == "top":
                write(words, label, pin_size, middle, die.top + offset)
            elif side == "left":
                write(words, label, pin_size, die.left - offset, middle, rotation=1)
            else:
                write(words, label, pin_size, die.right + offset, middle, rotation=1)

    # UNIT NAMES ON THE MAP
    # Each unit is named once, where most of its area lies, clear of the macros
    # and of the names placed before it.
    taken = [db.DBox(*box).enlarged(20.0, 20.0) for _, _, box in macros]
    totals = [sum(areas[label] for areas in density["area"]) for label in range(CLOCK)]
    map_size = 30.0
    spots = label_spots(density)
    for label in sorted(range(CLOCK), key=lambda label: (-totals[label], label)):
        string = UNITS[label][1]
        half_width = 0.5 * text_width(string, map_size) + 10.0
        for x, y in spots[label]:
            box = db.DBox(x - half_width, y - 0.8 * map_size, x + half_width, y + 0.8 * map_size)
            if die.contains(box.p1) and die.contains(box.p2) and not any(box.overlaps(other) for other in taken):
                write(words, string, map_size, x, y, bold=bold, halo=(halos, 4.0 * bold))
                taken.append(box)
                break

    # OVERFLOW
    # Each gcell edge over its capacity is a red square of at least 12 um.
    overflowed = 0
    if arguments.congestion:
        with open(arguments.congestion) as handle:
            report = handle.read()
        boxes = re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", report)
        if len(boxes) != report.count("violation type:"):
            fail(f"{arguments.congestion}: {report.count('violation type:')} entries but {len(boxes)} boxes read")
        for x0, y0, x1, y1 in boxes:
            box = db.DBox(float(x0), float(y0), float(x1), float(y1))
            grow = max(0.0, 0.5 * (12.0 - min(box.width(), box.height())))
            overflow_marks.insert(box.enlarged(grow, grow))
        overflowed = len(boxes)

    # TITLE
    write(words, f"{design['name']} placement by unit", title_size, die.left, die.top + 95.0, align="left", bold=bold)
    note = (f"{len(cells):,} cells and {len(macros)} macros from {os.path.basename(arguments.def_path)}; "
            "colour by unit over 3 x 3 bins, shade by cell area per bin; "
            "fill, decap, tap and antenna cells and the power grid left out"
            + (f"; red: {overflowed} gcell edges over capacity" if arguments.congestion else ""))
    write(quiet_words, note, legend_size, die.left, die.top + 40.0, align="left")

    # LEGEND
    # Lanes and the clock tree go in the first row, the other units in the second.
    pitch_x = die.width() / 7
    for index, (_, label, _) in enumerate(UNITS):
        row = 0 if index < 6 or index == CLOCK else 1
        column = index % 6 if index < CLOCK else 6
        x = die.left + column * pitch_x
        y = legend_top - row * legend_pitch
        swatches[index].insert(db.DBox(x, y - 15.0, x + 44.0, y + 15.0))
        write(words, label, legend_size, x + 60.0, y, align="left")
    y = legend_top - (legend_rows - 1) * legend_pitch
    write(words, f"cell area per {bin_width:.2f} x {bin_height:.2f} um bin", legend_size, die.left, y, align="left")
    x = die.left + 1.65 * pitch_x
    for level, shapes in zip(levels, ramp):
        shapes.insert(db.DBox(x, y - 15.0, x + 44.0, y + 15.0))
        write(words, f"{int(level * 100)}%", legend_size, x + 52.0, y, align="left")
        x += 0.34 * pitch_x
    x = die.left + 3.2 * pitch_x
    macro_fill.insert(db.DBox(x, y - 15.0, x + 44.0, y + 15.0))
    write(words, "SRAM macro: instance and master", legend_size, x + 60.0, y, align="left")
    x = die.left + 5.2 * pitch_x
    pin_marks.insert(db.DBox(x + 20.5, y - 15.0, x + 23.5, y + 15.0))
    write(words, "pins, named by bus", legend_size, x + 60.0, y, align="left")

    # RENDERING
    view = lay.LayoutView()
    for name, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("drawing-workers", "1"),
                        ("text-font", "2"), ("apply-text-trans", "true"), ("text-visible", "true")]:
        view.set_config(name, value)
    view.show_layout(layout, False)
    view.clear_layers()
    for number, fill, frame_colour, line, hollow in styles:
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame_colour
        properties.width = line
        properties.dither_pattern = 1 if hollow else 0
        view.insert_layer(view.end_layers(), properties)
    view.insert_image(density_image(density))
    view.max_hier()
    if os.path.exists(arguments.png):
        os.remove(arguments.png)
    view.save_image_with_options(arguments.png, width, height, 0, 2, 0, frame, False)
    if not os.path.isfile(arguments.png):
        fail(f"no picture written to {arguments.png}")
    print(f"{len(cells)} cells ({anonymous} named by synthesis, {unreached} of them with no unit), "
          f"{len(macros)} macros, bins {bin_width:.2f} x {bin_height:.2f} um")
    print(f"wrote {arguments.png} ({width} x {height})")


if __name__ == "__main__":
    main()
