#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK"}
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def fail(message):
    print(f"damage_build: {message}")
    sys.exit(2)


def read(path):
    with open(path) as file:
        return file.read().split("\n")


def write(path, lines):
    with open(path, "w") as file:
        file.write("\n".join(lines))


def net_headers(lines):
    """Index of each net's first line in the NETS section, where its connections stand."""
    start = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
    if start is None:
        fail("no NETS section")
    headers = []
    for index in range(start + 1, len(lines)):
        line = lines[index]
        if line.startswith("END NETS"):
            break
        if line.lstrip().startswith("- "):
            headers.append(index)
    return headers


def move_connection(lines, headers, connection, target_line):
    """Take ( INST PIN ) off its net, on whichever line of the net it stands, and add
    it to the net on target_line."""
    text = f"( {connection[0]} {connection[1]} )"
    last = len(lines) if not headers else next(
        (index for index in range(headers[-1], len(lines)) if lines[index].startswith("END NETS")), len(lines))
    for index in range(headers[0] if headers else 0, last):
        if text in lines[index]:
            lines[index] = lines[index].replace(text + " ", "", 1) if text + " " in lines[index] \
                else lines[index].replace(text, "", 1)
            break
    else:
        fail(f"no net connects {connection[0]} {connection[1]}")
    header = lines[target_line]
    cut = header.find(" + ")
    lines[target_line] = header + " " + text.strip() if cut < 0 else header[:cut] + " " + text.strip() + header[cut:]


# FLOORPLAN

def floorplan(args):
    """Turn the first north-edge history bank upside down, so its pins face north."""
    lines = read(args.file)
    for index, line in enumerate(lines):
        if "u_history." in line and ".u_macro RM_" in line and " ) N + " in line:
            lines[index] = line.replace(" ) N + ", " ) FS + ", 1)
            write(args.file, lines)
            print(f"turned {line.split()[1]} to FS")
            return
    fail("no history bank placed N")


# ROUTE SUMMARY

def route(args):
    lines = read(args.file)
    for index, line in enumerate(lines):
        if line.startswith("router DRC markers"):
            lines[index] = "router DRC markers: 3"
            write(args.file, lines)
            print("router DRC markers set to 3")
            return
    fail("no line of router DRC markers")


# REGISTER FANOUT

def fanout(args):
    """Give the first front-end register's output net 17 more input pins from other nets."""
    lines = read(args.file)
    headers = net_headers(lines)
    register = re.compile(r"^g_lane\\\[\d+\\\]\.u_lane\.\S+\$_DFF")
    target = None
    for index in headers:
        for instance, pin in CONNECTION.findall(lines[index]):
            if pin == "Q" and register.match(instance):
                target = (index, instance)
                break
        if target:
            break
    if target is None:
        fail("no front-end register drives a net")
    moved = []
    for index in headers:
        if len(moved) == 17:
            break
        if index == target[0] or "u_macro" in lines[index]:
            continue
        connections = CONNECTION.findall(lines[index].split(" + ")[0])
        loads = [(instance, pin) for instance, pin in connections
                 if instance != "PIN" and pin not in OUTPUT_PINS and pin not in ("CLK", "GATE")]
        # only nets with loads to spare, so no net is left without a load
        if len(loads) >= 3:
            moved.append(loads[0])
    if len(moved) < 17:
        fail("too few loads to move")
    for connection in moved:
        move_connection(lines, headers, connection, target[0])
    write(args.file, lines)
    print(f"moved 17 input pins onto the output net of {target[1]}")


# SCAN CHAIN

def scan(args):
    """Feed the third flop of chain 0 from the first, so the second drops out of the chain."""
    flops = []
    with open(args.chains) as file:
        for line in file:
            if line.startswith("chain ") and flops:
                break
            if line.startswith("  "):
                flops.append(line.strip())
    if len(flops) < 3:
        fail(f"chain 0 in {args.chains} has fewer than three flops")
    lines = read(args.file)
    headers = net_headers(lines)
    feeding = f"( {flops[1]} SCD )"
    target = next((index for index in headers if feeding in lines[index]), None)
    if target is None:
        fail(f"no net feeds {flops[1]} SCD")
    move_connection(lines, headers, (flops[2], "SCD"), target)
    write(args.file, lines)
    print(f"{flops[2]} now shifts from the net into {flops[1]}")


# STAGE PARASITICS

def stage(args):
    """Load the data pin net of the first stage-2 register with 2 pF."""
    stage_register = re.compile(r"u_lane\.[a-z_0-9]*_2(\[[0-9]+\])*\$")
    lines = read(args.file)
    names = {}
    for line in lines:
        if line.startswith("*D_NET"):
            break
        found = re.match(r"^\*(\d+) (\S+)$", line)
        if found and stage_register.search(found.group(2).replace("\\", "")):
            names[found.group(1)] = found.group(2)
    net = None
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            net = index
        elif net is not None and line.startswith("*I *") and line.split()[2] == "I":
            node = line.split()[1]
            owner, pin = node[1:].split(":")
            if pin == "D" and owner in names:
                break
    else:
        fail("no stage-2 register data pin in the parasitics")
    for index in range(net, len(lines)):
        fields = lines[index].split()
        if len(fields) == 3 and fields[1] == node:
            lines[index] = f"{fields[0]} {node} 2.0"
            break
        if lines[index].startswith("*END"):
            fail(f"{node} has no ground capacitance")
    head = lines[net].split()
    lines[net] = f"{head[0]} {head[1]} {float(head[2]) + 2.0:g}"
    write(args.file, lines)
    print(f"2 pF on the data pin of {names[owner]}")


# TOPMETAL2

def topmetal2(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.file)
    top = layout.top_cell()
    strap = db.DBox(100.0, 100.0, 102.0, 300.0)
    top.shapes(layout.layer(134, 0)).insert(strap)
    layout.write(args.file)
    print(f"TopMetal2 strap at {strap} in {top.name}")


# BLOCK LEF

def lef(args):
    """Slide the alarm pin 2 um along its edge."""
    lines = read(args.file)
    size = next((line.split() for line in lines if line.strip().startswith("SIZE ")), None)
    if size is None:
        fail("no SIZE in the LEF")
    width, height = float(size[1]), float(size[3])
    inside = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", "alarm"]:
            inside = True
        elif inside and words[:2] == ["END", "alarm"]:
            break
        elif inside and words[:1] == ["RECT"]:
            box = [float(value) for value in words[1:5]]
            # On the south or north edge the pin slides in x, on the others in y.
            axis = 0 if box[1] <= 0 or box[3] >= height else 1
            limit = width if axis == 0 else height
            step = 2.0 if box[axis + 2] + 2.0 <= limit else -2.0
            box[axis] += step
            box[axis + 2] += step
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = f"{indent}RECT  {' '.join(f'{value:.3f}'.rstrip('0').rstrip('.') for value in box)} ;"
            write(args.file, lines)
            print(f"alarm moved by {step:+g} um in {'xy'[axis]}")
            return
    fail("no shape of pin alarm")


# LIBERTY MODEL

def group_end(text, start):
    """Index just past the group whose brace is the first at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def liberty(args):
    """Take 100 ps off both clock-to-output arcs of msg_out_valid."""
    with open(args.file) as file:
        text = file.read()
    start = text.find('pin("msg_out_valid")')
    if start < 0:
        fail("no pin msg_out_valid")
    end = group_end(text, start)

    def earlier(match):
        values = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group()) - 0.1:.5f}", match.group(2))
        return f"{match.group(1)}values({values})"

    pin, arcs = re.subn(r"((?:cell_rise|cell_fall)\([^)]*\)\s*\{\s*)values\(([^)]*)\)", earlier, text[start:end])
    if arcs == 0:
        fail("msg_out_valid has no clock-to-output arc")
    with open(args.file, "w") as file:
        file.write(text[:start] + pin + text[end:])
    print(f"{arcs} delay tables of msg_out_valid 100 ps short")


# CHAIN ORDER

def chains(args):
    """Swap the second and third flops of chain 1."""
    lines = read(args.file)
    start = next((index for index, line in enumerate(lines) if line.split()[:2] == ["chain", "1"]), None)
    if start is None or not all(lines[index].startswith("  ") for index in (start + 2, start + 3)):
        fail("chain 1 has fewer than three flops")
    first, second = start + 2, start + 3
    lines[first], lines[second] = lines[second], lines[first]
    write(args.file, lines)
    print(f"swapped {lines[second].strip()} and {lines[first].strip()} in chain 1")


# REGISTER COPIES

def register_copies(args):
    """Put the first register copy's D pin on the D net of another register's copy."""
    copy_suffix = re.compile(r"_copy\d+$")
    names = []
    with open(args.copies) as file:
        for line in file:
            fields = line.split()
            if fields and copy_suffix.search(fields[0]):
                names.append(fields[0].replace("\\", ""))
    lines = read(args.file)
    escaped = {f"\\{name}": name for name in names}
    data_lines = {}
    instance = None
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) > 1 and words[1] in escaped:
            instance = escaped[words[1]]
        if instance and ".D(" in line:
            data_lines[instance] = index
        if line.rstrip().endswith(");"):
            instance = None
    if not names or names[0] not in data_lines:
        fail(f"no D pin of the first copy in {args.copies}")

    data_pin = re.compile(r"\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    moved = names[0]
    old_net = data_pin.search(lines[data_lines[moved]]).group(1).strip()
    other = next((name for name in names[1:] if name in data_lines
                  and copy_suffix.sub("", name) != copy_suffix.sub("", moved)
                  and data_pin.search(lines[data_lines[name]]).group(1).strip() != old_net), None)
    if other is None:
        fail("no other copy with a D net of its own")
    new_net = data_pin.search(lines[data_lines[other]]).group(1)
    lines[data_lines[moved]] = data_pin.sub(lambda _: f".D({new_net})", lines[data_lines[moved]], count=1)
    write(args.file, lines)
    print(f"D of {moved} moved from {old_net} to {new_net.strip()}, the D net of {other}")


def gating(args):
    """Clock every register of the first lane straight from core_clk, past its gates."""
    lines = read(args.file)
    instance = None
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) > 1 and re.match(r"sg13g2_s?dfrbpq?_\d", words[0]):
            instance = words[1]
        if instance and instance.startswith("\\g_lane[0].") and ".CLK(" in line:
            lines[index] = re.sub(r"\.CLK\([^()]*\)", ".CLK(core_clk)", line, count=1)
            moved += 1
        if line.rstrip().endswith(");"):
            instance = None
    if not moved:
        fail("no register of the first lane")
    write(args.file, lines)
    print(f"{moved} registers of the first lane clocked from core_clk")


def regions(args):
    """Lift lane 4's cells 700 um, out of its column's lane region into the north band."""
    lines = read(args.file)
    placed = re.compile(r"^(\s+- g_lane\\\[4\\\]\.\S+ \S+ .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$")
    moved = 0
    in_components = False
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = placed.match(line)
            if match and "u_macro" not in line:
                lines[index] = f"{match.group(1)}{match.group(2)} {int(match.group(3)) + 700000}{match.group(4)}"
                moved += 1
    if not moved:
        fail("no placed cell of lane 4")
    write(args.file, lines)
    print(f"{moved} cells of lane 4 lifted 700 um")


def main():
    parser = argparse.ArgumentParser()
    faults = parser.add_subparsers(dest="fault", required=True)
    for name, action in (("floorplan", floorplan), ("route", route), ("fanout", fanout),
                         ("stage", stage), ("topmetal2", topmetal2), ("lef", lef), ("liberty", liberty),
                         ("chains", chains), ("gating", gating), ("regions", regions)):
        command = faults.add_parser(name)
        command.add_argument("file")
        command.set_defaults(action=action)
    command = faults.add_parser("scan")
    command.add_argument("file")
    command.add_argument("chains")
    command.set_defaults(action=scan)
    command = faults.add_parser("copies")
    command.add_argument("file")
    command.add_argument("copies")
    command.set_defaults(action=register_copies)
    args = parser.parse_args()
    args.action(args)


if __name__ == "__main__":
    main()
