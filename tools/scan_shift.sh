#!/usr/bin/env bash
# usage: tools/scan_shift.sh NETLIST CHAIN_ORDER WORK_DIR
set -u
cd "$(dirname "$0")/.."
netlist=$1
chains=$2
work=$3
for file in "$netlist" "$chains"; do
    if [ ! -r "$file" ]; then echo "FAIL: cannot read $file"; exit 2; fi
done
mkdir -p "$work"
rm -f "$work/bench.sv" "$work/sim.log"

order=0
python3 scripts/scan_shift_bench.py --chains "$chains" --netlist "$netlist" --bench "$work/bench.sv" || order=$?
if [ ! -s "$work/bench.sv" ]; then echo "check_scan_shift: no bench written"; exit 1; fi

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
printf '%s\n' -DFUNCTIONAL \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    "$kit"/sg13g2_sram/verilog/RM_IHPSG13_{2P_512x32,2P_1024x32,1P_1024x64}_c2_bm_bist.v \
    "$(realpath "$netlist")" "$(realpath "$work/bench.sv")" > "$work/files.f"

# Poppy starts every cell from X. The netlist carries no delays, so specify
# blocks are switched off.
timeout 600 poppy sim -f "$work/files.f" --top scan_shift_tb -nospecify --seed 1 > "$work/sim.log" 2>&1
sim=$?
grep -E '^(FAIL|SCAN)|ERROR' "$work/sim.log"
if [ "$sim" -eq 124 ]; then echo "check_scan_shift: the simulation timed out"; exit 2; fi
if grep -q '^SCAN PASS' "$work/sim.log" && [ "$sim" -eq 0 ]; then
    [ "$order" -eq 0 ] && { echo "check_scan_shift: all chains shift as stated in $chains"; exit 0; }
    echo "check_scan_shift: the chains shift but the chain order misses its targets"
    exit 1
fi
if grep -q 'SCAN FAIL' "$work/sim.log"; then echo "check_scan_shift: chains fail in $netlist"; exit 1; fi
echo "check_scan_shift: the simulation ended with $sim and no verdict (log: $work/sim.log)"
tail -5 "$work/sim.log"
exit 2
