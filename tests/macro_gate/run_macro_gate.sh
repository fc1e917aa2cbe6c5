#!/bin/bash
# Macro clock gates at system level: the locked bench with a checker bound into
# both SRAM wrappers (tests/macro_gate/cec_macro_gate_check.sv). Each macro's
# gated clock edges must equal its access cycles, and a random word stands on
# each held macro output after a cycle without access, so that the bench's own
# comparison fails a design that uses a stale bank output.
#   tests/macro_gate/run_macro_gate.sh                 the design in rtl/
#   tests/macro_gate/run_macro_gate.sh --damage NAME   a copy of rtl/ with tests/macro_gate/NAME.patch
#   --no-deposit (after the above, for the self-test)  held outputs are not overwritten; the last line is
#       MACRO GATE PROBE PASS or FAIL, never the check's verdict
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${MACRO_GATE_WORK:-build/own-checks/macro_gate}
threads=${MACRO_GATE_THREADS:-4}
# Core periods in ns: the 1,200 MHz grade's and the 1,000 MHz grade's
periods=${MACRO_GATE_PERIODS:-0.832 1.0}
macros=18

fail() {
    echo "MACRO GATE FAIL $*"
    exit 1
}

damage=
deposit=1
while (( $# > 0 )); do
    case $1 in
        --damage)
            damage=${2-}
            [[ -n $damage ]] || fail "--damage needs a patch name"
            shift 2
            ;;
        --no-deposit)
            deposit=0
            shift
            ;;
        *) fail "unknown argument $1" ;;
    esac
done
defines=()
(( deposit )) || defines=(-DMACRO_GATE_NO_DEPOSIT)

command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
[[ $threads =~ ^[1-4]$ ]] || fail "MACRO_GATE_THREADS $threads is not 1 to 4"
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

read -ra period_list <<< "$periods"
(( ${#period_list[@]} > 0 )) || fail "no core period given"
for period in "${period_list[@]}"; do
    [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "core period $period is not a number"
done

# Design files, bench files and the bench's runs from design.json: a list under the keys given
read_design() {
    python3 -c 'import json, sys
value = json.load(open("design.json"))
for key in sys.argv[1:]:
    value = value[key]
print("\n".join(value))' "$@"
}
mapfile -t rtl_files < <(read_design files)
mapfile -t bench_files < <(read_design bench files)
mapfile -t runs < <(read_design bench plusargs)
(( ${#rtl_files[@]} > 0 && ${#bench_files[@]} > 0 && ${#runs[@]} > 0 )) || fail "design.json lists no files or runs"

# A damaged copy of the RTL, for the self-test
if [[ -n $damage ]]; then
    patch_file=tests/macro_gate/$damage.patch
    [[ -f $patch_file ]] || fail "no damage $patch_file"
    mkdir -p "$work/damaged" || fail "cannot make $work/damaged"
    cp -r rtl "$work/damaged/" || fail "cannot copy rtl"
    patch -d "$work/damaged" -p1 < "$patch_file" > "$work/patch.log" 2>&1 || fail "$patch_file does not apply"
    echo "macro_gate: damage $damage on a copy of rtl/ in $work/damaged"
    for i in "${!rtl_files[@]}"; do
        rtl_files[i]=$work/damaged/${rtl_files[i]}
    done
fi
for file in "${rtl_files[@]}" "${bench_files[@]}" tests/macro_gate/cec_macro_gate_check.sv; do
    [[ -f $file ]] || fail "$file not found"
done

# Build the bench with the checker bound into the wrappers
echo "macro_gate: building in $work"
timeout 900 verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --x-initial unique --x-assign unique -j "$threads" --Mdir "$work/obj" --top-module cec_tb -o bench \
    "${defines[@]}" "${rtl_files[@]}" "${bench_files[@]}" tests/macro_gate/cec_macro_gate_check.sv > "$work/build.log" 2>&1 \
    || fail "verilator stopped (see $work/build.log)"

# Judge one run's log: the locked bench's verdict, then the counts of every macro
judge() {
    local log=$1 status=$2
    local last paths
    (( status == 0 )) || { echo "exit status $status $(grep -m1 '^%Error\|^\[[0-9]*\] %Error' "$log")"; return; }
    grep -q '^BENCH FAIL' "$log" && { grep -m1 '^BENCH FAIL' "$log"; return; }
    grep -q '^%Error\|Assertion failed' "$log" && { echo "error: $(grep -m1 '^%Error\|Assertion failed' "$log")"; return; }
    last=$(grep -v '^- \|^macro_gate: ' "$log" | tail -1)
    [[ $last == "BENCH PASS" ]] || { echo "the bench's last line is '$last', not BENCH PASS"; return; }
    paths=$(awk '/^macro_gate: / && $3 == "accesses" { print $2 }' "$log" | sort -u | wc -l)
    (( paths == macros )) || { echo "$paths macros reported, expected $macros"; return; }
    awk '/^macro_gate: / && $3 == "accesses" {
            if ($4 !~ /^[0-9]+$/ || $6 !~ /^[0-9]+$/) { print "unparsed line: " $0; exit }
            if ($6 != $4) { print "edge count: " $2 " has " $6 " macro clock edges for " $4 " access cycles"; exit }
            if ($4 == 0) { print "no access: " $2 " saw no access cycle"; exit }
        }' "$log"
}

# Run every plusargs entry at each period, up to four at a time
echo "macro_gate: ${#runs[@]} runs at each of the periods ${period_list[*]} ns"
names=()
for period in "${period_list[@]}"; do
    for run in "${runs[@]}"; do
        name="$(echo "$run" | tr -d '+' | tr ' ' ','),period_ns=$period"
        names+=("$name")
        (
            timeout 120 "$work/obj/bench" +verilator+seed+1 $run +period_ns="$period" > "$work/run.$name.log" 2>&1
            echo $? > "$work/run.$name.status"
        ) &
        while (( $(jobs -rp | wc -l) >= threads )); do
            wait -n
        done
    done
done
wait

failed=()
for name in "${names[@]}"; do
    log=$work/run.$name.log
    status=$(cat "$work/run.$name.status" 2> /dev/null || echo missing)
    [[ $status =~ ^[0-9]+$ ]] || status=255
    reason=$(judge "$log" "$status")
    if [[ -n $reason ]]; then
        echo "macro_gate: $name: FAIL $reason"
        failed+=("$name: $reason")
    else
        accesses=$(awk '/^macro_gate: / && $3 == "accesses" { sum += $4 } END { print sum }' "$log")
        deposits=$(awk '/^macro_gate: / && $3 == "accesses" { sum += $8 } END { print sum }' "$log")
        echo "macro_gate: $name: BENCH PASS, $macros macros, edges equal accesses ($accesses in all), $deposits held outputs overwritten"
    fi
done

# Print the counts of the first run of each period
for period in "${period_list[@]}"; do
    name="$(echo "${runs[0]}" | tr -d '+' | tr ' ' ','),period_ns=$period"
    echo "macro_gate: counts of $name:"
    grep '^macro_gate: .* accesses ' "$work/run.$name.log" | sed 's/^macro_gate: /- /' || echo "- none printed"
done

if (( ! deposit )); then
    (( ${#failed[@]} == 0 )) || { echo "MACRO GATE PROBE FAIL without overwritten outputs: ${failed[0]}"; exit 1; }
    echo "MACRO GATE PROBE PASS without overwritten outputs (not a check)"
    exit 0
fi
(( ${#failed[@]} == 0 )) || fail "${#failed[@]} of ${#names[@]} runs; first: ${failed[0]}"
echo "MACRO GATE PASS"
