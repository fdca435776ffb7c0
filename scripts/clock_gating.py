#!/usr/bin/env python3
"""Share of the registers whose clock passes a clock gate, from a gate-level netlist."""
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
GATE_CELL = "sg13g2_slgcp_1"
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: clock_gating.py NETLIST")
    text = open(sys.argv[1]).read()

    drivers = {}
    clock_nets = {}
    for cell, name, body in INSTANCE.findall(text):
        pins = dict(CONNECTION.findall(body))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (cell, pins)
        if re.match(r"sg13g2_s?dfrbpq?_", cell):
            if "CLK" not in pins:
                sys.exit(f"FAIL: register {name} has no clock pin connection")
            clock_nets[name] = pins["CLK"]
    if not clock_nets:
        sys.exit("FAIL: no registers found in the netlist")

    # Each clock net is followed back through tree buffers and inverters, and
    # through the link's clock mux, until a gate or a port is met.
    gated = {}

    def behind_gate(net):
        seen = []
        while net not in gated:
            seen.append(net)
            driver = drivers.get(net)
            if driver is None:
                result = False
                break
            cell, pins = driver
            if cell == GATE_CELL:
                result = True
                break
            if re.match(r"sg13g2_(buf|inv)_", cell):
                net = pins.get("A")
            elif re.match(r"sg13g2_mux2_", cell):
                net = pins.get("A0")
            else:
                result = False
                break
            if net is None or net in seen:
                result = False
                break
        else:
            result = gated[net]
        for name in seen:
            gated[name] = result
        return result

    count = sum(1 for net in clock_nets.values() if behind_gate(net))
    total = len(clock_nets)
    print(f"registers behind a clock gate: {count} of {total} ({100.0 * count / total:.1f}%)")


if __name__ == "__main__":
    main()
