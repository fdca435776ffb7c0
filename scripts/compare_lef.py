#!/usr/bin/env python3
"""Compares a block's LEF abstract with a released one, all but the pins' antenna figures."""
import re
import subprocess
import sys

ANTENNA = re.compile(r"^\s*ANTENNA\w+\b")


def shape_lines(text):
    lines = [line.rstrip() for line in text.splitlines()]
    return [line for line in lines if line.strip() and not ANTENNA.match(line)]


def read(source):
    if ":" in source and not source.startswith("/"):
        commit, path = source.split(":", 1)
        result = subprocess.run(["git", "show", source], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"FAIL: no {path} at commit {commit} in git ({result.stderr.strip()})")
        return result.stdout
    try:
        return open(source).read()
    except OSError as error:
        sys.exit(f"FAIL: cannot read {source} ({error.strerror})")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_lef.py RELEASED NEW (a file, or COMMIT:PATH)")
    released, new = (shape_lines(read(source)) for source in sys.argv[1:])
    if not released or not any(line.startswith("MACRO ") for line in released):
        sys.exit(f"FAIL: {sys.argv[1]} holds no macro")
    if not any(line.startswith("MACRO ") for line in new):
        sys.exit(f"FAIL: {sys.argv[2]} holds no macro")

    pin = "none"
    for number, (old_line, new_line) in enumerate(zip(released, new), 1):
        if old_line.lstrip().startswith("PIN "):
            pin = old_line.split()[1]
        if old_line != new_line:
            sys.exit(f"FAIL: line {number} of the shapes differs (pin {pin}): '{old_line.strip()}' against '{new_line.strip()}'")
    if len(released) != len(new):
        sys.exit(f"FAIL: the released LEF has {len(released)} shape lines and the new one {len(new)}")
    pins = sum(1 for line in new if line.lstrip().startswith("PIN "))
    print(f"ok:   LEF equal to the released one in size, {pins} pins, their shapes and the obstructions; "
          "antenna figures are the new layout's")


if __name__ == "__main__":
    main()
