#!/bin/bash
# Directed cases on the whole top with its SRAM wrappers and macro models, assertions on
#   tests/top_directed/run_top_directed.sh CASE
# CASE is one of
#   mask_clk_reset  a second core reset 1 to 40 core cycles after a release: mask_clk high
#                   phases of two core cycles, low phases of two or more
#   subframe_entry  tg_sof while entry 0 is read after the enable: SUBFRAME reads 0x0000
#   scan_entry      scan test entered with the functional clocks stopped in a recipe read:
#                   no SRAM wrapper assertion, no macro clock edge
# Each case runs at both core periods and ends with its own PASS or FAIL line.
set -uo pipefail
cd "$(dirname "$0")/../.."

case_name=${1-}
case $case_name in
    mask_clk_reset) verdict="MASK CLK RESET" ;;
    subframe_entry) verdict="SUBFRAME ENTRY" ;;
    scan_entry) verdict="SCAN ENTRY" ;;
    *)
        echo "TOP DIRECTED FAIL unknown case '$case_name' (mask_clk_reset, subframe_entry or scan_entry)"
        exit 1
        ;;
esac

work=${TOP_DIRECTED_WORK:-build/own-checks/$case_name}
# TOP_DIRECTED_RTL names another folder with the design's files, for the self-test
rtl=${TOP_DIRECTED_RTL:-rtl}
jobs=${TOP_DIRECTED_JOBS:-4}
# Core periods in ns: the 1,200 MHz grade's and the 1,000 MHz grade's
periods=${TOP_DIRECTED_PERIODS:-0.832 1.0}
label=$case_name

fail() {
    echo "$verdict FAIL $*"
    exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
[[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "TOP_DIRECTED_JOBS $jobs is not a number"
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# The design's files from design.json, taken from the RTL folder; the macro and cell models
mapfile -t rtl_files < <(python3 -c 'import json, os, sys
for name in json.load(open("design.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.basename(name)))' "$rtl")
(( ${#rtl_files[@]} > 0 )) || fail "design.json lists no files"
models=(models/asap7_cells.sv models/fakeram_256x64.sv models/fakeram7_256x32.sv)
for file in "${rtl_files[@]}" "${models[@]}" tests/top_directed/cec_top_directed_tb.sv; do
    [[ -f $file ]] || fail "$file not found"
done

# Build the top with the bench, assertions on
echo "$label: building in $work (design files from $rtl/)"
timeout 900 verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --x-initial unique --x-assign unique -j "$jobs" --Mdir "$work/obj" --top-module cec_top_directed_tb -o bench \
    "${rtl_files[@]}" "${models[@]}" tests/top_directed/cec_top_directed_tb.sv > "$work/build.log" 2>&1 \
    || fail "verilator stopped (see $work/build.log)"

# Run at each period and judge each log: an assertion or error, then the bench's last line
read -ra period_list <<< "$periods"
(( ${#period_list[@]} > 0 )) || fail "no core period given"
failures=()
for period in "${period_list[@]}"; do
    [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "core period $period is not a number"
    log=$work/run.period_$period.log
    echo "$label: running at a core period of $period ns"
    timeout 300 "$work/obj/bench" +verilator+seed+1 +verilator+error+limit+100 +case="$case_name" +period_ns="$period" \
        > "$log" 2>&1
    status=$?
    grep "^$case_name: " "$log" | sed "s/^/- /"
    # Name every assertion that failed, with the time of its first failure (whole ns)
    grep 'Assertion failed in ' "$log" | sed 's/^\[\([0-9]*\)\] .*Assertion failed in \([^:]*\):.*/\2 \1/' \
        | awk '!seen[$1]++ { printf "- assertion %s failed at %d ns\n", $1, $2 / 1000 }'
    reason=
    if grep -q 'Assertion failed\|^%Error\|^\[[0-9]*\] %Error' "$log"; then
        reason="$(grep -c 'Assertion failed' "$log") assertion failures; first: $(grep -m1 'Assertion failed\|%Error' "$log" | sed 's/^\[[0-9]*\] //')"
    elif grep -q "^$verdict FAIL" "$log"; then
        reason="$(grep -m1 "^$verdict FAIL" "$log" | sed "s/^$verdict FAIL //")"
    elif (( status != 0 )); then
        reason="the run ended with status $status (see $log)"
    elif [[ $(grep -v "^- \|^$case_name: \|^top_directed: " "$log" | tail -1) != "$verdict PASS" ]]; then
        reason="no PASS line (see $log)"
    fi
    if [[ -n $reason ]]; then
        echo "$label: period $period ns: FAIL $reason"
        failures+=("period $period ns: $reason")
    else
        echo "$label: period $period ns: PASS"
    fi
done

(( ${#failures[@]} == 0 )) || fail "${#failures[@]} of ${#period_list[@]} runs; first: ${failures[0]}"
echo "$verdict PASS"
