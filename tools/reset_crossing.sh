#!/usr/bin/env bash
# usage: tools/reset_crossing.sh FILE_LIST LOG
set -u
list=$1
log=$2
if [ ! -r "$list" ]; then echo "FAIL: cannot read $list"; exit 2; fi
mkdir -p "$(dirname "$log")"

start=$(date +%s.%N)
timeout 300 poppy sim -f "$list" --top link_reset_tb --seed 1 --threads 1 --build-threads 2 > "$log" 2>&1
sim=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
verdict=$(grep '^RESET CROSSING' "$log" | tail -1)
if [ "$sim" -eq 124 ]; then echo "FAIL: the simulation timed out (log: $log)"; exit 2; fi

# No verdict line means the bench did not build or did not finish.
if [ -z "$verdict" ]; then
    tail -10 "$log" | sed 's/^/  /'
    echo "FAIL: the bench ended with $sim and no verdict (log: $log)"
    exit 2
fi
grep '^ERROR: ' "$log"
sed -n '/^$/,/^simulated/p' "$log" | sed '/^$/d'
if [ "$sim" -eq 0 ] && [[ "$verdict" == "RESET CROSSING PASS"* ]]; then
    printf 'ok:   %s (%.0f s)\n' "${verdict#RESET CROSSING PASS: }" "$seconds"
    exit 0
fi
printf 'FAIL: %s (%.0f s; log: %s)\n' "${verdict#RESET CROSSING FAIL: }" "$seconds" "$log"
exit 1
