#!/usr/bin/env bash
# usage: tools/reset_x.sh FILE_LIST LOG PLUSARGS...
set -u
list=$1
log=$2
shift 2
if [ ! -r "$list" ]; then echo "FAIL: cannot read $list"; exit 2; fi
mkdir -p "$(dirname "$log")"

# Four states throughout: no --two-state option, so unreset registers stay X.
timeout 600 poppy sim -f "$list" --top verdite_csc_tb --seed 1 "$@" > "$log" 2>&1
sim=$?
verdict=$(grep 'BENCH' "$log" | tail -1)
unknown=$(grep -c 'unknown after reset' "$log")
if [ "$sim" -eq 124 ]; then echo "FAIL: the simulation timed out (log: $log)"; exit 2; fi
if [ "$sim" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ "$unknown" -eq 0 ]; then
    echo "ok:   no control output unknown after reset ($verdict)"
    exit 0
fi
grep -m 5 'unknown after reset' "$log" | sed 's/^/  /'
if [ "$unknown" -gt 0 ]; then
    echo "FAIL: a control output is unknown after reset, $unknown reports (log: $log)"
else
    echo "FAIL: the run ended with $sim and '${verdict:-no verdict}' (log: $log)"
fi
exit 1
