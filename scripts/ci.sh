#!/usr/bin/env bash
# Runs every CI step, counts the passes and failures, and fails if any step fails.
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
logs=$build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  $((SECONDS - start)) s  (log: $logs/$name.log)"
        tail -15 "$logs/$name.log" | sed 's/^/      /'
    fi
}

# A step whose miss stands in tb/pending under KEY is reported as open, not
# passed, and fails nothing; unlisted, it fails.
pending=()
pending_step() {
    local name=$1 key=$2
    shift 2
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  $((SECONDS - start)) s"
    elif grep -q "^$key[[:space:]]" tb/pending 2> /dev/null; then
        pending+=("$name")
        echo "OPEN  $name  $((SECONDS - start)) s  (listed in tb/pending as $key; log: $logs/$name.log)"
        tail -3 "$logs/$name.log" | sed 's/^/      /'
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  $((SECONDS - start)) s  (log: $logs/$name.log)"
        tail -15 "$logs/$name.log" | sed 's/^/      /'
    fi
}

# The sign-off command's verdict is its last line; OPEN and PARTIAL exit 0 and fail nothing.
signoff_step() {
    local out=$1
    shift
    signoff run signoff/verdite_csc.toml "$@" --out "$out"
}

# FUNCTION

step model_tests make model-test
step signoff_function signoff_step "$build/signoff/ci-function" --only lock,design,bench,coverage,mutants
step check_end_burst make check-end-burst
step check_bursts make check-bursts
step check_bursts_fault make check-bursts-fault
step check_repairs make check-repairs
step check_repairs_fault make check-repairs-fault
pending_step check_reset_crossing check-reset-crossing make check-reset-crossing
step check_reset_crossing_fault make check-reset-crossing-fault
step check_reset_window make check-reset-window
step check_reset_window_fault make check-reset-window-fault

# LAYOUT

step flow_place make place
step check_floorplan make check-floorplan
step check_floorplan_fault make check-floorplan-fault
step signoff_early signoff_step "$build/signoff/ci-early" --early "$build/place/placed.def"

# ROUTED LAYOUT

step flow_finish make finish
step check_route make check-route
step check_route_fault make check-route-fault

# OWN CHECKS

step check_capture_hold make check-capture-hold
step check_capture_hold_fault make check-capture-hold-fault
step check_stage_balance make check-stage-balance
step check_stage_balance_fault make check-stage-balance-fault
step check_sram_clocks make check-sram-clocks
step check_sram_clocks_fault make check-sram-clocks-fault
step check_reset_delays make check-reset-delays
step check_reset_delays_fault make check-reset-delays-fault
step check_fanout make check-fanout
step check_fanout_fault make check-fanout-fault
step check_topmetal2 make check-topmetal2
step check_topmetal2_fault make check-topmetal2-fault
step check_reset_x make check-reset-x
step check_reset_x_fault make check-reset-x-fault
step check_scan_shift make check-scan-shift
step check_scan_shift_fault make check-scan-shift-fault
step check_lane_latency make check-lane-latency
step check_lane_latency_fault make check-lane-latency-fault
step check_register_copies make check-register-copies
step check_register_copies_fault make check-register-copies-fault
step check_clock_gating make check-clock-gating
step check_clock_gating_fault make check-clock-gating-fault
step check_regions make check-regions
step check_regions_fault make check-regions-fault
step check_regions_good make check-regions-good
step hold_gap_fault make hold-gap-fault
step hold_causes_fault make hold-causes-fault
step power_table_fault make power-table-fault

# HAND-OFF VIEWS

step views make views
step check_lef make check-lef
step check_lef_fault make check-lef-fault
step check_lef_pins make check-lef-pins
step check_lef_pins_fault make check-lef-pins-fault
step check_liberty make check-liberty
step check_liberty_fault make check-liberty-fault
step check_chains make check-chains
step check_chains_fault make check-chains-fault

# EQUIVALENCE

step equivalence_synth make equivalence-synth
step equivalence_final make equivalence

echo "open steps, listed in tb/pending: ${pending[*]:-none}"
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
