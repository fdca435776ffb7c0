#!/usr/bin/env python3
import subprocess
import sys

SUPPLY_USES = ("POWER", "GROUND")
ALONG = {"south": 0, "north": 0, "west": 1, "east": 1}


class Unreadable(Exception):
    pass


def read_text(source):
    if ":" in source and not source.startswith("/"):
        result = subprocess.run(["git", "show", source], capture_output=True, text=True)
        if result.returncode != 0:
            raise Unreadable(f"no {source} in git ({result.stderr.strip()})")
        return result.stdout
    try:
        with open(source) as file:
            return file.read()
    except OSError as error:
        raise Unreadable(f"cannot read {source} ({error.strerror})")


def parse_lef(source):
    """The macro's size and its pins (direction, use, shapes as layer and box in um)."""
    text = read_text(source)
    macros = []
    size = None
    pins = {}
    pin = None
    in_port = False
    in_obs = False
    layer = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        where = f"{source} line {number}"

        if keyword == "MACRO":
            macros.append(words[1])
        elif keyword == "SIZE" and pin is None and not in_obs:
            try:
                size = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                raise Unreadable(f"{where}: SIZE not read")
        elif keyword == "PIN":
            if words[1] in pins:
                raise Unreadable(f"{where}: pin {words[1]} given twice")
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "PORT" and pin is not None:
            in_port = True
            layer = None
        elif keyword == "END" and len(words) == 1:
            if in_port:
                in_port = False
            elif in_obs:
                in_obs = False
        elif keyword == "END" and pin is not None and pins.get(words[1]) is pin:
            pin = None
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "LAYER" and in_port:
            layer = words[1]
        elif keyword == "RECT" and in_port:
            try:
                x1, y1, x2, y2 = (float(value) for value in words[-5:-1])
            except ValueError:
                raise Unreadable(f"{where}: RECT not read")
            if layer is None:
                raise Unreadable(f"{where}: RECT before any LAYER")
            pin["shapes"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif keyword in ("POLYGON", "VIA") and in_port:
            raise Unreadable(f"{where}: {keyword} in a pin is not read")

    if len(macros) != 1:
        raise Unreadable(f"{source} holds {len(macros)} macros, not one")
    if size is None:
        raise Unreadable(f"{source} gives no SIZE")
    if not pins:
        raise Unreadable(f"{source} holds no pins")
    return {"macro": macros[0], "size": size, "pins": pins}


def touches(box, size):
    # Coordinates are rounded to 0.1 nm to compare with the die outline.
    x1, y1, x2, y2 = (round(value * 10000) for value in box)
    width, height = (round(value * 10000) for value in size)
    sides = []
    if y1 <= 0:
        sides.append("south")
    if y2 >= height:
        sides.append("north")
    if x1 <= 0:
        sides.append("west")
    if x2 >= width:
        sides.append("east")
    return sides


def place(pin, size):
    """The die side that the pin's shapes touch and the pin's centre along it."""
    sides = []
    boxes = []
    for _, box in pin["shapes"]:
        for side in touches(box, size):
            if side not in sides:
                sides.append(side)
            boxes.append(box)
    if len(sides) != 1:
        return "+".join(sides) or "none", None
    axis = ALONG[sides[0]]
    low = min(box[axis] for box in boxes)
    high = max(box[axis + 2] for box in boxes)
    return sides[0], (low + high) / 2


def centre(pin):
    boxes = [box for _, box in pin["shapes"]]
    return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)


def layers(pin):
    return sorted({layer for layer, _ in pin["shapes"]})


def is_supply(pin):
    return pin["use"] in SUPPLY_USES


def signal_places(macro):
    return {name: place(pin, macro["size"]) for name, pin in macro["pins"].items() if not is_supply(pin)}


def ranks(places, names):
    ordered = sorted(names, key=lambda name: (places[name][1], name))
    return {name: rank for rank, name in enumerate(ordered)}


def compare(reference, new):
    failures = []
    old_pins, new_pins = reference["pins"], new["pins"]

    # NAMES, USE, DIRECTIONS AND LAYERS
    for name in sorted(set(old_pins) - set(new_pins)):
        failures.append(f"pin {name} is missing")
    for name in sorted(set(new_pins) - set(old_pins)):
        failures.append(f"pin {name} is new")
    common = sorted(set(old_pins) & set(new_pins))
    for name in common:
        old, now = old_pins[name], new_pins[name]
        if old["use"] != now["use"]:
            failures.append(f"pin {name} is USE {now['use']}, was {old['use']}")
        if old["direction"] != now["direction"]:
            failures.append(f"pin {name} is {now['direction'] or 'without DIRECTION'}, was {old['direction']}")
        if layers(old) != layers(now):
            failures.append(f"pin {name} is on {' '.join(layers(now)) or 'no layer'}, was {' '.join(layers(old))}")

    # EDGES
    old_places, new_places = signal_places(reference), signal_places(new)
    for places, label in ((old_places, "reference"), (new_places, "new")):
        for name in sorted(places):
            side, along = places[name]
            if along is None and side == "none":
                failures.append(f"pin {name} of the {label} LEF touches no die edge")
            elif along is None:
                failures.append(f"pin {name} of the {label} LEF touches more than one die edge ({side})")
    signals = [name for name in common if name in old_places and name in new_places]
    for name in signals:
        old_edge, new_edge = old_places[name][0], new_places[name][0]
        if old_edge != new_edge and old_places[name][1] is not None and new_places[name][1] is not None:
            failures.append(f"pin {name} is on the {new_edge} edge, was {old_edge}")

    # ORDER ALONG EACH EDGE
    # Ranks count only the pins on the same edge in both LEFs, so that a missing or
    # moved pin fails once and does not shift every rank behind it.
    for edge in ALONG:
        names = [name for name in signals
                 if old_places[name][0] == edge and new_places[name][0] == edge
                 and old_places[name][1] is not None and new_places[name][1] is not None]
        old_rank, new_rank = ranks(old_places, names), ranks(new_places, names)
        for name in sorted(names, key=old_rank.get):
            if old_rank[name] != new_rank[name]:
                failures.append(f"pin {name} is number {new_rank[name] + 1} along the {edge} edge, was {old_rank[name] + 1}")
    return failures


def summary(macro):
    places = signal_places(macro)
    edges = []
    for edge in ALONG:
        names = [name for name, (side, _) in places.items() if side == edge]
        if names:
            on = sorted({layer for name in names for layer in layers(macro["pins"][name])})
            edges.append(f"{edge} {len(names)} ({' '.join(on)})")
    supplies = [f"{name} {' '.join(layers(pin))}" for name, pin in sorted(macro["pins"].items()) if is_supply(pin)]
    width, height = macro["size"]
    return (f"{len(places)} signal pins: {', '.join(edges)}; supply pins: {', '.join(supplies) or 'none'}; "
            f"die {width:g} x {height:g} um")


def main():
    if len(sys.argv) != 3:
        print("usage: compare_pins.py REFERENCE NEW (a file, or COMMIT:PATH)")
        sys.exit(2)
    try:
        reference, new = (parse_lef(source) for source in sys.argv[1:])
    except Unreadable as error:
        print(f"FAIL: {error}")
        sys.exit(2)

    failures = compare(reference, new)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"{len(failures)} pin differences against {sys.argv[1]}")
        sys.exit(1)
    print(f"reference: {summary(reference)}")
    print(f"new:       {summary(new)}")
    print(f"ok:   every pin of {sys.argv[1]} with its direction, layers, edge and order along the edge")


if __name__ == "__main__":
    main()
