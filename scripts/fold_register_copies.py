#!/usr/bin/env python3
"""Fold the layout's register copies and clock gate copies back into their originals in a flat netlist, after checking that each pair matches."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s{}]*)\s*\)")
COPY_SUFFIX = re.compile(r"_copy\d+$")
GATE_COPY_SUFFIX = re.compile(r"_region\d+$")
GATE_CELL = "sg13g2_slgcp_1"


def read_liberty(paths):
    """Pin directions of every cell, and the cells that pass, invert or tie a value."""
    directions, buffers, inverters, ties = {}, set(), set(), {}
    for path in paths:
        text = open(path).read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            cell = block.split(")", 1)[0].strip().strip('"')
            pins = {}
            for name, body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", block, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", body)
                pins[name] = (direction.group(1) if direction else "", function.group(1).replace(" ", "") if function else None)
            directions[cell] = {name: value[0] for name, value in pins.items()}
            inputs = [name for name, value in pins.items() if value[0] == "input"]
            outputs = [(name, value[1]) for name, value in pins.items() if value[0] == "output"]
            if len(outputs) != 1:
                continue
            function = outputs[0][1]
            if not inputs and function in ("0", "1"):
                ties[cell] = int(function)
            elif len(inputs) == 1 and function in (inputs[0], f"({inputs[0]})"):
                buffers.add(cell)
            elif len(inputs) == 1 and function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"!({inputs[0]})"):
                inverters.add(cell)
    return directions, buffers, inverters, ties


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).strip()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[name.lstrip("\\")] = (cell, pins, match.start(), match.end())
    return text, instances


def read_copies(path):
    copies = []
    for line in open(path):
        fields = line.split()
        if fields and COPY_SUFFIX.search(fields[0]):
            copies.append(fields[0].replace("\\", ""))
    return list(dict.fromkeys(copies))


def family(cell):
    return re.sub(r"_\d+$", "", cell)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copies", help="copy report of the stitch stage")
    parser.add_argument("output")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scan-data-pin", default="SCD")
    args = parser.parse_args()

    directions, buffers, inverters, ties = read_liberty(args.liberty)
    text, instances = read_netlist(args.netlist)
    register_copies = read_copies(args.copies)
    # Placement copies a clock gate into each region of its group, named after it.
    gate_copies = sorted(name for name, (cell, _, _, _) in instances.items()
                         if GATE_COPY_SUFFIX.search(name) and cell == GATE_CELL)
    copies = register_copies + gate_copies

    # NET DRIVERS

    drivers = {}
    for name, (cell, pins, _, _) in instances.items():
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin) == "output" and net:
                drivers[net] = (name, cell)

    # A net's source behind buffers and inverters, with the number of inversions
    # modulo 2. A tie cell ends the walk as a constant.
    def source(net):
        inverted = 0
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            name, cell = drivers[net]
            if cell in ties:
                return ("constant", ties[cell] ^ inverted)
            if cell not in buffers and cell not in inverters:
                break
            inverted ^= cell in inverters
            pins = instances[name][1]
            net = next(pins[pin] for pin in pins if directions[cell].get(pin) == "input")
        return (net, inverted)

    # PAIR CHECK

    failures = []
    listed = set(register_copies)
    for name, (cell, _, _, _) in instances.items():
        if COPY_SUFFIX.search(name) and name not in listed and any(
                value == "output" for value in directions.get(cell, {}).values()):
            failures.append(f"{name}: named as a copy but missing from {args.copies}")

    folds = []
    for copy in copies:
        original = GATE_COPY_SUFFIX.sub("", COPY_SUFFIX.sub("", copy))
        if copy not in instances:
            failures.append(f"{copy}: not in the netlist")
            continue
        if original not in instances:
            failures.append(f"{copy}: its original {original} is not in the netlist")
            continue
        copy_cell, copy_pins, _, _ = instances[copy]
        original_cell, original_pins, _, _ = instances[original]
        if family(copy_cell) != family(original_cell):
            failures.append(f"{copy}: cell {copy_cell}, its original is {original_cell}")
            continue
        pin_directions = directions.get(copy_cell)
        if not pin_directions:
            failures.append(f"{copy}: cell {copy_cell} is in no library")
            continue
        # The scan data pins differ by chain order. They are left out because the
        # proof holds scan enable low, and scan enable has to match like the rest.
        for pin, direction in sorted(pin_directions.items()):
            if direction != "input" or pin == args.scan_data_pin:
                continue
            copy_net, original_net = copy_pins.get(pin, ""), original_pins.get(pin, "")
            if not copy_net or source(copy_net) != source(original_net):
                failures.append(f"{copy}: pin {pin} is on {copy_net or 'nothing'}, "
                                f"the original's on {original_net or 'nothing'}, and they do not share a source")
        for pin, direction in sorted(pin_directions.items()):
            copy_net = copy_pins.get(pin, "")
            if direction != "output" or not copy_net:
                continue
            if not original_pins.get(pin):
                failures.append(f"{copy}: pin {pin} drives {copy_net}, the original's pin {pin} drives nothing")
            else:
                folds.append((copy, copy_net, original_pins[pin]))

    if failures:
        for line in failures:
            print(f"FAIL: {line}")
        print(f"FAIL: {len(failures)} faults in {len(register_copies)} register copies and {len(gate_copies)} "
              "clock gate copies, no netlist written")
        return 1

    # FOLDED NETLIST

    # The copy goes, and its output nets are driven from the original's, so that
    # every reader and the scan chain keep their connections.
    removed = sorted(instances[copy][2:] for copy in copies)
    parts, position = [], 0
    for start, end in removed:
        parts.append(text[position:start])
        position = end
    parts.append(text[position:])
    folded = "".join(parts)
    assigns = "".join(f" assign {copy_net} = {original_net} ;\n" for _, copy_net, original_net in folds)
    end = folded.rindex("endmodule")
    with open(args.output, "w") as out:
        out.write(folded[:end] + assigns + folded[end:])
    originals = len({COPY_SUFFIX.sub("", copy) for copy in register_copies})
    gates = len({GATE_COPY_SUFFIX.sub("", copy) for copy in gate_copies})
    print(f"ok: {len(register_copies)} register copies of {originals} registers and {len(gate_copies)} clock gate "
          f"copies of {gates} gates folded, each on the same cell and sources")
    return 0


if __name__ == "__main__":
    sys.exit(main())
