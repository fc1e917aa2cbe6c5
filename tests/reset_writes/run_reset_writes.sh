#!/bin/bash
# Store writes through a core reset: the whole cec top with the macro models, through a
# dictionary-words record and a fill cut by rst_core_n at every offset (cec_reset_writes_tb.sv)
#   tests/reset_writes/run_reset_writes.sh                 the design in rtl/
#   tests/reset_writes/run_reset_writes.sh --damage NAME   a copy of rtl/ with tests/reset_writes/NAME.patch
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${RESET_WRITES_WORK:-build/own-checks/reset_writes}
jobs=${RESET_WRITES_JOBS:-2}
seed=${RESET_WRITES_SEED:-1}
# Core periods in ns: the 1,200 MHz grade's and the 1,000 MHz grade's
periods=${RESET_WRITES_PERIODS:-0.832 1.0}

fail() {
    echo "RESET WRITES FAIL $*"
    exit 1
}

damage=
while (( $# > 0 )); do
    case $1 in
        --damage)
            damage=${2-}
            [[ -n $damage ]] || fail "--damage needs a patch name"
            shift 2
            ;;
        *) fail "unknown argument $1" ;;
    esac
done

command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
[[ $seed =~ ^[0-9]+$ ]] || fail "RESET_WRITES_SEED $seed is not a number"
read -ra period_list <<< "$periods"
(( ${#period_list[@]} > 0 )) || fail "no core period given"
for period in "${period_list[@]}"; do
    [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "core period $period is not a number"
done
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# Design files from design.json; the cell and macro models of the locked bench
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
(( ${#rtl_files[@]} > 0 )) || fail "design.json lists no files"
models=(models/asap7_cells.sv models/fakeram_256x64.sv models/fakeram7_256x32.sv)

# A damaged copy of the RTL, for the self-test
if [[ -n $damage ]]; then
    patch_file=tests/reset_writes/$damage.patch
    [[ -f $patch_file ]] || fail "no damage $patch_file"
    mkdir -p "$work/damaged" || fail "cannot make $work/damaged"
    cp -r rtl "$work/damaged/" || fail "cannot copy rtl"
    patch -d "$work/damaged" -p1 < "$patch_file" > "$work/patch.log" 2>&1 || fail "$patch_file does not apply"
    echo "reset_writes: damage $damage on a copy of rtl/ in $work/damaged"
    for i in "${!rtl_files[@]}"; do
        rtl_files[i]=$work/damaged/${rtl_files[i]}
    done
fi
for file in "${rtl_files[@]}" "${models[@]}" tests/reset_writes/cec_reset_writes_tb.sv; do
    [[ -f $file ]] || fail "$file not found"
done

# Build the top with the bench
echo "reset_writes: building in $work"
timeout 900 verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --x-initial unique --x-assign unique --build-jobs "$jobs" --Mdir "$work/obj" \
    --top-module cec_reset_writes_tb -o bench \
    "${rtl_files[@]}" "${models[@]}" tests/reset_writes/cec_reset_writes_tb.sv > "$work/build.log" 2>&1 \
    || fail "verilator stopped (see $work/build.log)"

# Run at each period and judge each run's last line
failed=()
for period in "${period_list[@]}"; do
    log=$work/run.period_ns=$period.log
    echo "reset_writes: running at a core period of $period ns, seed $seed"
    timeout 300 "$work/obj/bench" +verilator+seed+"$seed" +seed="$seed" +period_ns="$period" > "$log" 2>&1
    status=$?
    grep '^reset_writes: \(case\|core\|[0-9]\)' "$log" | sed "s/^reset_writes: /reset_writes: $period ns: /"
    grep -m 12 '^reset_writes: FAIL' "$log" | sed "s/^reset_writes: /reset_writes: $period ns: /"
    last=$(grep -v '^- ' "$log" | tail -1)
    if (( status != 0 )); then
        failed+=("$period ns: the run ended with status $status (see $log)")
    elif grep -q '^%Error\|Assertion failed' "$log"; then
        failed+=("$period ns: $(grep -m1 '^%Error\|Assertion failed' "$log")")
    elif [[ $last != "RESET WRITES PASS" ]]; then
        failed+=("$period ns: ${last#RESET WRITES FAIL }")
    fi
done
(( ${#failed[@]} == 0 )) || fail "${failed[0]}"
echo "RESET WRITES PASS"
