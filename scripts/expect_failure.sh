#!/usr/bin/env bash
# usage: expect_failure.sh NAME EXPECTED LOG COMMAND...
# Passes only when COMMAND exits with 1 and its output holds every line of EXPECTED.
set -u
name=$1
expected=$2
log=$3
shift 3
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
if [ "$status" -ne 1 ]; then
    echo "$name ended with $status on its fault case, not 1 (log: $log)"
    tail -5 "$log"
    exit 1
fi
missing=0
while IFS= read -r line; do
    [ -z "$line" ] && continue
    if ! grep -F -q -- "$line" "$log"; then
        [ "$missing" -eq 0 ] && echo "$name missed on its fault case (log: $log):"
        echo "  $line"
        missing=$((missing + 1))
    fi
done < "$expected"
[ "$missing" -eq 0 ] || exit 1
grep '^FAIL' "$log" | sed 's/^/  /'
echo "$name refused its fault case as expected"
