#!/usr/bin/env python3
"""Functional ECO patch: the fan-in cones that changed between two synthesized netlists.

usage: eco_cones.py --old OLD.v --new NEW.v --liberty LIB... --layout LAYOUT.v --out PATCH.tcl --report REPORT.txt
"""
import argparse
import hashlib
import re
import sys

sys.setrecursionlimit(100000)


# LIBERTY

def read_liberty(paths):
    """Pin directions of each cell, and the cells that hold state."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                found = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', stripped)
                if found and depth == 1:
                    cell = found.group(1)
                    cells[cell] = {"outputs": set(), "inputs": set(), "state": False}
                    cell_depth = depth
                found = re.match(r'(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', stripped)
                if found and cell is not None:
                    pin = found.group(1)
                found = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                if found and cell is not None and pin is not None:
                    cells[cell].setdefault("functions", {})[pin] = found.group(1)
                found = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                if found and cell is not None and pin is not None:
                    (cells[cell]["outputs"] if found.group(1) == "output" else cells[cell]["inputs"]).add(pin)
                if cell is not None and re.match(r'(ff|latch|ff_bank|latch_bank|statetable)\s*\(', stripped):
                    cells[cell]["state"] = True
                if cell is not None and re.match(r'clock_gating_integrated_cell\s*:', stripped):
                    cells[cell]["state"] = True
                if cell is not None and re.match(r'memory\s*\(', stripped):
                    cells[cell]["state"] = True
                depth += line.count("{") - line.count("}")
                if cell is not None and depth <= cell_depth:
                    cell = None
                    pin = None
    return cells


# NETLIST

class Netlist:
    def __init__(self, path, cells, port_assigns=False):
        self.cells = cells
        self.port_assigns = port_assigns
        self.instances = {}     # name -> (master, {pin: net})
        self.drivers = {}       # net -> (instance, pin) or ("port", name) or ("const", value)
        self.inputs = set()
        self.outputs = set()
        self.read(path)

    def read(self, path):
        text = open(path).read()
        body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*)\bendmodule", text, re.S)
        if not body:
            raise SystemExit(f"eco_cones: no module in {path}")
        text = body.group(1)
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        if not self.port_assigns and re.search(r"^\s*assign\b", text, re.M):
            raise SystemExit(f"eco_cones: {path} has assign statements, which this script does not read")
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, connections in pattern.findall(text):
            if master in ("input", "output", "wire", "module"):
                continue
            if master not in self.cells:
                raise SystemExit(f"eco_cones: {path}: no Liberty for {master} ({name})")
            name = name.lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", connections):
                if net.startswith("{"):
                    bits = [self.net_name(bit) for bit in re.findall(r"\\\S+\s|[^\s,{}]+", net)]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = self.net_name(net)
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if pin.split("[")[0] in self.cells[master]["outputs"]:
                    if net in self.drivers:
                        raise SystemExit(f"eco_cones: {path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
        for port in self.inputs:
            self.drivers.setdefault(port, ("port", port))

    @staticmethod
    def net_name(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].strip()
        if text in ("1'b0", "1'b1"):
            return text
        return text

    def is_state(self, instance):
        return self.cells[self.instances[instance][0]]["state"]


def is_buffer(master):
    return re.match(r"sg13g2_buf_\d+$", master) is not None


def is_tie(master):
    return master in ("sg13g2_tiehi", "sg13g2_tielo")


WIDTH = 2048
MASK = (1 << WIDTH) - 1


def random_word(key):
    """The same random vector for the same leaf in both netlists: half of it fair,
    a quarter mostly 0 and a quarter mostly 1, so that rare conditions show."""
    def fair(salt, bits):
        word = 0
        for index in range(bits // 256):
            word = (word << 256) | int(hashlib.sha256(f"{salt}:{index}:{key}".encode()).hexdigest(), 16)
        return word
    quarter = WIDTH // 4
    low = fair("a", quarter) & fair("b", quarter) & fair("c", quarter) & fair("d", quarter)
    high = fair("e", quarter) | fair("f", quarter) | fair("g", quarter) | fair("h", quarter)
    return (fair("fair", WIDTH // 2) << (WIDTH // 2)) | (low << quarter) | high


CHECK_WIDTH = 4096
CHECK_MASK = (1 << CHECK_WIDTH) - 1
CHECK_DENSITIES = (1, 2, 4, 8, 16, 24, 28, 31)


class CheckWords(dict):
    """Leaf values for a second look at a net too wide to enumerate, drawn apart
    from random_word. Reuse is matched on random_word, so agreement there proves
    nothing on its own. Each leaf is one at a density of k/32 in each of eight
    blocks, so that a condition on several rare leaves shows."""

    def __missing__(self, key):
        block = CHECK_WIDTH // len(CHECK_DENSITIES)
        word = 0
        for index, density in enumerate(CHECK_DENSITIES):
            # each binary digit of the density, lowest first, halves and shifts it
            bits = 0
            for digit in range(5):
                fair = int.from_bytes(hashlib.shake_256(f"check:{index}:{digit}:{key}".encode()).digest(block // 8), "big")
                bits = (fair | bits) if density >> digit & 1 else (fair & bits)
            word = (word << block) | bits
        self[key] = word
        return word


CHECK_WORDS = CheckWords()


def exhaustive_patterns(count):
    """Leaf i of count takes bit i of the pattern index, over all 2**count patterns."""
    size = 1 << count
    patterns = []
    for index in range(count):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        period = 2 * block
        word = 0
        repeat = size // period
        if period >= 8:
            chunk = unit.to_bytes(period // 8, "little")
            word = int.from_bytes(chunk * repeat, "little")
        else:
            for position in range(repeat):
                word |= unit << (position * period)
        patterns.append(word)
    return patterns, (1 << size) - 1


def compile_function(text, inputs):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    for name in sorted(inputs, key=len, reverse=True):
        expression = re.sub(rf"\b{name}\b", f"v['{name}']", expression)
    # a tie cell's "1" must set every bit of the word, not only the lowest
    if expression.strip() == "1":
        expression = "-1"
    return compile(expression.strip(), text, "eval")


class Signatures:
    """Each net's values over the same random leaf values in both netlists."""

    def __init__(self, netlist, fold_copies=False):
        self.netlist = netlist
        self.memo = {}
        self.code = {}
        self.fold_copies = fold_copies
        self.check_memo = {}

    def leaf(self, net):
        driver = self.netlist.drivers.get(net)
        if net in ("1'b0", "1'b1"):
            return ("const", net[-1])
        if driver is None:
            raise SystemExit(f"eco_cones: net {net} has no driver")
        if driver[0] == "port":
            return ("port", driver[1])
        instance, pin = driver
        master = self.netlist.instances[instance][0]
        if self.netlist.is_state(instance):
            # a register copy of the layout holds its original's value
            if self.fold_copies:
                instance = re.sub(r"_copy\d+$", "", instance)
            return ("state", instance, pin)
        return None

    def net(self, net):
        if net in self.memo:
            value = self.memo[net]
            if value is None:
                raise SystemExit(f"eco_cones: combinational loop through {net}")
            return value
        self.memo[net] = None
        leaf = self.leaf(net)
        if leaf is not None:
            if leaf[0] == "const":
                value = MASK if leaf[1] == "1" else 0
            else:
                value = random_word(":".join(leaf))
        else:
            instance, pin = self.netlist.drivers[net]
            master, pins = self.netlist.instances[instance]
            function = self.netlist.cells[master].get("functions", {}).get(pin)
            if function is None:
                raise SystemExit(f"eco_cones: {master}/{pin} has no function")
            key = (master, pin)
            if key not in self.code:
                self.code[key] = compile_function(function, self.netlist.cells[master]["inputs"])
            values = {name: self.net(pins[name]) for name in self.netlist.cells[master]["inputs"] if name in pins}
            value = eval(self.code[key], {}, {"v": values}) & MASK
        self.memo[net] = value
        return value

    def support(self, net, limit, found=None, seen=None):
        """The leaves under a net, or None past limit."""
        found = set() if found is None else found
        seen = set() if seen is None else seen
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] != "const":
                    found.add(":".join(leaf))
                    if len(found) > limit:
                        return None
                continue
            instance, pin = self.netlist.drivers[current]
            master, pins = self.netlist.instances[instance]
            stack.extend(pins[name] for name in self.netlist.cells[master]["inputs"] if name in pins)
        return found

    def exact(self, net, values, mask, memo):
        if net in memo:
            return memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            value = (mask if leaf[1] == "1" else 0) if leaf[0] == "const" else values[":".join(leaf)]
        else:
            instance, pin = self.netlist.drivers[net]
            master, pins = self.netlist.instances[instance]
            key = (master, pin)
            if key not in self.code:
                self.code[key] = compile_function(self.netlist.cells[master]["functions"][pin], self.netlist.cells[master]["inputs"])
            inputs = {name: self.exact(pins[name], values, mask, memo) for name in self.netlist.cells[master]["inputs"] if name in pins}
            value = eval(self.code[key], {}, {"v": inputs}) & mask
        memo[net] = value
        return value


EXACT_LIMIT = 16
WIDE_LIMIT = 4096
# A wide net of up to this many leaves is copied, not reused. The proof could not
# relate the late flag's cones (63 leaves) built on the layout's restructured nets
# to the synthesized ones, and gave no verdict.
REUSE_MIN_LEAVES = 64
FANOUT_LIMIT = 64


def same_function(first, first_net, second, second_net):
    """True when both nets are equal for every value of their leaves. A net too
    wide to enumerate is taken as equal when its leaves are the same and its
    values agree on every random word (the caller matched those), and the
    proof of the whole netlist decides. Without that, a block's mask select
    (255 mask bits under one job register) was copied whole, 2,157 gates. The
    wide net must also agree on the check words: one under a queue tail's late
    flag (62 leaves) agreed on every random word and differed with three entries
    queued."""
    leaves = first.support(first_net, EXACT_LIMIT)
    other = second.support(second_net, EXACT_LIMIT)
    if leaves is None or other is None:
        wide = first.support(first_net, WIDE_LIMIT)
        if wide is None or len(wide) <= REUSE_MIN_LEAVES or wide != second.support(second_net, WIDE_LIMIT):
            return False
        return agree_on_check_words(first, first_net, second, second_net)
    leaves |= other
    names = sorted(leaves)
    patterns, mask = exhaustive_patterns(len(names))
    values = dict(zip(names, patterns))
    return first.exact(first_net, values, mask, {}) == second.exact(second_net, values, mask, {})


def agree_on_check_words(first, first_net, second, second_net):
    return (first.exact(first_net, CHECK_WORDS, CHECK_MASK, first.check_memo)
            == second.exact(second_net, CHECK_WORDS, CHECK_MASK, second.check_memo))


def endpoint_changed(new, new_net, old, old_net):
    """Random words alone missed the dropped gate's enable of one channel, which
    differs only with all eight bits of a count set."""
    if new.net(new_net) != old.net(old_net):
        return True
    leaves = new.support(new_net, EXACT_LIMIT)
    other = old.support(old_net, EXACT_LIMIT)
    if leaves is not None and other is not None:
        names = sorted(leaves | other)
        patterns, mask = exhaustive_patterns(len(names))
        values = dict(zip(names, patterns))
        return new.exact(new_net, values, mask, {}) != old.exact(old_net, values, mask, {})
    return not agree_on_check_words(new, new_net, old, old_net)


def endpoints(netlist):
    """(instance, pin) of every state-holding cell's input, and ('port', name) of outputs."""
    points = []
    for name, (master, pins) in netlist.instances.items():
        if netlist.is_state(name):
            for pin, net in pins.items():
                if pin.split("[")[0] in netlist.cells[master]["inputs"]:
                    points.append((name, pin, net))
    for port in netlist.outputs:
        points.append(("port", port, port))
    return points


def eco_name(name):
    """A new cell or net keeps its unit's path, so that regions and power tables find
    its unit: u_matcher._12_ becomes u_matcher.eco2_12_."""
    head, dot, leaf = name.rpartition(".")
    if "[" in leaf and "]" not in leaf:
        head, leaf = name, ""
    return f"{head}{dot}eco2_{leaf.lstrip('_')}" if dot else f"eco2_{name.lstrip('_')}"


def is_gate(master):
    return master.startswith("sg13g2_slgcp")


def register_stem(name):
    return re.sub(r"\$_\w+_$", "", name)


def match_register_names(old, new):
    """A register whose inferred cell changed keeps its RTL name but not its
    suffix (camera_started$_DFF_PP0_ became camera_started$_DFFE_PP0P_). The new
    netlist's register takes the released name, which the layout holds."""
    old_stems = {}
    for name in old.instances:
        if old.is_state(name):
            old_stems.setdefault(register_stem(name), []).append(name)
    renamed = {}
    for name in list(new.instances):
        if name in old.instances or not new.is_state(name):
            continue
        released = [other for other in old_stems.get(register_stem(name), []) if other not in new.instances]
        if len(released) == 1:
            renamed[name] = released[0]
    for name, released in renamed.items():
        new.instances[released] = new.instances.pop(name)
        for net, driver in new.drivers.items():
            if driver[0] == name:
                new.drivers[net] = (released, driver[1])
    return renamed


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--layout", required=True, help="the layout's netlist, for the names it still has")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    renamed = match_register_names(old, new)
    # The layout's netlist drives its scan outputs by assign statements, which
    # play no part here.
    layout = Netlist(args.layout, cells, port_assigns=True)
    layout_instances = set(layout.instances)
    # loads of each layout net, antenna diodes aside, for Liberty's fanout limit
    layout_loads = {}
    for name, (master, pins) in layout.instances.items():
        if master == "sg13g2_antennanp":
            continue
        for pin, net in pins.items():
            if pin.split("[")[0] in cells[master]["inputs"]:
                layout_loads[net] = layout_loads.get(net, 0) + 1
    old_hash = Signatures(old)
    new_hash = Signatures(new)

    # Nets of the released layout by hash, each with its driver. The layout's
    # repairs restructured some of the synthesized logic, so a net is taken from
    # the layout itself and proved there, not from the synthesized netlist. Nets
    # that random values leave nearly constant are never reused: a rare
    # condition and a constant look alike there.
    layout_hash = Signatures(layout, fold_copies=True)
    reusable = {}
    for net, driver in layout.drivers.items():
        if driver[0] in ("port", "const"):
            continue
        instance, pin = driver
        master = layout.instances[instance][0]
        if is_tie(master) or layout.is_state(instance):
            continue
        # a new load on a port's own net would reroute it and change the
        # abstract's antenna figures
        if net in layout.outputs or net in layout.inputs:
            continue
        value = layout_hash.net(net)
        if min(bin(value).count("1"), WIDTH - bin(value).count("1")) < WIDTH // 64:
            continue
        reusable.setdefault(value, []).append((instance, pin, net))

    # CHANGED ENDPOINTS

    old_points = {(i, p): n for i, p, n in endpoints(old)}
    changed = []
    new_registers = []
    for instance, pin, net in sorted(endpoints(new)):
        if instance != "port" and instance not in old.instances:
            if instance not in [r for r in new_registers]:
                new_registers.append(instance)
            continue
        if (instance, pin) not in old_points:
            raise SystemExit(f"eco_cones: {instance}/{pin} is new on a released cell")
        old_net = old_points[(instance, pin)]
        if endpoint_changed(new_hash, net, old_hash, old_net):
            changed.append((instance, pin, net))
    # Every endpoint that a new register reaches through logic has changed, since
    # random values can miss a difference that needs a long carry to show.
    changed_pins = {(instance, pin) for instance, pin, net in changed}
    loads = {}
    for name, (master, pins) in new.instances.items():
        for pin, net in pins.items():
            if pin.split("[")[0] in cells[master]["inputs"]:
                loads.setdefault(net, []).append((name, pin))
    front = [new.instances[name][1]["Q"] for name in new_registers if "Q" in new.instances[name][1]]
    seen = set(front)
    while front:
        following = []
        for net in front:
            for name, pin in loads.get(net, []):
                if new.is_state(name):
                    if (name, pin) not in changed_pins and name not in new_registers:
                        changed.append((name, pin, new.instances[name][1][pin]))
                        changed_pins.add((name, pin))
                    continue
                master, pins = new.instances[name]
                for out_pin in cells[master]["outputs"]:
                    out = pins.get(out_pin)
                    if out is not None and out not in seen:
                        seen.add(out)
                        following.append(out)
        front = following
    for port in new.outputs:
        if port in seen and ("port", port) not in changed_pins:
            changed.append(("port", port, port))
    changed.sort()
    removed_registers = [name for name in old.instances if old.is_state(name) and name not in new.instances]
    if removed_registers:
        raise SystemExit("eco_cones: registers removed, which this patch does not handle: " + ", ".join(removed_registers[:10]))
    new_gates = [name for name in new_registers if is_gate(new.instances[name][0])]
    new_registers = [name for name in new_registers if name not in new_gates]
    for name in new_registers:
        master, pins = new.instances[name]
        if not re.match(r"sg13g2_df", master):
            raise SystemExit(f"eco_cones: new state cell {name} ({master}) is neither a flop nor a clock gate")
        if pins.get("Q_N") is not None:
            raise SystemExit(f"eco_cones: new flop {name} drives its Q_N, which the patch does not connect")

    # CONE COPY

    copied = {}          # new-netlist instance -> master
    net_refs = {}        # new-netlist net -> reference in the layout

    # A released net is reused only where both cones are proved equal over all
    # values of their leaves.
    proved = {}

    # A released net with no room left under the fanout limit in the layout is not
    # reused: the gate is copied instead.
    added_loads = {}

    def reuse(net, value):
        if net not in proved:
            proved[net] = None
            for instance, pin, layout_net in reusable[value]:
                if layout_loads.get(layout_net, 0) + added_loads.get(layout_net, 0) + loads_of(net) > FANOUT_LIMIT:
                    continue
                if same_function(new_hash, net, layout_hash, layout_net):
                    proved[net] = (instance, pin)
                    added_loads[layout_net] = added_loads.get(layout_net, 0) + loads_of(net)
                    break
        return proved[net]

    def loads_of(net):
        return new_loads.get(net, 1)

    new_loads = {}
    for name, (master, pins) in new.instances.items():
        for pin, net in pins.items():
            if pin.split("[")[0] in cells[master]["inputs"]:
                new_loads[net] = new_loads.get(net, 0) + 1

    def reference(net):
        if net in net_refs:
            return net_refs[net]
        value = new_hash.net(net)
        driver = new.drivers.get(net)
        leaf = new_hash.leaf(net)
        if leaf is not None and leaf[0] == "const":
            ref = "const " + leaf[1]
        elif leaf is not None and leaf[0] == "port":
            ref = "port " + tcl_quote(leaf[1])
        elif leaf is not None:
            ref = "pin " + tcl_quote(odb_name(leaf[1])) + " " + leaf[2]
        elif driver is not None and is_tie(new.instances[driver[0]][0]):
            ref = "const " + ("1" if new.instances[driver[0]][0] == "sg13g2_tiehi" else "0")
        elif value in reusable and reuse(net, value):
            instance, pin = reuse(net, value)
            ref = "pin " + tcl_quote(odb_name(instance)) + " " + pin
        else:
            instance, pin = driver
            master, pins = new.instances[instance]
            while is_buffer(master):
                return reference(pins["A"])
            copied[instance] = master
            ref = "net " + tcl_quote(odb_name(eco_name(net)))
            net_refs[net] = ref
            for input_pin in pins:
                if input_pin in cells[master]["inputs"]:
                    reference(pins[input_pin])
        net_refs[net] = ref
        return ref

    for instance, pin, net in changed:
        reference(net)
    for name in new_registers:
        reference(new.instances[name][1]["D"])
    for name in new_gates:
        reference(new.instances[name][1]["GATE"])

    # A new flop takes its clock from a released flop on the same clock net, or
    # from the new gate that drives it, and its reset from a released flop on the
    # same reset net, the nearest by name. A new gate takes its clock and scan
    # enable from a released gate on the same clock net.
    def shared_path(first, second):
        count = 0
        for a, b in zip(first.split("."), second.split(".")):
            if a != b:
                break
            count += 1
        return count

    def released_like(name, pins, wanted, kind):
        """The released cell on the same nets whose path shares the most with the name's."""
        best = None
        best_shared = -1
        for other, (other_master, other_pins) in new.instances.items():
            if other == name or other not in old.instances or not re.match(kind, other_master):
                continue
            if all(other_pins.get(pin) == pins.get(pin) for pin in wanted):
                shared = shared_path(re.sub(r"\[\d+\]", "", other), re.sub(r"\[\d+\]", "", name))
                if shared > best_shared:
                    best = other
                    best_shared = shared
        return best

    gate_outputs = {new.instances[name][1]["GCLK"]: name for name in new_gates}
    clocks = {}
    resets = {}
    for name in new_registers:
        master, pins = new.instances[name]
        if pins["CLK"] in gate_outputs:
            clocks[name] = f"gate {{{odb_name(gate_outputs[pins['CLK']])}}}"
        else:
            sibling = released_like(name, pins, ("CLK",), r"sg13g2_df")
            if sibling is None:
                raise SystemExit(f"eco_cones: no released flop shares the clock of {name}")
            clocks[name] = f"flop {{{odb_name(sibling)}}}"
        resets[name] = released_like(name, pins, ("RESET_B",) if "RESET_B" in pins else (), r"sg13g2_df")
        if resets[name] is None:
            raise SystemExit(f"eco_cones: no released flop shares the reset of {name}")
    gate_siblings = {}
    for name in new_gates:
        gate_siblings[name] = released_like(name, new.instances[name][1], ("CLK",), r"sg13g2_slgcp")
        if gate_siblings[name] is None:
            raise SystemExit(f"eco_cones: no released clock gate shares the clock of {name}")

    # PATCH

    lines = [
        "# Generated by scripts/eco_cones.py; do not edit.",
        f"# released netlist {args.old}, new netlist {args.new}",
    ]
    lines.append("set eco_new_gates {")
    for name in new_gates:
        master, pins = new.instances[name]
        lines.append(f"    {{{odb_name(name)}}} {master} {{{odb_name(gate_siblings[name])}}} {{{reference(pins['GATE'])}}}")
    lines.append("}")
    lines.append("set eco_new_flops {")
    for name in new_registers:
        master, pins = new.instances[name]
        lines.append(f"    {{{odb_name(name)}}} {master} {{{odb_name(resets[name])}}} {{{clocks[name]}}} {{{reference(pins['D'])}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for instance in sorted(copied):
        master, pins = new.instances[instance]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in cells[master]["outputs"]:
                connections.append(f"{pin} {{net {{{odb_name(eco_name(net))}}}}}")
            else:
                connections.append(f"{pin} {{{reference(net)}}}")
        lines.append(f"    {{{odb_name(eco_name(instance))}}} {master} {{{' '.join(connections)}}}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    for instance, pin, net in changed:
        target = tcl_quote(odb_name(instance)) if instance != "port" else "port"
        lines.append(f"    {target} {pin} {{{reference(net)}}}")
    lines.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(args.report, "w") as handle:
        handle.write(f"registers matched by name without their cell suffix: {len(renamed)}\n")
        for name, released in sorted(renamed.items()):
            handle.write(f"  {name} as {released}\n")
        handle.write(f"changed endpoints: {len(changed)}\n")
        for instance, pin, net in changed:
            handle.write(f"  {instance}/{pin}\n")
        handle.write(f"new clock gates: {len(new_gates)}\n")
        for name in new_gates:
            handle.write(f"  {name}, clock as {gate_siblings[name]}\n")
        handle.write(f"new flops: {len(new_registers)}\n")
        for name in new_registers:
            handle.write(f"  {name} ({new.instances[name][0]}), clock from {clocks[name]}, reset as {resets[name]}\n")
        handle.write(f"copied gates: {len(copied)}\n")
        masters = {}
        for master in copied.values():
            masters[master] = masters.get(master, 0) + 1
        for master, count in sorted(masters.items()):
            handle.write(f"  {master} {count}\n")
    print(f"eco_cones: {len(changed)} changed endpoints, {len(new_registers)} new flops, {len(new_gates)} new clock gates, "
          f"{len(copied)} gates to copy")


if __name__ == "__main__":
    main()
