#!/usr/bin/env python3
"""Fail on overflow, router DRC markers, wiring faults, unrouted nets or negative slack that tb/pending does not list.

With --name NAME the sign-off keys are those of the configuration NAME."""
import re
import sys

# summary line label, pending key that covers a miss, and how a value misses
RULES = [
    ("router DRC markers", "verdite_csc:routing", lambda value: value > 0),
    ("wiring faults", "route_wiring", lambda value: value > 0),
    ("unrouted nets", "verdite_csc:routing", lambda value: value > 0),
    ("global route overflow", "check-route-overflow", lambda value: value > 0),
    ("overflow after repair", "check-route-overflow", lambda value: value > 0),
    ("ECO route overflow", "check-route-overflow", lambda value: value > 0),
    ("setup WNS (all scenes)", "verdite_csc:slack", lambda value: value < 0),
    ("hold WNS (all scenes)", "verdite_csc:slack", lambda value: value < 0),
]

def pending_keys(path):
    keys = []
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return keys
    for line in lines:
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys

def listed(key, keys):
    return any(entry == key or entry.startswith(key + ":") for entry in keys)

def main():
    # The summaries go in stage order, and a later stage's figure replaces an earlier one.
    arguments = sys.argv[1:]
    name = "verdite_csc"
    if arguments[:1] == ["--name"]:
        name, arguments = arguments[1], arguments[2:]
    summary_paths, pending_path = arguments[:-1], arguments[-1]
    texts = [(path, open(path).read()) for path in summary_paths]
    keys = pending_keys(pending_path)
    failures = 0
    for label, key, misses in RULES:
        key = key.replace("verdite_csc:", name + ":")
        value = None
        for path, text in texts:
            found = re.search(r"^" + re.escape(label) + r":?\s+(-?[0-9.]+)", text, re.MULTILINE)
            if found:
                value = float(found.group(1))
        if value is None:
            print(f"FAIL: '{label}' is missing from {' and '.join(summary_paths)}")
            failures += 1
            continue
        if not misses(value):
            print(f"ok: {label} {value:g}")
        elif listed(key, keys):
            print(f"pending: {label} {value:g}, listed under {key}")
        else:
            print(f"FAIL: {label} {value:g}, not listed in {pending_path}")
            failures += 1
    sys.exit(1 if failures else 0)

if __name__ == "__main__":
    main()
