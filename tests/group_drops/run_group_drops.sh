#!/bin/bash
# TAG_DROPS cases that the ports cannot reach
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${GROUP_DROPS_WORK:-build/own-checks/group_drops}
# GROUP_DROPS_RTL names another folder with the two units, for the self-test
rtl=${GROUP_DROPS_RTL:-rtl}

fail() {
    echo "GROUP DROPS FAIL $*"
    exit 1
}

rm -rf "$work"
mkdir -p "$work"

# Build the tagger and the registers with the unit bench
echo "group_drops: building in $work"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --x-initial unique --x-assign unique --Mdir "$work/obj" --top-module cec_group_drops_unit -o unit \
    "$rtl/cec_tagger.sv" "$rtl/cec_csr.sv" tests/group_drops/cec_group_drops_unit.sv > "$work/build.log" 2>&1 \
    || fail "verilator stopped (see $work/build.log)"

# Run and judge the last line
echo "group_drops: running"
timeout 300 "$work/obj/unit" > "$work/run.log" 2>&1 || fail "the run ended with an error (see $work/run.log)"
grep '^group_drops:\|^GROUP DROPS FAIL' "$work/run.log"
[[ $(grep -v '^- ' "$work/run.log" | tail -1) == "GROUP DROPS PASS" ]] || fail "see $work/run.log"
echo "GROUP DROPS PASS"
