#!/usr/bin/env python3
import argparse
import hashlib
import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_regions as check  # noqa: E402

SAMPLE = 50
OWN_NETS = 10
MOVED_UNIT = "g_lane[4]"
# The finalizer's region is sized from all of its cells, so the cases keep them all.
WHOLE_UNIT = "u_finalizer"
FILL_MASTER = "sg13g2_buf_16"
FILL_TARGET = 0.05           # over the ceiling, in the fault


def tap_nets(design, masters):
    """Every net from a tap port through unitless buffers and inverters."""
    found = set()
    for lane in range(check.LANES):
        for port in check.tap_ports(lane):
            queue = [design["port_nets"][port]]
            while queue:
                name = queue.pop()
                if name in found:
                    continue
                found.add(name)
                for instance, _ in design["nets"][name][0]:
                    if instance not in design["repeaters"]:
                        continue
                    master = masters[design["components"][instance][0]]
                    for terminal, other in design["instance_nets"][instance]:
                        if master["pins"][terminal]["direction"] == "OUTPUT":
                            queue.append(other)
    return found


def sample_cells(design, masters, regions):
    """Every n-th counted cell of each unit, taken among those inside its region, so that
    the unmoved case passes whatever the shares of the layout it comes from."""
    locator = check.Locator(regions)
    units = design["units"]
    groups = {**check.REGION_OF_UNIT, **{check.register_group(register): region
                                         for register, region in check.REGION_OF_REGISTERS.items()}}
    members = {unit: [] for unit in groups}
    for name in design["order"]:
        unit = check.group_of(name)
        master_name, x, y, _, _ = design["components"][name]
        master = masters[master_name]
        kind = master["class"].split()
        if unit not in members or kind != ["CORE"] or check.TIE_CELL.match(master_name) or x is None:
            continue
        centre = (x + master["size"][0] * units / 2, y + master["size"][1] * units / 2)
        if groups[unit] in locator.find(*centre):
            members[unit].append(name)
    chosen = set()
    for unit, names in members.items():
        step = max(1, len(names) // SAMPLE)
        chosen.update(names[::step][:SAMPLE])
    return chosen


def inside(design, masters, locator, names):
    """Whether the nets' cells of units with a region lie inside them. Macros and the
    finalizer's cells, which are kept whole, are not asked."""
    units = design["units"]
    for name in names:
        for instance, _ in design["nets"][name][0]:
            unit = check.unit_of(instance)
            if instance == "PIN" or unit not in check.REGION_OF_UNIT or unit == WHOLE_UNIT:
                continue
            region = check.REGION_OF_UNIT[unit]
            if check.register_of(instance) in check.REGION_OF_REGISTERS:
                region = check.REGION_OF_REGISTERS[check.register_of(instance)]
            master_name, x, y, _, _ = design["components"][instance]
            if masters[master_name]["class"].startswith("BLOCK"):
                continue
            size = masters[master_name]["size"]
            if x is None or region not in locator.find(x + size[0] * units / 2, y + size[1] * units / 2):
                return False
    return True


def own_nets(design, masters, locator):
    """The first signal nets of each back-end unit that lie wholly in it, inside its region."""
    chosen = {unit: [] for unit in check.BACK_END}
    for name, (connections, _) in design["nets"].items():
        owners = {check.unit_of(instance) if instance != "PIN" else "PIN" for instance, _ in connections}
        unit = next(iter(owners))
        if len(owners) != 1 or unit not in chosen or len(chosen[unit]) >= OWN_NETS:
            continue
        if not any(check.CLOCK_PIN.match(terminal) for _, terminal in connections) and \
                inside(design, masters, locator, [name]):
            chosen[unit].append(name)
    return {name for names in chosen.values() for name in names}


def fill_region(design, masters, regions, layout, components, moves, name, ceiling):
    """Buffers of no unit on the rows of a region, enough to fill it past the ceiling
    with the kept cells, as the flow's buffers would if the region grew more than
    placement allowed for."""
    units = design["units"]
    locator = check.Locator({name: regions[name]})
    free = check.covered_area(regions[name], design["blockages"])
    used = 0.0
    for component in components:
        master_name, x, y, _, _ = design["components"][component]
        master = masters[master_name]
        kind = master["class"].split()
        if kind[:1] == ["BLOCK"] or (len(kind) > 1 and kind[1] in check.SKIPPED_CLASSES) or check.TIE_CELL.match(master_name):
            continue
        if component in moves:
            x, y, _ = moves[component]
        size = master["size"]
        if locator.find(x + size[0] * units / 2, y + size[1] * units / 2):
            used += size[0] * size[1] * units * units
    width, height = (check.half_up(value * units) for value in masters[FILL_MASTER]["size"])
    count = math.ceil(((ceiling + FILL_TARGET) * free - used) / (width * height))
    places = [(x, y) for x0, y0, x1, y1 in sorted(regions[name], key=lambda box: (box[1], box[0]))
              for y in range(y0, y1 - height + 1, height) for x in range(x0, x1 - width + 1, width)]
    if count > len(places):
        raise SystemExit(f"make_def: region {name} has room for {len(places)} buffers, not {count}")
    step = len(places) / count
    lines = []
    for index in range(count):
        x, y = places[int(index * step)]
        orient = "N" if ((y - layout["core"][1]) // height) % 2 == 0 else "FS"
        lines.append(f"    - ceiling_fill_{index} {FILL_MASTER} + SOURCE TIMING + PLACED ( {x} {y} ) {orient} ;\n")
    return lines


def north_band(design, layout, regions, sites):
    """Rows above lane 4's line buffer stack and below the history strips over its column."""
    units = design["units"]
    x0, x1 = layout["edges"][2], layout["edges"][3]
    stack = [check.LINE_BUFFER.format(lane) for lane in (4, 5)]
    bottom = max(macro["halo"][3] for macro in layout["macros"] if macro["name"] in stack)
    top = min(box[1] for box in regions["history"] if box[0] < x1 and box[2] > x0)
    height = check.half_up(sites[design["rows"][0][0]][1] * units)
    band = sorted({row[2] for row in design["rows"] if row[2] >= bottom and row[2] + height <= top})
    return x0, x1, band, height


def copy_statements(path, keep, moves, added=()):
    """The DEF's text less its tracks, vias and supply nets, with only the kept statements
    of COMPONENTS, PINS and NETS, the moved components at their new places and the
    added components at the end of theirs."""
    out = []
    counts = {}
    section = skipped = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if skipped:
                if words[:2] == ["END", skipped]:
                    skipped = None
                continue
            if section is None:
                if words[:1] in (["TRACKS"], ["GCELLGRID"]):
                    continue
                if words[:1] in (["VIAS"], ["SPECIALNETS"], ["PROPERTYDEFINITIONS"], ["NONDEFAULTRULES"]):
                    skipped = words[0]
                    continue
                if words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                    section = words[0]
                    counts[section] = [len(out), 0]
                out.append(line)
                continue
            if words[:2] == ["END", section]:
                if section == "COMPONENTS":
                    out.extend(added)
                    counts[section][1] += len(added)
                out.append(line)
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            name = check.unescape(text.split()[1])
            if name not in keep[section]:
                continue
            if name in moves:
                words = text.split()
                place = next(index for index, word in enumerate(words) if word in ("PLACED", "FIXED"))
                x, y, orient = moves[name]
                words[place + 2:place + 6] = [str(x), str(y), ")", orient]
                text = "    " + " ".join(words) + "\n"
            out.append(text)
            counts[section][1] += 1
    for section, (index, count) in counts.items():
        out[index] = f"{section} {count} ;\n"
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", metavar="PLACED_DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--sample", default=os.path.join(HERE, "sample.def"))
    parser.add_argument("--fault", default=os.path.join(HERE, "fault.def"))
    args = parser.parse_args()

    masters, sites = check.read_lefs(args.lef)
    design = check.read_def(args.placed, masters)
    check.index_nets(design)
    settings = check.read_settings(args.settings)
    regions, layout, _ = check.find_regions(design, masters, sites, settings)

    # Kept statements. Nets beyond the tap nets are kept only where their cells lie
    # in their regions, since they would draw a unit's few sampled cells out.
    locator = check.Locator(regions)
    nets = tap_nets(design, masters)
    for lane in range(check.LANES):
        measured, _ = check.line_buffer_nets(design, masters, lane)
        nets.update(name for _, name in measured if inside(design, masters, locator, [name]))
    single, buffered, _ = check.back_end_nets(design, masters)
    if single is None or buffered is None:
        raise SystemExit("make_def: no net runs from the sum memory's pipeline to the finalizer")
    for kept in ([single[1]], buffered[3]):
        if not inside(design, masters, locator, kept):
            raise SystemExit(f"make_def: {kept[0]} from the sum memory's pipeline to the finalizer has cells outside their regions")
        nets.update(kept)
    nets |= own_nets(design, masters, locator)
    components = {macro["name"] for macro in layout["macros"]}
    components |= sample_cells(design, masters, regions)
    components |= {name for name in design["components"] if check.unit_of(name) == WHOLE_UNIT}
    for name in nets:
        components.update(instance for instance, _ in design["nets"][name][0] if instance != "PIN")
    ports = {port for lane in range(check.LANES) for port in check.tap_ports(lane)}
    ports |= {terminal for name in nets for instance, terminal in design["nets"][name][0] if instance == "PIN"}
    keep = {"COMPONENTS": components, "PINS": ports, "NETS": nets}

    # Lane 4 into the north band
    units = design["units"]
    x0, x1, band, height = north_band(design, layout, regions, sites)
    if len(band) < 6:
        raise SystemExit(f"make_def: the north band over lane 4's column holds {len(band)} rows")
    site_width = check.half_up(sites[design["rows"][0][0]][0] * units)
    core_x0 = layout["core"][0]
    moves = {}
    macros = {macro["name"] for macro in layout["macros"]}
    moved = sorted(name for name in components - macros if check.unit_of(name) == MOVED_UNIT)
    for index, name in enumerate(moved):
        master_name, x, _, _, _ = design["components"][name]
        width = check.half_up(masters[master_name]["size"][0] * units)
        x = min(max(x, x0), x1 - width)
        x = core_x0 + (x - core_x0 + site_width - 1) // site_width * site_width
        row = len(band) - 1 - index % 6
        y = band[row]
        orient = "N" if ((y - layout["core"][1]) // height) % 2 == 0 else "FS"
        moves[name] = (x, y, orient)

    # Finalizer's region past the ceiling
    added = fill_region(design, masters, regions, layout, components, moves, "finalizer", settings["region_ceiling"])

    digest = hashlib.sha256(open(args.placed, "rb").read()).hexdigest()
    source = os.path.relpath(os.path.abspath(args.placed), ROOT)
    if source.startswith(".."):
        source = args.placed
    cases = ((args.sample, {}, [], "unmoved"),
             (args.fault, moves, added, f"{len(moves)} cells of {MOVED_UNIT} in the north band and "
                                        f"{len(added)} buffers in the finalizer's region"))
    for path, shift, extra, what in cases:
        lines = copy_statements(args.placed, keep, shift, extra)
        with open(path, "w") as file:
            file.write(f"# Generated by tests/cases/regions_fault/make_def.py from {source}, sha256 {digest}, "
                       f"{what}, do not edit.\n")
            file.writelines(lines)
        print(f"{path}: {len(components) + len(extra)} components, {len(ports)} pins, {len(nets)} nets, "
              f"{os.path.getsize(path)} bytes")


if __name__ == "__main__":
    main()
