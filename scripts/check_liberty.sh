#!/usr/bin/env bash
# usage: check_liberty.sh WORK_DIR DEF NETLIST CORNER:LIBERTY:SPEF...
set -u
cd "$(dirname "$0")/.."
work=$1
def=$2
netlist=$3
shift 3
threads=${CHECK_THREADS:-4}
mkdir -p "$work"
rm -f "$work"/flat_*.txt "$work"/model_*.txt

# Both sides read the functional constraints less their driving cells.
sdc=$work/model.sdc
grep -v '^set_driving_cell' constraints/verdite_csc.func.sdc > "$sdc" || { echo "FAIL: no functional constraints"; exit 2; }

corners=()
for entry in "$@"; do
    IFS=: read -r corner liberty spef <<< "$entry"
    for file in "$def" "$netlist" "$liberty" "$spef"; do
        if [ ! -r "$file" ]; then echo "FAIL: cannot read $file"; exit 2; fi
    done
    corners+=("$corner")

    # FLAT BLOCK

    SLACK_SIDE=flat SLACK_CORNER=$corner SLACK_SDC=$sdc SLACK_OUT=$work/flat_$corner.txt CHECK_DEF=$def CHECK_SPEF=$spef \
        timeout 1200 openroad -exit -no_init -no_splash -threads "$threads" scripts/liberty_slacks.tcl \
        > "$work/flat_$corner.log" 2>&1
    status=$?
    if [ "$status" -ne 0 ] || [ ! -s "$work/flat_$corner.txt" ]; then
        echo "FAIL: flat timing at the $corner corner ended with $status (log: $work/flat_$corner.log)"
        tail -5 "$work/flat_$corner.log"
        exit 2
    fi

    # MODEL

    SLACK_SIDE=model SLACK_CORNER=$corner SLACK_SDC=$sdc SLACK_OUT=$work/model_$corner.txt CHECK_LIB=$liberty \
        CHECK_NETLIST=$netlist timeout 600 sta -exit -no_init -no_splash -threads "$threads" scripts/liberty_slacks.tcl \
        > "$work/model_$corner.log" 2>&1
    status=$?
    if [ "$status" -ne 0 ] || [ ! -s "$work/model_$corner.txt" ]; then
        echo "FAIL: timing of the $corner model ended with $status (log: $work/model_$corner.log)"
        tail -5 "$work/model_$corner.log"
        exit 2
    fi
done
if [ "${#corners[@]}" -eq 0 ]; then echo "FAIL: no corner given"; exit 2; fi

python3 scripts/check_liberty.py "$work" "${corners[@]}"
