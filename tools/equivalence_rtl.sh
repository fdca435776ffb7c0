#!/usr/bin/env bash
# usage: tools/equivalence_rtl.sh FOLDER
# Runs the job in FOLDER on the netlists in FOLDER/in. Exits 0 on a proof, 1 on a
# difference that the checker shows with a trace, and 2 on any other end.
set -u
if [ ! -r "${1:-}/job.yaml" ]; then echo "FAIL: no job in ${1:-the folder named}"; exit 2; fi
folder=$(realpath "$1")
cd "$folder"
wall=$(sed -n 's/^budget_wall_s: *//p' job.yaml)
if [ -z "$wall" ]; then echo "FAIL: the job in $folder sets no wall budget"; exit 2; fi

# The checker keeps its own budget. The outer limit only catches a run that hangs.
rm -f report.json
timeout $((wall + 120)) eqcheck --config job.yaml > equivalence.log 2>&1
status=$?
verdict=$(grep -o 'Verdict: .*' equivalence.log | tail -1)
if [ "$status" -eq 124 ]; then echo "FAIL: the checker ran past $((wall + 120)) s (log: $folder/equivalence.log)"; exit 2; fi
if [ ! -r report.json ]; then
    tail -10 equivalence.log | sed 's/^/  /'
    echo "FAIL: the checker ended with $status and wrote no report (log: $folder/equivalence.log)"
    exit 2
fi

# VERDICT

python3 - "$status" "$verdict" <<'EOF'
import json
import sys

status = int(sys.argv[1])
verdict = sys.argv[2]


def register_name(name):
    return name.split("$")[0]


def judge(report):
    comparison = report["comparison"]
    differences = comparison.get("differences") or []
    diagnosis = report.get("diagnosis") or {}
    wall = report["resources"]["wall_s"]

    if status == 0 and report["exit_code"] == 0:
        golden, candidate = report["counted"]["stores"]
        print(f"ok:   equal in mode {report['mode']['strictness']}, registers {golden} against {candidate}, "
              f"{comparison['compare_points_compared']} compare points, {wall:.0f} s")
        for assumption in report.get("assumes", []):
            print(f"      assumes {assumption}")
        return 0

    if status == 1 and comparison.get("difference_kind") == "refuted" and differences:
        first = differences[0]
        print(f"FAIL: the netlists differ, shown by a trace: {first['golden']} at step {first['frames']} "
              f"({wall:.0f} s, waves in difference.vcd)")
        unmatched = sorted(diagnosis.get("unmatched") or [], key=lambda entry: entry["register"])
        gates = [entry for entry in unmatched if entry["cause"].startswith("gate")]
        for register in unmatched:
            if register not in gates:
                print(f"      register of the {register['design']} alone: {register_name(register['register'])}")
        if gates:
            print(f"      clock gates without partner, taken as enables: {len(gates)}")
        for suspect in (diagnosis.get("suspects") or [])[:4]:
            print(f"      suspect {suspect['cell']} ({suspect['type']})")
        return 1

    # Paired points (registers and box pins by name) that differ show no run from a
    # start that both designs share, so this is no trace either.
    if status == 1 and comparison.get("difference_kind") == "differs-under-names" and differences:
        first = differences[0]
        print(f"FAIL: the netlists differ at paired points, with no trace: {first['golden']} "
              f"in frame {first['frames']}, {comparison['differences_found']} points in all ({wall:.0f} s)")
        return 2

    print(f"FAIL: undecided, neither a proof nor a trace after {wall:.0f} s: {report.get('why', verdict)}")
    print(f"      {verdict}")
    return 2


# A report that cannot be read is no verdict, so it must not end as 1.
try:
    sys.exit(judge(json.load(open("report.json"))))
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"FAIL: the checker ended with {status}, and its report cannot be read ({error!r})")
    sys.exit(2)
EOF
