#!/usr/bin/env bash
# Fails unless the sign-off command and the four flow tools are on PATH.
set -u

missing=""
for command in signoff gatesyn laypnr poppy eqcheck; do
    command -v "$command" > /dev/null || missing="$missing $command"
done
if [ -n "$missing" ]; then
    echo "missing tools:$missing"
    exit 1
fi
echo "tools present: signoff gatesyn laypnr poppy eqcheck"
