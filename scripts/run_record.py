#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SIGNOFF_MODES = ("func", "shift")
SESSION_MODES = ("func", "shift", "capture")
CLOCKS = ("core_clk", "fabric_clk")
SESSION_TIMEOUT = 1800

PORT_GROUPS = {
    "func": [
        ("tap_in", "tap inputs (``cam_*``, ``disp_*``)"),
        ("link_in", "link inputs (``msg_in_*``, ``msg_out_ready``)"),
        ("link_out", "link outputs (``msg_out_*``, ``msg_in_ready``)"),
        ("alarm", "``alarm``"),
    ],
    "shift": [
        ("scan_in", "``scan_in`` (shift)"),
        ("scan_out", "``scan_out`` (shift)"),
    ],
    "capture": [],
}

ROW = re.compile(r"[\^v] (\S+) \((\S+)\)\s*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", re.M)
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?:[ \t]*\n?[ \t]*\(([^)\n]*)\))?", re.M)


class Problems(list):
    def stop_if_any(self):
        if self:
            for problem in self:
                print(f"FAIL: {problem}", file=sys.stderr)
            sys.exit(1)


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def unit(name, is_port):
    if is_port:
        return "port"
    lane = re.match(r"g_lane\[(\d+)\]\.u_lane\.", name)
    if lane:
        return f"lane {lane.group(1)}"
    block = re.match(r"u_(\w+?)\.", name)
    if block:
        return block.group(1).replace("_", " ")
    return "top"


# REPORT PATHS

def parse_path(block):
    points = {kind: (name, description or "") for kind, name, description in POINT.findall(block)}
    if "Startpoint" not in points or "Endpoint" not in points:
        raise ValueError("no startpoint or endpoint")
    start, start_kind = points["Startpoint"]
    end, end_kind = points["Endpoint"]
    group = re.search(r"^Path Group: (.+)$", block, re.M)
    slack = SLACK.search(block)
    if not group or not slack:
        raise ValueError(f"{start} to {end} has no {'path group' if not group else 'slack'}")
    if "data arrival time" not in block:
        raise ValueError(f"{start} to {end} has no data arrival time")

    arrival = block[:block.index("data arrival time")]
    pins = [match.group(1) for match in map(ROW.search, arrival.splitlines()) if match]
    owners = [instance(pin) for pin in pins]
    if start not in owners:
        raise ValueError(f"{start} to {end}: startpoint not on the data path")
    first = owners.index(start)
    while first < len(owners) and owners[first] == start:
        first += 1
    if first >= len(owners) or owners[-1] != end:
        raise ValueError(f"{start} to {end}: the data path does not end at the endpoint")
    cells = list(dict.fromkeys(owners[first:-1]))

    start_unit = unit(start, "port" in start_kind)
    end_unit = unit(end, "port" in end_kind)
    return {
        "start": start,
        "end": end,
        "group": group.group(1).strip(),
        "slack": float(slack.group(1)),
        "depth": len(cells),
        "unit": start_unit if start_unit == end_unit else f"{start_unit} to {end_unit}",
    }


def read_report(path, problems):
    if not path.is_file():
        problems.append(f"missing report {path}")
        return []
    blocks = re.split(r"^(?=Startpoint: )", path.read_text(errors="replace"), flags=re.M)[1:]
    if not blocks:
        problems.append(f"no path in {path}")
    paths = []
    for number, block in enumerate(blocks, 1):
        try:
            paths.append(parse_path(block))
        except ValueError as error:
            problems.append(f"unparsed path {number} of {path}: {error}")
    return sorted(paths, key=lambda path: path["slack"])


# STA SESSIONS

def run_session(command, mode, corner, signoff, work, problems):
    log = work / f"{mode}_{corner}.log"
    environment = dict(os.environ,
                       RECORD_MODE=mode, RECORD_CORNER=corner,
                       RECORD_DEF=str((signoff / "layout" / "final.def").resolve()),
                       RECORD_SPEF=str((signoff / "parasitics" / f"{CORNERS[corner]}.spef").resolve()))
    print(f"timing {mode} at the {corner} corner (log: {log})", file=sys.stderr)
    try:
        with open(log, "w") as output:
            status = subprocess.run(command + [str(ROOT / "scripts" / "run_record.tcl")], cwd=ROOT,
                                    env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT).returncode
    except FileNotFoundError:
        problems.append(f"no {command[0]} to run the {mode} session at the {corner} corner")
        return []
    except subprocess.TimeoutExpired:
        problems.append(f"the {mode} session at the {corner} corner ran over {SESSION_TIMEOUT} s (log: {log})")
        return []

    lines = log.read_text(errors="replace").splitlines()
    rows = [line.split("\t")[1:] for line in lines if line.startswith("row\t")]
    if status != 0 or ["done", mode, corner] not in rows:
        said = [line for line in lines if line.startswith(("FAIL", "Error", "[ERROR"))] or lines[-3:]
        problems.append(f"the {mode} session at the {corner} corner ended with {status} (log: {log}): "
                        + " | ".join(said))
    return rows


def collect(rows, problems):
    found = {"wns": {}, "port": {}, "hold": {}, "latency": {}, "gating": {}, "insertion": {}}
    for row in rows:
        try:
            if row[0] == "wns":
                found["wns"][tuple(row[1:3])] = (float(row[3]), float(row[4]))
            elif row[0] == "port":
                found["port"][tuple(row[1:5])] = (float(row[5]), row[6], row[7])
            elif row[0] == "hold":
                found["hold"][tuple(row[1:3])] = (float(row[3]), row[4], row[5])
            elif row[0] == "latency":
                found["latency"][tuple(row[1:3])] = (int(row[3]), *map(float, row[4:7]))
            elif row[0] == "gating":
                found["gating"][tuple(row[1:3])] = (int(row[3]), float(row[4]), row[5], float(row[6]), row[7])
            elif row[0] == "insertion":
                found["insertion"][tuple(row[1:5])] = (int(row[5]), *map(float, row[6:9]))
            elif row[0] != "done":
                raise ValueError(row[0])
        except (IndexError, ValueError):
            problems.append(f"unparsed session line: {' '.join(row)}")
    return found


# RST

def literal(name):
    return f"``{name}``"


def slack(value):
    return f"{value:.3f}"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines += [("   * - " if index == 0 else "     - ") + cell for index, cell in enumerate(row)]
    return lines + [""]


def section(title, underline="-"):
    return [title, underline * len(title), ""]


def path_row(path):
    return [literal(path["start"]), literal(path["end"]), path["unit"], str(path["depth"]), slack(path["slack"])]


def render(run, verdict, reports, found, figures, picture):
    header = ["start", "end", "unit", "depth", "slack"]
    lines = [".. Generated by make run-record (scripts/run_record.py) from the sign-off output; not edited by hand.",
             ""]
    lines += section(f"{run}: timing", "=")
    lines += [f"Timing of {run} (verdict {verdict}), from the sign-off reports and from our own sessions on",
              "the run's layout and parasitics. Slacks and latencies are in ns. Depth counts the cells between",
              "the launching and the capturing element.", ""]

    lines += section("Setup, func, slow corner")
    lines += table(header, [path_row(path) for path in reports["func", "slow", "setup"][:5]])

    fabric = [path for path in reports["func", "slow", "setup"] if path["group"] == "fabric_clk"][0]
    shift = reports["shift", "slow", "setup"][0]
    lines += section("Worst fabric_clk and shift paths, slow corner")
    lines += table(["path"] + header, [["fabric_clk (func)"] + path_row(fabric),
                                       [f"shift ({shift['group']})"] + path_row(shift)])

    lines += section("Hold")
    lines += ["Sign-off times func and shift. Capture comes from our sessions.", ""]
    rows = []
    for mode in SESSION_MODES:
        for corner in CORNERS:
            if mode in SIGNOFF_MODES:
                worst = reports[mode, corner, "hold"][0]
                rows.append([mode, corner, literal(worst["start"]), literal(worst["end"]), slack(worst["slack"])])
            else:
                value, start, end = found["hold"][mode, corner]
                rows.append([mode, corner, literal(instance(start)), literal(instance(end)), slack(value)])
    lines += table(["mode", "corner", "start", "end", "slack"], rows)

    lines += section("Port budget groups")
    lines += ["Each group's worst path over both corners, from our sessions.", ""]
    rows = []
    for mode in SESSION_MODES:
        for name, title in PORT_GROUPS[mode]:
            for check in ("setup", "hold"):
                value, start, end, corner = min(found["port"][mode, corner, name, check] + (corner,)
                                                for corner in CORNERS)
                rows.append([title, check, corner, literal(instance(start)), literal(instance(end)), slack(value)])
    lines += table(["group", "check", "corner", "start", "end", "slack"], rows)

    lines += section("Clock latency at the flip-flops, func")
    lines += ["Latency is the midway of early and late arrival at each flip-flop's clock pin. Skew is the",
              "largest latency less the smallest. SRAM clock pins are left out, since the tree clocks them early.",
              ""]
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            count, low, mean, high = found["latency"][clock, corner]
            rows.append([clock, corner, f"{count:,}", slack(low), slack(high), slack(high - low), slack(mean),
                         slack(figures[f"clock_arrival_{clock}_func_{CORNERS[corner]}_ns"])])
    lines += table(["clock", "corner", "flip-flops", "min", "max", "skew", "mean", "mean (sign-off)"], rows)

    lines += section("Clock gating checks")
    lines += ["The worst setup and hold of the gating check at a clock gate's enable, in each mode and corner,",
              "from our sessions.", ""]
    rows = []
    for mode in SESSION_MODES:
        for corner in CORNERS:
            gates, setup, setup_pin, hold, hold_pin = found["gating"][mode, corner]
            rows.append([mode, corner, f"{gates:,}", slack(setup), literal(instance(setup_pin)), slack(hold),
                         literal(instance(hold_pin))])
    lines += table(["mode", "corner", "gates", "setup", "at", "hold", "at"], rows)

    lines += section("Clock insertion at the gates and registers, func")
    lines += ["Insertion is the midway of early and late arrival at a clock pin: at the gates' clock inputs, at",
              "registers behind a gate and at registers that no gate reaches.", ""]
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            for kind in ("gates", "gated", "ungated"):
                if ("func", corner, clock, kind) not in found["insertion"]:
                    continue
                count, low, mean, high = found["insertion"]["func", corner, clock, kind]
                rows.append([clock, corner, kind, f"{count:,}", slack(low), slack(mean), slack(high)])
    lines += table(["clock", "corner", "pins", "count", "min", "mean", "max"], rows)

    lines += section("Our sessions against sign-off")
    lines += ["Our sessions read the Liberty files of the flow settings and sign-off reads its own, so the",
              "worst slacks can differ. The typical corner is not timed here.", ""]
    rows = []
    for mode in SIGNOFF_MODES:
        for corner in CORNERS:
            setup, hold = found["wns"][mode, corner]
            rows.append([mode, corner, slack(setup), slack(figures[f"setup_slack_{mode}_{CORNERS[corner]}_ns"]),
                         slack(hold), slack(figures[f"hold_slack_{mode}_{CORNERS[corner]}_ns"])])
    lines += table(["mode", "corner", "setup (ours)", "setup (sign-off)", "hold (ours)", "hold (sign-off)"], rows)

    lines += section("Layout")
    lines += [f".. image:: {picture}", "   :width: 100%", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="output folder of a sign-off run")
    parser.add_argument("run", help="run name, such as signoff-5")
    build = Path(os.environ.get("BUILD_DIR", ROOT / "build"))
    parser.add_argument("--picture", type=Path, default=build / "finish" / "layout.png")
    parser.add_argument("--output", type=Path, help="RST file; the picture is copied beside it")
    parser.add_argument("--work", type=Path, default=build / "record")
    parser.add_argument("--sta", default="openroad -exit -no_init -no_splash -threads 4")
    arguments = parser.parse_args()
    signoff = arguments.signoff
    problems = Problems()

    # SIGN-OFF FIGURES AND REPORTS

    figures, verdict = {}, None
    report_json = signoff / "report.json"
    if not report_json.is_file():
        problems.append(f"missing report {report_json}")
    else:
        try:
            report = json.loads(report_json.read_text())
            figures, verdict = report.get("figures", {}), report.get("verdict")
        except ValueError as error:
            problems.append(f"unreadable {report_json}: {error}")
    needed = [f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
              for check in ("setup", "hold") for mode in SIGNOFF_MODES for corner in CORNERS]
    needed += [f"clock_arrival_{clock}_func_{CORNERS[corner]}_ns" for clock in CLOCKS for corner in CORNERS]
    if report_json.is_file() and not verdict:
        problems.append(f"no verdict in {report_json}")
    for name in needed:
        if report_json.is_file() and not isinstance(figures.get(name), (int, float)):
            problems.append(f"missing figure {name} in {report_json}")

    reports = {}
    for mode in SIGNOFF_MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                path = signoff / "timing" / mode / CORNERS[corner] / f"{check}.rpt"
                paths = reports[mode, corner, check] = read_report(path, problems)
                figure = figures.get(f"{check}_slack_{mode}_{CORNERS[corner]}_ns")
                # The reports hold five paths a group, so a file cut at a path's end
                # still parses. Its worst slack must then still be sign-off's figure.
                if paths and isinstance(figure, (int, float)) and abs(paths[0]["slack"] - figure) > 0.0006:
                    problems.append(f"worst slack in {path} is {paths[0]['slack']:.4f} ns, "
                                    f"report.json has {figure:.4f} ns")
    fabric = reports.get(("func", "slow", "setup"), [])
    if fabric and not any(path["group"] == "fabric_clk" for path in fabric):
        problems.append("no fabric_clk path in the func setup report at the slow corner")

    if not arguments.picture.is_file():
        problems.append(f"missing layout picture {arguments.picture}")
    for file in (signoff / "layout" / "final.def", *(signoff / "parasitics" / f"{name}.spef"
                                                      for name in CORNERS.values())):
        if not file.is_file():
            problems.append(f"missing {file}")
    problems.stop_if_any()

    # OWN SESSIONS

    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    rows = []
    for corner in CORNERS:
        for mode in SESSION_MODES:
            rows += run_session(shlex.split(arguments.sta), mode, corner, signoff, work, problems)
    found = collect(rows, problems)
    for corner in CORNERS:
        for mode in SESSION_MODES:
            if (mode, corner) not in found["wns"]:
                problems.append(f"no worst slacks of {mode} at the {corner} corner")
            if (mode, corner) not in found["hold"]:
                problems.append(f"no hold path of {mode} at the {corner} corner")
            for name, _ in PORT_GROUPS[mode]:
                for check in ("setup", "hold"):
                    if (mode, corner, name, check) not in found["port"]:
                        problems.append(f"no {check} path of port group {name} at the {corner} corner")
        for clock in CLOCKS:
            if (clock, corner) not in found["latency"]:
                problems.append(f"no latency of {clock} at the {corner} corner")
            if not any(("func", corner, clock, kind) in found["insertion"] for kind in ("gated", "ungated")):
                problems.append(f"no clock insertion of {clock} at the {corner} corner")
        for mode in SESSION_MODES:
            if (mode, corner) not in found["gating"]:
                problems.append(f"no gating check of {mode} at the {corner} corner")
    problems.stop_if_any()

    # RECORD

    picture_dir = arguments.output.parent if arguments.output else ROOT / "runs"
    picture_dir.mkdir(parents=True, exist_ok=True)
    picture = picture_dir / f"{arguments.run}.png"
    if arguments.picture.resolve() != picture.resolve():
        shutil.copyfile(arguments.picture, picture)
    text = render(arguments.run, verdict, reports, found, figures, picture.name)
    if arguments.output:
        partial = arguments.output.with_suffix(".partial")
        partial.write_text(text)
        partial.replace(arguments.output)
        print(f"wrote {arguments.output} and {picture}", file=sys.stderr)
    else:
        print(text)


if __name__ == "__main__":
    main()
