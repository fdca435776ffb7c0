#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

GATE_CELL = "sg13g2_slgcp_1"
REGISTER_CELL = re.compile(r"sg13g2_(dfrbp|dfrbpq|sdfrbp|sdfrbpq)_[12]$|sg13g2_sdfbbp_1$")
SEQUENTIAL_CELL = re.compile(r"sg13g2_(s?df|dl[hl]|lgcp|slgcp|sighold)")
BUFFER_CELL = re.compile(r"sg13g2_(buf|inv)_\d+$")
MUX_CELL = re.compile(r"sg13g2_mux2_\d+$")
KIT_CELL = re.compile(r"sg13g2_\w+$|RM_IHPSG13_\w+$")
OUTPUT_PIN = re.compile(r"(X|Y|Z|Q|Q_N|GCLK|L_HI|L_LO|[AB]_DOUT)$")
MINIMUM_SHARE = 95.0

TOKEN = re.compile(r"""
    (\s+|//[^\n]*|/\*.*?\*/)
  | (\\\S+|[A-Za-z_][\w$]*)
  | (\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | ([()\[\]{}.,;:=\#])
  | (.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("cell", "name", "pins", "nets")

    def __init__(self, cell, name, pins, nets):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.nets = nets  # every bit net on its pins, buses included


# NETLIST READER

def identifier(text):
    # An escaped name that is a plain identifier is that identifier. Other escaped
    # names keep their backslash, so that \a[3] never meets bit 3 of a bus a.
    if text.startswith("\\") and re.fullmatch(r"[A-Za-z_][\w$]*", text[1:]):
        return text[1:]
    return text


def display_name(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = set()
        self.instances = []
        self.drivers = {}
        self.problems = []
        self.text = open(path).read()
        self.tokens = []
        self.positions = []
        for match in TOKEN.finditer(self.text):
            if match.lastindex == 1:
                continue
            self.tokens.append((match.lastindex, match.group(match.lastindex)))
            self.positions.append(match.start())
        self.index = 0
        self.parse()
        del self.tokens, self.positions, self.text

    def line_of(self, position):
        return self.text.count("\n", 0, position) + 1

    def here(self):
        position = self.positions[min(self.index, len(self.positions) - 1)] if self.positions else 0
        return f"{self.path} line {self.line_of(position)}"

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index] if index < len(self.tokens) else (0, "")

    def take(self, expected=None):
        kind, value = self.peek()
        if kind == 0:
            raise NetlistError(f"{self.path} ends inside a statement")
        if expected is not None and value != expected:
            raise NetlistError(f"unparsed statement at {self.here()}: expected {expected!r}, found {value!r}")
        self.index += 1
        return kind, value

    def take_name(self):
        kind, value = self.take()
        if kind != 2:
            raise NetlistError(f"unparsed statement at {self.here()}: expected a name, found {value!r}")
        return identifier(value)

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def parse(self):
        if self.peek()[1] != "module":
            raise NetlistError(f"{self.path} does not begin with a module")
        self.take("module")
        self.take_name()
        if self.peek()[1] == "(":
            while self.take()[1] != ")":
                pass
        self.take(";")
        while True:
            kind, word = self.peek()
            if kind == 0:
                raise NetlistError(f"{self.path} has no endmodule")
            if word == "endmodule":
                self.take()
                break
            start = self.index
            try:
                if kind == 5:
                    raise NetlistError(f"unparsed character {word!r} at {self.here()}")
                if word in ("input", "output", "inout"):
                    self.take()
                    names = self.declared_names()
                    if word == "input":
                        self.inputs.update(names)
                elif word in ("wire", "tri", "supply0", "supply1"):
                    self.take()
                    self.declared_names()
                elif word == "assign":
                    self.take()
                    self.parse_assign()
                elif kind == 2:
                    self.parse_instance()
                else:
                    raise NetlistError(f"unparsed statement at {self.here()}")
            except NetlistError as error:
                # Read on from the next statement, so that one file shows every fault.
                if self.peek()[0] == 0:
                    raise
                self.problems.append(str(error))
                self.index = start
                self.skip_statement()
        if self.peek()[0] != 0:
            raise NetlistError(f"{self.path} holds more than one module (from {self.here()}), and a flat netlist is expected")

    def declared_names(self):
        if self.peek()[1] == "[":
            while self.take()[1] != "]":
                pass
        names = [self.take_name()]
        while self.peek()[1] == ",":
            self.take()
            names.append(self.take_name())
        self.take(";")
        return names

    def expression(self, stop):
        tokens = []
        depth = 0
        while True:
            kind, value = self.peek()
            if kind == 0:
                raise NetlistError(f"{self.path} ends inside an expression")
            if depth == 0 and value in stop:
                break
            if value in "({[":
                depth += 1
            elif value in ")}]":
                depth -= 1
            tokens.append((kind, value))
            self.take()
        return tokens

    def net_of(self, tokens):
        if len(tokens) == 1 and tokens[0][0] == 2:
            return identifier(tokens[0][1])
        if len(tokens) == 4 and tokens[0][0] == 2 and tokens[1][1] == "[" and tokens[2][0] == 3 and tokens[3][1] == "]":
            return f"{identifier(tokens[0][1])}[{int(tokens[2][1])}]"
        return None

    def elements(self, tokens):
        # Bit nets of a concatenation, or of a single net; None for anything else.
        if tokens and tokens[0][1] == "{" and tokens[-1][1] == "}":
            parts, current, depth = [], [], 0
            for kind, value in tokens[1:-1]:
                if value == "," and depth == 0:
                    parts.append(current)
                    current = []
                    continue
                depth += value in "({[" and 1 or 0
                depth -= value in ")}]" and 1 or 0
                current.append((kind, value))
            parts.append(current)
            return [self.net_of(part) for part in parts]
        return [self.net_of(tokens)]

    def parse_assign(self):
        while True:
            left = self.net_of(self.expression({"="}))
            self.take("=")
            right_tokens = self.expression({",", ";"})
            right = self.net_of(right_tokens)
            if left is None:
                raise NetlistError(f"unparsed assignment at {self.here()}")
            self.drive(left, ("assign", right))
            if self.take()[1] == ";":
                break

    def parse_instance(self):
        cell = self.take_name()
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            self.expression({")"})
            self.take(")")
        name = self.take_name()
        if self.peek()[1] != "(":
            raise NetlistError(f"unparsed instance {display_name(name)} at {self.here()}")
        self.take("(")
        pins = {}
        outputs = []
        nets = []
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"unparsed instance {display_name(name)} at {self.here()}: "
                                   f"connections by position are not read")
            self.take(".")
            pin = self.take_name()
            self.take("(")
            tokens = self.expression({")"})
            self.take(")")
            if pin in pins:
                raise NetlistError(f"instance {display_name(name)} connects pin {pin} twice")
            pins[pin] = self.net_of(tokens) if tokens else ""
            if tokens:
                bits = [bit for bit in self.elements(tokens) if bit is not None]
                nets.extend(bits)
                if OUTPUT_PIN.match(pin):
                    outputs.extend((bit, pin) for bit in bits)
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        for bit, pin in outputs:
            self.drive(bit, ("pin", len(self.instances), pin))
        self.instances.append(Instance(cell, name, pins, tuple(nets)))

    def drive(self, net, driver):
        if net in self.drivers:
            raise NetlistError(f"net {display_name(net)} has two drivers")
        self.drivers[net] = driver

    def is_input(self, net):
        return net in self.inputs or net.split("[", 1)[0] in self.inputs


# CLOCK TRACE

# Each clock net is followed back to the gates and input ports that it comes from.
# A mux is followed through both inputs, and its register counts as gated only
# when every root is a gate.
class ClockTrace:
    def __init__(self, netlist):
        self.netlist = netlist
        self.roots = {}
        self.network = {}

    def __call__(self, net, sink):
        return self.follow(net, sink, [])

    def follow(self, net, sink, path):
        if net in self.roots:
            return self.roots[net]
        if net in path:
            raise NetlistError(f"clock of {sink} runs in a loop through net {display_name(net)}")
        path.append(net)
        netlist = self.netlist
        driver = netlist.drivers.get(net)
        if driver is None:
            if not netlist.is_input(net):
                raise NetlistError(f"clock of {sink} ends at net {display_name(net)}, which has no driver")
            roots = frozenset([("port", net)])
        elif driver[0] == "assign":
            if driver[1] is None:
                raise NetlistError(f"clock of {sink} ends at a constant or expression assigned to {display_name(net)}")
            roots = self.follow(driver[1], sink, path)
        else:
            instance = netlist.instances[driver[1]]
            if instance.cell == GATE_CELL and driver[2] == "GCLK":
                roots = frozenset([("gate", instance.name)])
            elif BUFFER_CELL.match(instance.cell):
                roots = self.follow(self.input_net(instance, "A", sink), sink, path)
                self.network[driver[1]] = roots
            elif MUX_CELL.match(instance.cell):
                roots = self.follow(self.input_net(instance, "A0", sink), sink, path)
                roots = roots | self.follow(self.input_net(instance, "A1", sink), sink, path)
                self.network[driver[1]] = roots
            else:
                raise NetlistError(f"clock of {sink} ends at {display_name(instance.name)} "
                                   f"({instance.cell} pin {driver[2]}), which is no buffer, inverter, mux or clock gate")
        path.pop()
        self.roots[net] = roots
        return roots

    @staticmethod
    def input_net(instance, pin, sink):
        net = instance.pins.get(pin)
        if not net:
            raise NetlistError(f"clock of {sink} passes {display_name(instance.name)} ({instance.cell}), "
                               f"whose pin {pin} holds no net")
        return net


def gated(roots):
    return all(kind == "gate" for kind, _ in roots)


# UNITS AND GROUPS

def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "top level"
    index = 0
    while index < len(parts) - 2 and re.fullmatch(r"g_\w+\[\d+\]", parts[index]):
        index += 1
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts[:index + 1]))


def group_of(name):
    return re.sub(r"(\[\d+\])+$", "", name.split("$", 1)[0])


def read_design(path):
    netlist = Netlist(path)
    trace = ClockTrace(netlist)
    problems = list(netlist.problems)
    registers = []
    for instance in netlist.instances:
        name = display_name(instance.name)
        if not KIT_CELL.match(instance.cell):
            problems.append(f"{name} is a {instance.cell}, which is no cell of the kit")
            continue
        if instance.cell == GATE_CELL:
            clock = instance.pins.get("CLK")
            if not clock:
                problems.append(f"clock gate {name} has no clock connection")
                continue
            try:
                trace(clock, name)
            except NetlistError as error:
                problems.append(str(error))
            continue
        if not REGISTER_CELL.match(instance.cell):
            if SEQUENTIAL_CELL.match(instance.cell):
                problems.append(f"{name} is a {instance.cell}, which is no known flop cell")
            continue
        clock = instance.pins.get("CLK")
        if not clock:
            problems.append(f"register {name} has no clock connection")
            continue
        try:
            roots = trace(clock, name)
        except NetlistError as error:
            problems.append(str(error))
            continue
        registers.append((name, instance.cell, roots))
    if not registers and not problems:
        problems.append(f"no registers in {path}")
    return netlist, trace, registers, problems


# REPORT

def plural(count, word):
    return word if count == 1 else word + "s"


def share_report(path, registers):
    lines = [f"netlist {path}", ""]
    cells = Counter(cell for _, cell, _ in registers)
    lines.append("register cells: " + ", ".join(f"{cell} {count:,}" for cell, count in sorted(cells.items())))
    copies = [roots for name, _, roots in registers if re.search(r"_copy\d+$", name)]
    if copies:
        lines.append(f"register copies (named *_copyN): {len(copies):,}, "
                     f"{sum(map(gated, copies)):,} of them behind a gate")
    ports = Counter(" or ".join(sorted(display_name(root) for kind, root in roots if kind == "port"))
                    for _, _, roots in registers if not gated(roots))
    gates = {root for _, _, roots in registers for kind, root in roots if kind == "gate"}
    lines.append(f"clock gates with registers behind them: {len(gates):,}")
    lines.append("registers not behind a gate, by clock port: "
                 + (", ".join(f"{port} {count:,}" for port, count in sorted(ports.items())) or "none"))
    lines.append("")

    units = defaultdict(lambda: [0, 0])
    groups = defaultdict(lambda: [0, 0])
    for name, _, roots in registers:
        unit = unit_of(name)
        behind = gated(roots)
        units[unit][0] += 1
        units[unit][1] += behind
        groups[(unit, group_of(name))][0] += 1
        groups[(unit, group_of(name))][1] += behind
    order = sorted(units, key=lambda unit: -units[unit][0])

    width = max(len("unit"), *(len(unit) for unit in order))
    lines.append(f"{'unit':<{width}}  {'registers':>9}  {'behind a gate':>13}  {'not behind':>10}  {'not behind %':>12}")
    for unit in order:
        total, behind = units[unit]
        lines.append(f"{unit:<{width}}  {total:>9,}  {behind:>13,}  {total - behind:>10,}  "
                     f"{100.0 * (total - behind) / total:>12.1f}")
    total = len(registers)
    behind = sum(gated(roots) for _, _, roots in registers)
    lines.append(f"{'all':<{width}}  {total:>9,}  {behind:>13,}  {total - behind:>10,}  "
                 f"{100.0 * (total - behind) / total:>12.1f}")

    for unit in order:
        ungated = sorted(((group, size - behind) for (owner, group), (size, behind) in groups.items()
                          if owner == unit and size > behind), key=lambda item: (-item[1], item[0]))
        if not ungated:
            continue
        lines.append("")
        lines.append(f"ungated groups of {unit} ({len(ungated)} {plural(len(ungated), 'group')}, "
                     f"{units[unit][0] - units[unit][1]:,} {plural(units[unit][0] - units[unit][1], 'register')})")
        name_width = max(len(group) for group, _ in ungated)
        for group, size in ungated:
            whole = groups[(unit, group)][0]
            note = "" if whole == size else f"  of {whole}"
            lines.append(f"  {group:<{name_width}}  {size:>5}{note}")

    share = 100.0 * behind / total
    lines.append("")
    lines.append(f"behind a clock gate: {behind:,} of {total:,} registers ({share:.1f}%), "
                 f"not behind a gate: {total - behind:,} ({100.0 - share:.1f}%)")
    return lines, share


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--minimum", type=float, default=MINIMUM_SHARE, help="least share behind a gate, percent")
    arguments = parser.parse_args()

    try:
        _, _, registers, problems = read_design(arguments.netlist)
    except OSError as error:
        problems, registers = [f"cannot read {arguments.netlist}: {error.strerror}"], []
    except NetlistError as error:
        problems, registers = [str(error)], []

    lines, share = share_report(arguments.netlist, registers) if registers else ([], 0.0)
    for problem in problems[:40]:
        lines.append(f"FAIL: {problem}")
    if len(problems) > 40:
        lines.append(f"FAIL: {len(problems) - 40} more problems like these")
    if not registers:
        lines.append(f"FAIL: no share from {arguments.netlist}")
    elif share < arguments.minimum:
        lines.append(f"FAIL: {share:.1f}% of registers behind a clock gate, below {arguments.minimum:g}%")
    elif not problems:
        lines.append(f"ok: {share:.1f}% of registers behind a clock gate, at least {arguments.minimum:g}%")
    if problems and registers:
        lines.append(f"FAIL: {len(problems)} problems, and the share above leaves out what could not be read")

    print("\n".join(lines))
    sys.exit(1 if problems or share < arguments.minimum else 0)


if __name__ == "__main__":
    main()
