#!/usr/bin/env bash
# usage: check_sum.sh SHA256 FILE
set -u
expected=$1
file=$2
if [ ! -r "$file" ]; then echo "FAIL: cannot read $file"; exit 2; fi
found=$(sha256sum "$file" | cut -d' ' -f1)
if [ "$found" != "$expected" ]; then
    echo "FAIL: $file has sha256 $found, not the released $expected"
    exit 1
fi
echo "ok:   $file is the released layout (sha256 $expected)"
