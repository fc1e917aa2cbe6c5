#!/bin/bash
# Mask stream loader alone: ms_tready cycle by cycle against release 1.2's port
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${LOADER_READY_WORK:-build/own-checks/loader_ready}
# LOADER_READY_RTL names another folder with cec_loader.sv, for the self-test
rtl=${LOADER_READY_RTL:-rtl}
seed=${LOADER_READY_SEED:-1}
jobs=${LOADER_READY_JOBS:-2}

fail() {
    echo "LOADER READY FAIL $*"
    exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
[[ -f $rtl/cec_loader.sv ]] || fail "$rtl/cec_loader.sv not found"
[[ $seed =~ ^[0-9]+$ ]] || fail "LOADER_READY_SEED $seed is not a number"
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# Build the loader with the unit bench
echo "loader_ready: building in $work"
timeout 600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --x-initial unique --x-assign unique --build-jobs "$jobs" --Mdir "$work/obj" \
    --top-module cec_loader_ready_unit -o unit \
    "$rtl/cec_loader.sv" tests/loader_ready/cec_loader_ready_unit.sv > "$work/build.log" 2>&1 \
    || fail "verilator stopped (see $work/build.log)"

# Run and judge the last line
echo "loader_ready: running, seed $seed"
timeout 120 "$work/obj/unit" +seed="$seed" > "$work/run.log" 2>&1 \
    || fail "the run ended with an error or timed out (see $work/run.log)"
grep '^loader_ready:\|^LOADER READY FAIL' "$work/run.log"
[[ $(grep -v '^- ' "$work/run.log" | tail -1) == "LOADER READY PASS" ]] || fail "see $work/run.log"
echo "LOADER READY PASS"
