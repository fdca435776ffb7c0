#!/usr/bin/env bash
# usage: tools/check_chains.sh NETLIST CHAIN_ORDER LIBERTY WORK_DIR
set -u
cd "$(dirname "$0")/.."
netlist=$1
chains=$2
liberty=$3
work=$4

# The chain order is traced through the netlist first. The shift simulation
# then runs whatever the trace found, since it sees faults that a trace cannot
# (a stuck scan enable) and misses the order of the flops.
python3 scripts/check_chains.py --netlist "$netlist" --chains "$chains" --liberty "$liberty"
trace=$?
tools/scan_shift.sh "$netlist" "$chains" "$work"
shift_status=$?

if [ "$trace" -gt 1 ] || [ "$shift_status" -gt 1 ]; then
    echo "check_chains: could not run (trace $trace, shift $shift_status)"
    exit 2
fi
if [ "$trace" -ne 0 ] || [ "$shift_status" -ne 0 ]; then
    echo "check_chains: $chains does not hold the chains of $netlist"
    exit 1
fi
echo "check_chains: $chains holds the chains of $netlist, and they shift"
