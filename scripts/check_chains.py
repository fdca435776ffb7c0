#!/usr/bin/env python3
import argparse
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\[\d+:\d+\]|[(),.;=]")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(2)


# KIT CELLS

def read_cells(path):
    """{cell: {pin: (direction, function)}} from a Liberty file."""
    with open(path) as file:
        text = file.read()
    cells = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M):
        body = text[match.end():group_end(text, match.end() - 1)]
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            chunk = body[pin.end():group_end(body, pin.end() - 1)]
            # Attributes of the pin itself stand ahead of its timing groups.
            head = re.split(r"\b(?:timing|internal_power)\s*\(", chunk)[0]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", head)
            pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else "")
        cells[match.group(1)] = pins
    return cells


def group_end(text, brace):
    """Index of the brace that closes the one at brace."""
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, brace):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.start()
    raise ValueError("unbalanced braces in the Liberty file")


def one_input_cells(cells):
    """{cell: (input, output, inverting)} for buffers and inverters, delay cells included."""
    found = {}
    for name, pins in cells.items():
        inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
        outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[()\s]", "", pins[outputs[0]][1])
            if function == inputs[0]:
                found[name] = (inputs[0], outputs[0], False)
            elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                found[name] = (inputs[0], outputs[0], True)
    return found


def scan_flops(cells):
    return {name for name, pins in cells.items() if {"SCD", "SCE", "Q"} <= pins.keys()}


# NETLIST

def read_netlist(path):
    """Ports, instances {name: (cell, {pin: net})} and assigns {left: right} of a flat netlist."""
    with open(path) as file:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", file.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    names = lambda token: token[1:] if token.startswith("\\") else token  # noqa: E731
    ports = {}
    instances = {}
    assigns = {}
    index = 0
    statement = []
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token != ";":
            statement.append(token)
            continue
        words, statement = statement, []
        if not words or words[0] in ("module", "wire", "endmodule"):
            if words and words[0] == "endmodule":
                break
            continue
        if words[0] in ("input", "output", "inout"):
            width = words[1] if words[1].startswith("[") else ""
            for name in (word for word in words[1:] if word not in (",",) and not word.startswith("[")):
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = words[0]
                else:
                    ports[names(name)] = words[0]
        elif words[0] == "assign":
            assigns[names(words[1])] = names(words[3])
        elif len(words) >= 3 and words[2] == "(":
            connections = {}
            position = 3
            while position < len(words):
                if words[position] == "." and position + 3 < len(words) and words[position + 2] == "(":
                    if words[position + 3] == ")":
                        position += 4
                        continue
                    connections[words[position + 1]] = names(words[position + 3])
                    position += 5
                else:
                    position += 1
            instances[names(words[1])] = (words[0], connections)
    return ports, instances, assigns


# CHAIN ORDER FILE

def read_chain_order(path):
    chains = {}
    current = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip() or line.startswith("#"):
                continue
            header = re.fullmatch(r"chain (\d+) (scan_in\[\d+\]) (scan_out\[\d+\]) (\d+)", line.strip())
            if header:
                current = {"in": header.group(2), "out": header.group(3), "length": int(header.group(4)), "flops": []}
                if int(header.group(1)) in chains:
                    fail(f"{path}:{number}: chain {header.group(1)} is listed twice")
                chains[int(header.group(1))] = current
            elif line.startswith("  ") and len(line.split()) == 1 and current is not None:
                current["flops"].append(line.strip())
            else:
                fail(f"{path}:{number}: line not understood: {line.rstrip()}")
    return chains


# TRACING

class Netlist:
    def __init__(self, ports, instances, assigns, buffers, flops):
        self.loads = {}
        self.buffers = buffers
        self.flops = flops
        self.instances = instances
        # An assign joins a port to an inner net: both names are one net.
        self.alias = {}
        for left, right in assigns.items():
            self.alias[right] = self.alias.get(right, set()) | {left}
            self.alias[left] = self.alias.get(left, set()) | {right}
        self.ports = ports
        for name, (cell, connections) in instances.items():
            if cell in buffers:
                pin = buffers[cell][0]
                if pin in connections:
                    self.loads.setdefault(connections[pin], []).append((name, pin))
            elif cell in flops and "SCD" in connections:
                self.loads.setdefault(connections["SCD"], []).append((name, "SCD"))

    def next_stops(self, net):
        """Scan inputs and output ports that the net reaches through buffers and
        inverters, each with the parity of inverters passed."""
        found = []
        seen = set()
        todo = [(net, False)]
        while todo:
            current, inverted = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for other in self.alias.get(current, ()):
                todo.append((other, inverted))
            if self.ports.get(current) == "output":
                found.append((current, inverted))
            for inst, pin in self.loads.get(current, []):
                cell, connections = self.instances[inst]
                if pin == "SCD":
                    found.append((inst, inverted))
                else:
                    _, output, inverting = self.buffers[cell]
                    if output in connections:
                        todo.append((connections[output], inverted ^ inverting))
        return found

    def trace(self, scan_in):
        """The flops from scan_in in shift order, and where the chain ends."""
        order = []
        net = scan_in
        inverted = False
        while True:
            stops = self.next_stops(net)
            scan_stops = [stop for stop in stops if stop[0] in self.instances]
            if len(scan_stops) > 1:
                return order, f"{net} reaches the scan inputs of {len(scan_stops)} flops ({', '.join(s for s, _ in scan_stops[:3])})"
            if not scan_stops:
                outputs = [stop for stop in stops if stop[0].startswith("scan_out")]
                if len(outputs) != 1:
                    return order, f"{net} reaches no scan input and {len(outputs)} scan outputs"
                port, parity = outputs[0]
                if inverted ^ parity:
                    return order, f"inverted on the way to {port}"
                return order + [port], None
            flop, parity = scan_stops[0]
            inverted ^= parity
            if inverted:
                return order, f"inverted on the way to {flop}"
            if flop in order:
                return order, f"loops back to {flop}"
            order.append(flop)
            net = self.instances[flop][1].get("Q")
            if net is None:
                return order, f"{flop} has no Q net"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", required=True)
    args = parser.parse_args()
    for path in (args.netlist, args.chains, args.liberty):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")

    cells = read_cells(args.liberty)
    buffers = one_input_cells(cells)
    flops = scan_flops(cells)
    if not buffers or not flops:
        fail(f"no buffers or scan flops found in {args.liberty}")
    ports, instances, assigns = read_netlist(args.netlist)
    netlist = Netlist(ports, instances, assigns, buffers, flops)
    chains = read_chain_order(args.chains)
    if not chains:
        fail(f"no chain in {args.chains}")

    # CHAINS OF THE FILE IN THE NETLIST

    problems = []
    on_chains = set()
    scan_ins = sorted((port for port, way in ports.items() if way == "input" and port.startswith("scan_in[")),
                      key=lambda port: int(port[8:-1]))
    listed = {chain["in"] for chain in chains.values()}
    for port in scan_ins:
        if port not in listed:
            problems.append(f"{port} starts a chain that the file does not list")
    for index, chain in sorted(chains.items()):
        if chain["length"] != len(chain["flops"]):
            problems.append(f"chain {index} states length {chain['length']} and lists {len(chain['flops'])} flops")
        if chain["in"] not in ports:
            problems.append(f"chain {index}: the netlist has no port {chain['in']}")
            continue
        order, stopped = netlist.trace(chain["in"])
        end = order[-1] if order and order[-1].startswith("scan_out") else None
        flops_traced = order[:-1] if end else order
        on_chains.update(flops_traced)
        if stopped:
            problems.append(f"chain {index}: after {len(flops_traced)} flops from {chain['in']}, {stopped}")
        elif end != chain["out"]:
            problems.append(f"chain {index} ends at {end} in the netlist, not {chain['out']}")
        if flops_traced != chain["flops"][:len(flops_traced)] or (not stopped and len(flops_traced) != len(chain["flops"])):
            first = next((position for position, pair in enumerate(zip(flops_traced, chain["flops"])) if pair[0] != pair[1]),
                         min(len(flops_traced), len(chain["flops"])))
            netlist_flop = flops_traced[first] if first < len(flops_traced) else end or "the end"
            file_flop = chain["flops"][first] if first < len(chain["flops"]) else chain["out"]
            problems.append(f"chain {index}: shift position {first} holds {netlist_flop} in the netlist "
                            f"and {file_flop} in the file ({len(flops_traced)} flops traced, {len(chain['flops'])} listed)")
        elif not stopped:
            print(f"ok:   chain {index}: {chain['in']}, {len(flops_traced)} flops in the file's order, {end}")

    # FLOPS OFF EVERY CHAIN

    loose = sorted(name for name, (cell, _) in instances.items() if cell in flops and name not in on_chains)
    if loose:
        problems.append(f"{len(loose)} scan flops are on no traced chain, such as {', '.join(loose[:3])}")
    else:
        print(f"ok:   all {len(on_chains)} scan flops of the netlist are on the chains")

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        print(f"check_chains: {len(problems)} failures in {args.chains} against {args.netlist}")
        sys.exit(1)
    print(f"check_chains: {len(chains)} chains of {args.chains} are the netlist's")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL: check_chains stopped: {error!r}")
        sys.exit(2)
