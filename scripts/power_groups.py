#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from clock_gating import GATE_CELL, NetlistError, display_name, gated, plural, read_design, unit_of

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_MW = 0.05
MACRO_CELL = re.compile(r"RM_IHPSG13_\w+$")
MACRO_CLOCK_PIN = re.compile(r"[AB]_CLK$")
HOLD_NAME = re.compile(r"hold\d+$")
HOLD_CELL = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
CLOCK_BUFFER_NAME = re.compile(r"clkbuf_")
KIND_ROWS = [
    (re.compile(r"sg13g2_(tiehi|tielo)$"), "Tie cells"),
    (re.compile(r"sg13g2_antennanp$"), "Antenna diodes"),
    (re.compile(r"sg13g2_(fill|decap)_\d+$"), "Fill and decap cells"),
    (re.compile(r"tap", re.I), "Tap cells"),
]
LANES = 6
UNITS = [f"g_lane[{lane}]" for lane in range(LANES)] + [
    "u_sum_memory", "u_finalizer", "u_history", "u_matcher", "u_control", "u_link", "u_core_reset"]
TOP_LEVEL = "top level"
MADE_UP_NAME = re.compile(r"_\d+_|\d+_\d+")
TOP_CELL_NAME = re.compile(r"[A-Za-z]\w*(\[\d+\])*\$\w+")
FLOW_NAMES = [
    (re.compile(r"clkbuf_\w+"), "Clock tree", "``clkbuf_*``"),
    (HOLD_NAME, "Hold buffers", "``holdN``"),
    (re.compile(r"(rebuffer|fanout|load_slew|max_cap|input|output|port_buffer)\d+"), "Repair buffers", None),
    (re.compile(r"input\d+_reach"), "Repair buffers", "tap reach buffers ``inputN_reach``"),
    (re.compile(r"remap\d+"), "Other", "Remapped logic"),
]
FLOW_ORDER = ["Clock tree", "Hold buffers", "Repair buffers", "Other"]


class Problems(list):
    def stop_if_any(self):
        if self:
            for problem in self[:40]:
                print(f"FAIL: {problem}")
            if len(self) > 40:
                print(f"FAIL: {len(self) - 40} more problems like these")
            sys.exit(1)


# SIGN-OFF POWER

def read_power(signoff, problems):
    report_path = signoff / "report.json"
    try:
        figures = json.loads(report_path.read_text())["figures"]
        figures["power_mw"] = float(figures["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        problems.append(f"no power_mw figure in {report_path} ({error.__class__.__name__}: {error})")
        figures = None

    table_path = signoff / "power" / "instances.tsv"
    rows = {}
    try:
        lines = table_path.read_text().splitlines()
    except OSError as error:
        problems.append(f"cannot read {table_path}: {error.strerror}")
        return figures, rows
    if not lines or tuple(lines[0].split("\t")) != COLUMNS:
        problems.append(f"{table_path} does not begin with the columns {' '.join(COLUMNS)}")
        return figures, rows
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{len(fields)} fields")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(field) for field in fields[2:])
            if not all(map(math.isfinite, (internal, switching, leakage, total))):
                raise ValueError("a figure that is not finite")
            if not name or not cell:
                raise ValueError("no instance or cell")
        except ValueError as error:
            problems.append(f"unparsed line {number} of {table_path} ({error}): {line[:120]}")
            continue
        if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
            problems.append(f"line {number} of {table_path}: {name} has a total of {total:g} W, "
                            f"not the sum of its parts {internal + switching + leakage:g} W")
        if name in rows:
            problems.append(f"line {number} of {table_path}: {name} is listed twice")
        rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        problems.append(f"no instances in {table_path}")
    return figures, rows


# CLASSIFICATION

def classify(netlist_path, rows, problems):
    netlist, trace, registers, design_problems = read_design(netlist_path)
    problems.extend(design_problems)
    flops = {name: gated(roots) for name, _, roots in registers}

    # The SRAMs' clock pins take leaves of the tree too, so their buffers join it.
    for instance in netlist.instances:
        if MACRO_CELL.match(instance.cell):
            for pin, net in instance.pins.items():
                if MACRO_CLOCK_PIN.match(pin) and net:
                    try:
                        trace(net, f"{display_name(instance.name)} pin {pin}")
                    except NetlistError as error:
                        problems.append(str(error))

    classes = {}
    notes = defaultdict(int)
    for index, instance in enumerate(netlist.instances):
        name = display_name(instance.name)
        cell = instance.cell
        if name in flops:
            behind = "behind a gate" if flops[name] else "not behind a gate"
            group = ("Flops", f"``{unit_of(name)}``, {behind}")
        elif cell == GATE_CELL:
            group = ("Clock gates", f"``{unit_of(name)}``")
        elif MACRO_CELL.match(cell):
            group = ("SRAMs", f"``{cell}``")
        elif index in trace.network:
            roots = trace.network[index]
            if gated(roots):
                units = sorted({unit_of(display_name(root)) for _, root in roots})
                group = ("Clock buffers", "after the gates of " + ", ".join(f"``{unit}``" for unit in units))
            else:
                group = ("Clock buffers", "tree above the gates")
            if not CLOCK_BUFFER_NAME.match(name):
                notes[f"clock network cells not named clkbuf_* (``{re.sub(r'[0-9]+', 'N', name)}``)"] += 1
        elif HOLD_NAME.match(name) and HOLD_CELL.match(cell):
            group = ("Hold buffers", f"``{cell}``")
        else:
            group = next((("Other cells", label) for pattern, label in KIND_ROWS if pattern.search(cell)), None)
            if group is None:
                group = ("Other logic", "")
            if CLOCK_BUFFER_NAME.match(name):
                notes["cells named clkbuf_* off the clock network"] += 1
            if HOLD_NAME.match(name):
                notes[f"cells named hold* that are no buffer or delay cell (``{cell}``)"] += 1
        if name in classes:
            problems.append(f"{netlist_path} has two instances named {name}")
        classes[name] = (cell, group)

    for name, (cell, _) in classes.items():
        if name not in rows:
            problems.append(f"{name} ({cell}) of {netlist_path} has no line in the power table")
        elif rows[name][0] != cell:
            problems.append(f"{name} is a {cell} in {netlist_path} but a {rows[name][0]} in the power table")
    for name, row in rows.items():
        if name not in classes:
            problems.append(f"{name} ({row[0]}) of the power table is not in {netlist_path}")
    return netlist, classes, notes


# TABLE BY GROUP

# Two label columns, then figures
def grid(cells):
    widths = [max(len(row[column]) for row in cells) for column in range(len(cells[0]))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        text = [row[0].ljust(widths[0]), row[1].ljust(widths[1])]
        text += [value.rjust(width) for value, width in zip(row[2:], widths[2:])]
        return "  ".join(text).rstrip()

    return [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule]


ORDER = ["Flops", "Clock buffers", "Clock gates", "SRAMs", "Hold buffers", "Other logic", "Other cells"]


def table(classes, rows):
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (_, group) in classes.items():
        if name not in rows:
            continue
        figures = sums[group]
        figures[0] += 1
        for position, value in enumerate(rows[name][1:], start=1):
            figures[position] += value * 1000.0
    return sums


def render(sums, report, notes, title, sources):
    power_mw = report["power_mw"]
    total_mw = sum(figures[4] for figures in sums.values())
    header = ("Group", "Part", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share")
    units = defaultdict(float)
    for (kind, part), figures in sums.items():
        if kind == "Flops":
            units[part.partition(", ")[0]] += figures[4]

    # Flops by unit, the unit drawing most first and its gated part ahead of the
    # rest. Other parts by their power.
    def order(kind, part):
        if kind == "Flops":
            unit, _, behind = part.partition(", ")
            return -units[unit], unit, behind != "behind a gate"
        return -sums[(kind, part)][4], part, False

    body = []
    for kind in ORDER:
        parts = sorted((part for group, part in sums if group == kind), key=lambda part: order(kind, part))
        if not parts:
            continue
        subtotal = [0, 0.0, 0.0, 0.0, 0.0]
        for part in parts:
            figures = sums[(kind, part)]
            subtotal = [a + b for a, b in zip(subtotal, figures)]
            body.append((kind, part, figures))
        if len(parts) > 1:
            body.append((kind, "all", subtotal))
    body.append(("All", "", [sum(figures[0] for figures in sums.values())]
                 + [sum(figures[position] for figures in sums.values()) for position in range(1, 5)]))

    cells = [header]
    for kind, part, figures in body:
        cells.append((kind, part, f"{figures[0]:,}", f"{figures[1]:.3f}", f"{figures[2]:.3f}", f"{figures[3]:.4f}",
                      f"{figures[4]:.3f}", f"{100.0 * figures[4] / total_mw:.1f}%"))

    output = [title, "=" * len(title), ""]
    output += [f"Written by scripts/power_groups.py from {sources}.", ""]
    output += ["Flops are split by whether their clock passes a clock gate. Clock buffers are the buffers, "
               "inverters and muxes that the clocks of flops, gates and SRAMs pass, and those after a gate "
               "count with the gate's unit. Hold buffers are the buffers and delay cells named ``holdN`` by "
               "hold repair. Every other cell is other logic, apart from tie, antenna, fill and tap cells.", ""]
    output += grid(cells) + [""]
    output += [f"The rows sum to {total_mw:.3f} mW, and the sign-off report gives {power_mw:.3f} mW."]
    split = [(report.get(f"{key}_power_mw"), label) for key, label in
             (("sequential", "sequential"), ("clock", "clock"), ("combinational", "combinational"), ("macro", "macros"))]
    if all(isinstance(value, (int, float)) for value, _ in split):
        output += ["The report splits it as " + ", ".join(f"{label} {value:.3f} mW" for value, label in split[:-1])
                   + f" and {split[-1][1]} {split[-1][0]:.3f} mW."]
    output += [""]
    if notes:
        output += [f"- {note}: {count:,}" for note, count in sorted(notes.items())] + [""]
    return output, total_mw


# TABLE BY UNIT

def place_of(name, cell):
    for pattern, label in KIND_ROWS:
        if pattern.search(cell):
            return "kind", ("Other", label)
    first, dot, _ = name.partition(".")
    if dot:
        return ("unit", first) if first in UNITS else ("unparsed", None)
    for pattern, kind, part in FLOW_NAMES:
        if pattern.fullmatch(name):
            return "kind", (kind, part or "``" + re.sub(r"\d+$", "N", name) + "``")
    if MADE_UP_NAME.fullmatch(name):
        return "made up", None
    if TOP_CELL_NAME.fullmatch(name):
        return "unit", TOP_LEVEL
    return "unparsed", None


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, root)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


# A made-up name takes the unit that most of its nets carry, and a net carries the
# unit of most of the cells on it. A tie gives no answer in this round, and the cell
# waits until more of its neighbours are placed. Hold and repair buffers and assigns
# join the nets on their two sides, to count as the one wire that synthesis wrote.
def attribute(netlist, places):
    nets = Nets()
    for index, (kind, label) in places.items():
        if kind == "kind" and label[0] in ("Hold buffers", "Repair buffers"):
            ends = netlist.instances[index].nets
            for net in ends[1:]:
                nets.join(ends[0], net)
    for net, driver in netlist.drivers.items():
        if driver[0] == "assign" and driver[1]:
            nets.join(net, driver[1])

    def joined(index):
        return {nets.find(net) for net in netlist.instances[index].nets}

    counts = defaultdict(Counter)
    for index, (kind, unit) in places.items():
        if kind == "unit":
            for net in joined(index):
                counts[net][unit] += 1

    def majority(counter):
        ranked = counter.most_common(2)
        if ranked and (len(ranked) == 1 or ranked[0][1] > ranked[1][1]):
            return ranked[0][0]
        return None

    pending = {index: joined(index) for index, (kind, _) in places.items() if kind == "made up"}
    attributed = {}
    rounds = 0
    while True:
        found = {}
        for index, around in pending.items():
            votes = Counter(majority(counts[net]) for net in around if net in counts)
            votes.pop(None, None)
            unit = majority(votes)
            if unit:
                found[index] = unit
        if not found:
            break
        rounds += 1
        for index, unit in found.items():
            for net in pending.pop(index):
                counts[net][unit] += 1
        attributed.update(found)
    return attributed, rounds


def unit_table(netlist, rows, problems):
    places = {}
    for index, instance in enumerate(netlist.instances):
        name = display_name(instance.name)
        if name in rows:
            places[index] = place_of(name, instance.cell)
    attributed, rounds = attribute(netlist, places)

    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0, 0.0])
    for index, (kind, label) in places.items():
        name = display_name(netlist.instances[index].name)
        power = rows[name][1:]
        if kind == "unit":
            key = ("unit", label)
        elif kind == "kind":
            key = label
        elif index in attributed:
            key = ("unit", attributed[index])
        elif kind == "made up":
            key = ("Unattributed", "")
        else:
            key = ("No unit or kind", "")
            problems.append(f"{name} ({netlist.instances[index].cell}) has a name that gives no unit or kind")
        figures = sums[key]
        figures[0] += 1
        for position, value in enumerate(power, start=1):
            figures[position] += value * 1000.0
        if index in attributed:
            figures[5] += 1
            figures[6] += power[-1] * 1000.0
    made_up = [index for index, (kind, _) in places.items() if kind == "made up"]
    made_up_mw = sum(rows[display_name(netlist.instances[index].name)][-1] for index in made_up) * 1000.0
    return sums, (len(made_up), made_up_mw, rounds)


def render_units(sums, report, attribution, title):
    power_mw = report["power_mw"]
    total_mw = sum(figures[4] for figures in sums.values())
    header = ("Unit or kind", "Part", "Cells", "Attributed", "Internal mW", "Switching mW", "Leakage mW",
              "Total mW", "Attributed mW", "Share")

    def add(figures, more):
        return [a + b for a, b in zip(figures, more)]

    zero = [0, 0.0, 0.0, 0.0, 0.0, 0, 0.0]
    body = []
    lanes = zero
    units = zero
    for unit in UNITS + [TOP_LEVEL]:
        figures = sums.get(("unit", unit), zero)
        body.append((f"``{unit}``" if unit != TOP_LEVEL else "Top level", "", figures))
        units = add(units, figures)
        if unit.startswith("g_lane["):
            lanes = add(lanes, figures)
            if unit == UNITS[LANES - 1]:
                body.append(("``g_lane[*]``", "all", lanes))
    body.append(("Units", "all", units))
    body.append(("Unattributed", "", sums.get(("Unattributed", ""), zero)))
    if ("No unit or kind", "") in sums:
        body.append(("No unit or kind", "", sums[("No unit or kind", "")]))
    for kind in FLOW_ORDER:
        parts = sorted((part for group, part in sums if group == kind), key=lambda part: -sums[(kind, part)][4])
        subtotal = zero
        for part in parts:
            body.append((kind, part, sums[(kind, part)]))
            subtotal = add(subtotal, sums[(kind, part)])
        if len(parts) > 1:
            body.append((kind, "all", subtotal))
    everything = zero
    for figures in sums.values():
        everything = add(everything, figures)
    body.append(("All", "", everything))

    cells = [header]
    for kind, part, figures in body:
        gains = kind.startswith("``") or kind in ("Top level", "Units", "All")
        cells.append((kind, part, f"{figures[0]:,}", f"{figures[5]:,}" if gains else "",
                      f"{figures[1]:.3f}", f"{figures[2]:.3f}", f"{figures[3]:.4f}", f"{figures[4]:.3f}",
                      f"{figures[6]:.3f}" if gains else "", f"{100.0 * figures[4] / total_mw:.1f}%"))

    made_up, made_up_mw, rounds = attribution
    left = sums.get(("Unattributed", ""), zero)
    output = [title, "=" * len(title), ""]
    output += ["A cell's unit is the first level of its name, with the SRAMs and clock gates (copies by region "
               "included) in their units. The top's own cells are those named after a signal of the top. "
               "Cells that the layout flow adds count by kind below the units: the clock tree (``clkbuf_*``), "
               "hold buffers, repair buffers and other cells (logic remapped by timing repair, tie, antenna, "
               "fill and tap cells).", ""]
    output += ["A synthesized cell whose made-up name carries no unit (``_N_``) is attributed to the unit "
               "that most of its nets carry, where a net carries the unit of most of the cells on it, and "
               "the rule is applied again until no cell changes. A hold or repair buffer joins the nets on "
               "its two sides into one for this, and a tie in either count leaves the cell for a later round. "
               "The Attributed columns give the cells and the power that each unit gained so.", ""]
    output += grid(cells) + [""]
    output += [f"The rows sum to {total_mw:.3f} mW, and the sign-off report gives {power_mw:.3f} mW."]
    output += [f"{made_up:,} synthesized {plural(made_up, 'cell')} ({made_up_mw:.3f} mW) carry no unit in "
               f"their names. {everything[5]:,} of them ({everything[6]:.3f} mW) were attributed over their "
               f"nets in {rounds} {plural(rounds, 'round')}, and {left[0]:,} ({left[4]:.3f} mW) stay unattributed.",
               ""]
    return output, total_mw, everything[5]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="output folder of a sign-off run")
    parser.add_argument("netlist", help="final netlist of the layout that the run signed off")
    parser.add_argument("--run", help="the run, as named in the title")
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    # A table from an earlier run must not stand in for this one.
    if arguments.output.exists():
        arguments.output.unlink()

    problems = Problems()
    figures, rows = read_power(arguments.signoff, problems)
    netlist, classes, notes = None, {}, {}
    try:
        netlist, classes, notes = classify(arguments.netlist, rows, problems)
    except OSError as error:
        problems.append(f"cannot read {arguments.netlist}: {error.strerror}")
    except NetlistError as error:
        problems.append(str(error))
    if figures is None or not classes or not rows:
        problems.stop_if_any()

    sums = table(classes, rows)
    run = arguments.run or arguments.signoff.name
    sources = (f"``{arguments.signoff / 'power' / 'instances.tsv'}``, ``{arguments.signoff / 'report.json'}`` "
               f"and ``{arguments.netlist}``")
    output, total_mw = render(sums, figures, notes, f"Power by group, {run}", sources)
    unit_sums, attribution = unit_table(netlist, rows, problems)
    unit_output, unit_total_mw, attributed = render_units(unit_sums, figures, attribution, f"Power by unit, {run}")
    output += unit_output
    print("\n".join(output))
    print(f"attributed over their nets: {attributed:,} of {attribution[0]:,} cells without a unit in their names")
    power_mw = figures["power_mw"]
    if abs(total_mw - power_mw) > TOLERANCE_MW:
        problems.append(f"the rows sum to {total_mw:.3f} mW, not the sign-off report's {power_mw:.3f} mW "
                        f"(more than {TOLERANCE_MW} mW apart)")
    if abs(unit_total_mw - power_mw) > TOLERANCE_MW:
        problems.append(f"the unit table sums to {unit_total_mw:.3f} mW, not the sign-off report's {power_mw:.3f} mW "
                        f"(more than {TOLERANCE_MW} mW apart)")
    problems.stop_if_any()

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(output))
    print(f"ok: {arguments.output}")


if __name__ == "__main__":
    main()
