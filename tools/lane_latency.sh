#!/usr/bin/env bash
# usage: tools/lane_latency.sh FILE_LIST LOG
set -u
list=$1
log=$2
if [ ! -r "$list" ]; then echo "FAIL: cannot read $list"; exit 2; fi
mkdir -p "$(dirname "$log")"

timeout 300 poppy sim -f "$list" --top lane_latency_tb --seed 1 --threads 1 --build-threads 2 > "$log" 2>&1
sim=$?
verdict=$(grep '^LANE LATENCY' "$log" | tail -1)
grep '^tap [0-9]' "$log"
if [ "$sim" -eq 124 ]; then echo "FAIL: the simulation timed out (log: $log)"; exit 2; fi

# No verdict line means the bench did not build or did not finish.
if [ -z "$verdict" ]; then
    tail -10 "$log" | sed 's/^/  /'
    echo "FAIL: the bench ended with $sim and no verdict (log: $log)"
    exit 2
fi
if [ "$sim" -eq 0 ] && [[ "$verdict" == "LANE LATENCY PASS"* ]]; then
    echo "ok:   ${verdict#LANE LATENCY PASS: }"
    exit 0
fi
grep '^ERROR: ' "$log" | grep -o 'tap [0-9]: .*' | sed 's/^/  /'
echo "FAIL: lane latency differs from the specification or between taps ($verdict; log: $log)"
exit 1
