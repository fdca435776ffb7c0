#!/usr/bin/env python3
# Writes a copy of a Liberty view with three faults: the late clock-to-output of
# alarm 100 ps short, the setup of cam_pixels[0] 100 ps short, and no arcs at all
# on msg_in_ready.
import re
import sys

SHIFT_NS = -0.1


def group_end(text, start):
    """Index just past the group whose opening brace is the first at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def pin_span(text, name):
    start = text.index(f'pin("{name}")')
    return start, group_end(text, start)


def timing_groups(text, start, end):
    groups = []
    at = text.find("timing()", start, end)
    while at >= 0:
        stop = group_end(text, at)
        groups.append((at, stop))
        at = text.find("timing()", stop, end)
    return groups


def shifted(group):
    """The group with its delay and constraint tables moved, its transitions kept."""
    def table(match):
        numbers = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda n: f"{float(n.group()) + SHIFT_NS:.5f}", match.group(2))
        return f"{match.group(1)}values({numbers})"
    return re.sub(r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{\s*)values\(([^)]*)\)", table, group)


def edit(text, name, choose, change):
    start, end = pin_span(text, name)
    groups = [span for span in timing_groups(text, start, end) if choose(text[span[0]:span[1]])]
    if not groups:
        raise SystemExit(f"make_lib: no timing group to change on {name}")
    for first, last in reversed(groups):
        text = text[:first] + change(text[first:last]) + text[last:]
    return text


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    text = edit(text, "alarm", lambda group: "rising_edge" in group and "sdf_cond" not in group, shifted)
    text = edit(text, "cam_pixels[0]", lambda group: "setup_rising" in group, shifted)
    text = edit(text, "msg_in_ready", lambda group: True, lambda group: "")
    open(target, "w").write(text)
    print(f"wrote {target}: alarm late clock-to-output and cam_pixels[0] setup shifted, msg_in_ready without arcs")


if __name__ == "__main__":
    main()
