#!/usr/bin/env python3
import math
import sys

# Under equal constraints a slack differs between the two sides exactly as the
# model's setup, hold or clock-to-output differs from the routed block. 20 ps is
# 0.2% of the core period, under the 50 ps hold and 280 ps setup uncertainty that
# the chip keeps at these ports.
TOLERANCE_NS = 0.020
FIGURES = {
    "tap_input": ("setup", "hold"),
    "link_input": ("setup", "hold"),
    "alarm": ("late clock-to-output", "early clock-to-output"),
    "link_output": ("late clock-to-output", "early clock-to-output"),
}


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if len(words) != 4 or words[0] not in FIGURES:
                raise ValueError(f"{path}:{number}: line not understood: {line.rstrip()}")
            slacks[words[1]] = (words[0], words[2], words[3])
    return slacks


def number(text):
    value = float(text)
    return value if math.isfinite(value) and abs(value) < 1e6 else None


def main():
    work, corners = sys.argv[1], sys.argv[2:]
    failures = 0
    print(f"tolerance {TOLERANCE_NS * 1000:.0f} ps on every port, late and early")
    for corner in corners:
        try:
            flat = read_slacks(f"{work}/flat_{corner}.txt")
            model = read_slacks(f"{work}/model_{corner}.txt")
        except (OSError, ValueError) as error:
            print(f"FAIL: {corner}: {error}")
            sys.exit(2)
        if not flat:
            print(f"FAIL: {corner}: no port was timed")
            sys.exit(2)
        worst = {}
        for port in sorted(flat.keys() | model.keys()):
            if port not in model or port not in flat:
                print(f"FAIL: {corner} {port}: timed on the {'flat' if port in flat else 'model'} side only")
                failures += 1
                continue
            group = flat[port][0]
            for index, figure in enumerate(FIGURES[group]):
                ours, theirs = number(flat[port][1 + index]), number(model[port][1 + index])
                if ours is None or theirs is None:
                    print(f"FAIL: {corner} {port} {figure}: unconstrained "
                          f"(flat slack {flat[port][1 + index]}, model slack {model[port][1 + index]})")
                    failures += 1
                    continue
                difference = theirs - ours
                key = (group, figure)
                if key not in worst or abs(difference) > abs(worst[key][0]):
                    worst[key] = (difference, port, ours, theirs)
                if abs(difference) > TOLERANCE_NS:
                    print(f"FAIL: {corner} {port} {figure}: model slack {theirs:.4f} ns, flat {ours:.4f} ns, "
                          f"{difference * 1000:+.1f} ps")
                    failures += 1
        for (group, figure), (difference, port, ours, theirs) in sorted(worst.items()):
            print(f"{'ok:  ' if abs(difference) <= TOLERANCE_NS else 'FAIL:'} {corner} {group} {figure}: "
                  f"worst {difference * 1000:+.1f} ps at {port} (model {theirs:.4f} ns, flat {ours:.4f} ns)")
    if failures:
        print(f"check_liberty: {failures} figures off by more than {TOLERANCE_NS * 1000:.0f} ps or unconstrained")
        sys.exit(1)
    print(f"check_liberty: the models agree with the routed block at {', '.join(corners)}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL: check_liberty stopped: {error!r}")
        sys.exit(2)
