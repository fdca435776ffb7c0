#!/usr/bin/env python3
"""Hold slack at the fast corner, the flow's view against sign-off's, endpoint by endpoint."""
import argparse
import re
import statistics
import sys

FLOW_LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
NEAR_NS = 0.2


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_flow(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    in_table = False
    for number, line in enumerate(lines, start=1):
        if line.startswith("-----"):
            in_table = True
            continue
        if not in_table or not line.strip():
            in_table = in_table and bool(line.strip())
            continue
        match = FLOW_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: line not understood: {line[:80]}")
        pin, slack = match.group(1), float(match.group(5))
        slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        fail(f"{path} lists no hold endpoint")
    return slacks


def read_signoff(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, start=1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "min" or fields[2] != "hold":
            continue
        if len(fields) < 6:
            fail(f"{path}:{number}: slack line with {len(fields)} fields")
        try:
            slack = float(fields[4])
        except ValueError:
            fail(f"{path}:{number}: slack {fields[4]!r} is not a number")
        slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        fail(f"{path} holds no hold slack")
    return slacks


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="report_checks -format end of the flow's fast scene, one path an endpoint")
    parser.add_argument("signoff", help="sign-off's timing facts of the same layout, mode and corner (sta.tsv)")
    parser.add_argument("--run", required=True, help="names the layout and sign-off run in the table")
    parser.add_argument("--output", help="reStructuredText table")
    args = parser.parse_args()

    flow = read_flow(args.flow)
    signoff = read_signoff(args.signoff)
    common = sorted(set(flow) & set(signoff))
    if len(common) < 0.95 * len(signoff):
        fail(f"only {len(common)} of sign-off's {len(signoff)} hold endpoints are in the flow's report")
    gaps = sorted(flow[pin] - signoff[pin] for pin in common)
    near = [pin for pin in common if signoff[pin] < NEAR_NS]
    near_gaps = sorted(flow[pin] - signoff[pin] for pin in near)
    worst_flow = min(common, key=lambda pin: flow[pin])
    worst_signoff = min(common, key=lambda pin: signoff[pin])
    most_optimistic = max(near or common, key=lambda pin: flow[pin] - signoff[pin])

    rows = [
        ("endpoints compared", f"{len(common)}", ""),
        ("worst, flow", f"{flow[worst_flow]:+.3f} ns", worst_flow),
        ("worst, sign-off", f"{signoff[worst_signoff]:+.3f} ns", worst_signoff),
        ("flow less sign-off, median", f"{statistics.median(gaps):+.4f} ns", ""),
        ("flow less sign-off, 1% and 99%", f"{percentile(gaps, 0.01):+.4f} / {percentile(gaps, 0.99):+.4f} ns", ""),
        ("flow less sign-off, least and most", f"{gaps[0]:+.4f} / {gaps[-1]:+.4f} ns", ""),
        (f"most optimistic under {NEAR_NS} ns at sign-off", f"{flow[most_optimistic] - signoff[most_optimistic]:+.4f} ns",
         most_optimistic),
        (f"endpoints under {NEAR_NS} ns at sign-off", f"{len(near)}", ""),
    ]
    if near_gaps:
        rows.append((f"their gap, 99%", f"{percentile(near_gaps, 0.99):+.4f} ns", ""))
    width = max(len(row[0]) for row in rows)
    for name, value, where in rows:
        print(f"{name:<{width}}  {value:>18}  {where}")
    if args.output:
        name_width = max(width, 10)
        value_width = max(max(len(row[1]) for row in rows), 5)
        where_width = max(max(len(row[2]) for row in rows), 8)
        rule = f"{'=' * name_width} {'=' * value_width} {'=' * where_width}"
        with open(args.output, "w") as out:
            out.write(f"Hold at the fast corner, flow against sign-off ({args.run}), written by scripts/hold_gap.py\n\n")
            out.write(rule + "\n")
            out.write(f"{'figure':<{name_width}} {'value':<{value_width}} {'endpoint':<{where_width}}\n")
            out.write(rule + "\n")
            for name, value, where in rows:
                out.write(f"{name:<{name_width}} {value:<{value_width}} {where or '..':<{where_width}}\n")
            out.write(rule + "\n")


if __name__ == "__main__":
    main()
