#!/usr/bin/env bash
# usage: tools/reset_crossing.sh FILE_LIST LOG [TOP VERDICT]
# Runs one of the link's own benches (the reset crossing bench by default) and
# judges it by its last line starting with VERDICT, then PASS or FAIL.
set -u
list=$1
log=$2
top=${3:-link_reset_tb}
label=${4:-RESET CROSSING}
if [ ! -r "$list" ]; then echo "FAIL: cannot read $list"; exit 2; fi
mkdir -p "$(dirname "$log")"

start=$(date +%s.%N)
timeout 300 poppy sim -f "$list" --top "$top" --seed 1 --threads 1 --build-threads 2 > "$log" 2>&1
sim=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
verdict=$(grep "^$label" "$log" | tail -1)
if [ "$sim" -eq 124 ]; then echo "FAIL: the simulation timed out (log: $log)"; exit 2; fi

# No verdict line means the bench did not build or did not finish.
if [ -z "$verdict" ]; then
    tail -10 "$log" | sed 's/^/  /'
    echo "FAIL: the bench ended with $sim and no verdict (log: $log)"
    exit 2
fi
grep '^ERROR: ' "$log"
grep -E '^(ok: |FAIL: )' "$log"
sed -n '/^$/,/^simulated/p' "$log" | sed '/^$/d'
if [ "$sim" -eq 0 ] && [[ "$verdict" == "$label PASS"* ]]; then
    printf 'ok:   %s (%.0f s)\n' "${verdict#"$label PASS: "}" "$seconds"
    exit 0
fi
printf 'FAIL: %s (%.0f s; log: %s)\n' "${verdict#"$label FAIL: "}" "$seconds" "$log"
exit 1
