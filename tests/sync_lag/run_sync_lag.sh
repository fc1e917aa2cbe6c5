#!/bin/bash
# Tag FIFO resets with late synchronizers
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${SYNC_LAG_WORK:-build/own-checks/sync_lag}
jobs=${SYNC_LAG_JOBS:-4}
late_cycles=${SYNC_LAG_CYCLES:-1}
names=(u_write_gray_sync u_write_request_sync u_write_ack_sync u_read_gray_sync u_read_request_sync u_read_ack_sync)
seeds=(5 6 8)

fail() {
    echo "SYNC LAG FAIL $*"
    exit 1
}

# Pick the tag FIFO: the RTL, or a copy with the change of a surviving mutant
# --damage applies mutant 110 with the write pointer synchronizer three cycles late, the smallest lag
# at which its change shows, and the check must then fail.
mutant=""
only_pointer=0
case "${1:-}" in
    "") ;;
    --mutant) mutant=${2:-}; work=$work-mutant$mutant ;;
    --damage) mutant=110; late_cycles=3; only_pointer=1; work=$work-damaged ;;
    *) fail "usage: tests/sync_lag/run_sync_lag.sh [--mutant 0|110 | --damage]" ;;
esac
[[ $late_cycles =~ ^[1-3]$ ]] || fail "SYNC_LAG_CYCLES $late_cycles outside 1 to 3"
rm -rf "$work"
mkdir -p "$work"

# Take the design and bench files from design.json, with the lag model for rtl/cec_sync.sv
mapfile -t files < <(python3 -c '
import json
design = json.load(open("design.json"))
for name in design["files"] + design["bench"]["files"]:
    print(name)
') || fail "design.json unreadable"
swapped=0
for index in "${!files[@]}"; do
    if [[ ${files[$index]} == rtl/cec_sync.sv ]]; then
        files[$index]=tests/sync_lag/cec_sync_lag.sv
        swapped=$((swapped + 1))
    fi
done
(( swapped == 1 )) || fail "rtl/cec_sync.sv listed $swapped times in design.json"

# Apply the mutant's change to a copy
if [[ -n $mutant ]]; then
    case $mutant in
        0)
            # write_ack_synced stuck at 0 in read_release
            sed 's/assign read_release = !read_request \&\& !write_ack_synced \&\& !read_ack;/assign read_release = !read_request \&\& !read_ack;/' \
                rtl/cec_tag_fifo.sv > "$work/cec_tag_fifo.sv"
            ;;
        110)
            # the pointer term of read_ack stuck at 0
            sed "s/(write_request_synced || (read_ack \&\& write_gray_synced != 5'd0))/(write_request_synced)/" \
                rtl/cec_tag_fifo.sv > "$work/cec_tag_fifo.sv"
            ;;
        *)
            fail "no change known for mutant $mutant"
            ;;
    esac
    [[ $(diff rtl/cec_tag_fifo.sv "$work/cec_tag_fifo.sv" | grep -c '^>') == 1 ]] || fail "the change of mutant $mutant matched no single line"
    for index in "${!files[@]}"; do
        [[ ${files[$index]} == rtl/cec_tag_fifo.sv ]] && files[$index]=$work/cec_tag_fifo.sv
    done
    echo "sync_lag: tag FIFO with the change of mutant $mutant in $work/cec_tag_fifo.sv"
fi

# List every set of lagging instances, each with one of the reset seeds
cases=()
if (( only_pointer )); then
    cases+=("u_write_gray_sync 5")
else
    for (( mask = 1; mask < 64; mask++ )); do
        selected=""
        for bit in 0 1 2 3 4 5; do
            (( (mask >> bit) & 1 )) && selected+="${selected:+,}${names[$bit]}"
        done
        cases+=("$selected ${seeds[$((mask % 3))]}")
    done
fi

# Build the bench once
echo "sync_lag: building the bench in $work"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    -j "$jobs" --Mdir "$work/obj" --top-module cec_tb -o bench "${files[@]}" > "$work/build.log" 2>&1 \
    || fail "verilator stopped (see $work/build.log)"

# Run one case and judge its log
run_case() {
    local number=$1 selected=$2 seed=$3
    local log=$work/case$number.log
    local expected applied verdict
    timeout 120 "$work/obj/bench" +test=resets +seed="$seed" +sync_lag="$selected" \
        +sync_lag_cycles="$late_cycles" +period_ns=1.0 > "$log" 2>&1
    expected=$(tr ',' '\n' <<< "$selected" | wc -l)
    applied=$(grep -c "^cec_sync_lag: .* resolves $late_cycles cycles late" "$log")
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | head -1)
    if (( applied != expected )); then
        echo "sync_lag: case $number $selected: lag applied to $applied of $expected instances (see $log)"
    elif [[ $verdict != "BENCH PASS" || $(grep -v '^- ' "$log" | tail -1) != "BENCH PASS" ]]; then
        echo "sync_lag: case $number $selected +$late_cycles seed $seed: ${verdict:-no verdict} (see $log)"
    else
        echo "sync_lag: case $number $selected +$late_cycles seed $seed: pass"
    fi
}

# Run the cases, a few at a time
echo "sync_lag: ${#cases[@]} runs of test=resets, lagging instances $late_cycles cycles late"
number=0
for entry in "${cases[@]}"; do
    number=$((number + 1))
    read -r selected seed <<< "$entry"
    run_case "$number" "$selected" "$seed" >> "$work/results.txt" &
    while (( $(jobs -rp | wc -l) >= jobs )); do
        wait -n
    done
done
wait
sort -t' ' -k3n "$work/results.txt"

passed=$(grep -c ': pass$' "$work/results.txt")
(( passed == ${#cases[@]} )) || fail "$((${#cases[@]} - passed)) of ${#cases[@]} runs failed"
echo "SYNC LAG PASS ${#cases[@]} runs"
