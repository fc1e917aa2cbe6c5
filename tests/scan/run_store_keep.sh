#!/bin/bash
# Store keep test on the final netlist: scan test leaves the mask store as it was
# --damage puts each macro clock gate's enable on the macro's ce_in net, without
# test_mode, in the copy that the bench simulates; the test must then fail.
# --exit-reset leaves test through the resets with the functional clocks running
# before the store is compared; --exit-zero first shifts zeros into every chain.
set -euo pipefail
cd "$(dirname "$0")/../.."

export STORE_KEEP_ODB=${STORE_KEEP_ODB:-build/cec/6_final.odb}
export STORE_KEEP_WORK=${STORE_KEEP_WORK:-build/own-checks/store_keep}
threads=${STORE_KEEP_THREADS:-4}
export STORE_KEEP_DAMAGE=0
bench_args=()
for arg in "$@"; do
    case $arg in
        --damage)
            export STORE_KEEP_DAMAGE=1
            STORE_KEEP_WORK=$STORE_KEEP_WORK-damaged
            ;;
        --exit-reset)
            bench_args+=(+exit_reset)
            STORE_KEEP_WORK=$STORE_KEEP_WORK-exit
            ;;
        --exit-zero)
            bench_args+=(+exit_zero)
            STORE_KEEP_WORK=$STORE_KEEP_WORK-exit-zero
            ;;
        *)
            echo "STORE KEEP FAIL unknown option $arg (--damage, --exit-reset, --exit-zero)"
            exit 1
            ;;
    esac
done

fail() {
    echo "STORE KEEP FAIL $*"
    exit 1
}
trap 'fail "stopped at line $LINENO"' ERR

rm -rf "$STORE_KEEP_WORK"
mkdir -p "$STORE_KEEP_WORK"

# Write the netlist, trace the chains and find the macros with their gates
echo "store_keep: writing the netlist of $STORE_KEEP_ODB"
openroad -no_init -no_splash -exit -threads "$threads" tests/scan/store_keep_netlist.tcl \
    > "$STORE_KEEP_WORK/netlist.log" 2>&1 \
    || { tail -5 "$STORE_KEEP_WORK/netlist.log"; fail "netlist step stopped (see $STORE_KEEP_WORK/netlist.log)"; }
grep '^store_keep_netlist:' "$STORE_KEEP_WORK/netlist.log" || true
for file in netlist.v store_keep.svh macros.svh; do
    [[ -s $STORE_KEEP_WORK/$file ]] || fail "no $file in $STORE_KEEP_WORK"
done

# Derive the cell models from Liberty
SCAN_WORK=$STORE_KEEP_WORK yosys -q -l "$STORE_KEEP_WORK/cells.log" -c tests/scan/scan_cells.tcl > /dev/null 2>&1 \
    || fail "cell models not written (see $STORE_KEEP_WORK/cells.log)"

# Build the bench
echo "store_keep: building the bench with Verilator"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --top-module store_keep_tb -I"$STORE_KEEP_WORK" -Mdir "$STORE_KEEP_WORK/obj" -o store_keep \
    tests/scan/store_keep_tb.sv "$STORE_KEEP_WORK/netlist.v" "$STORE_KEEP_WORK/cells.v" models/asap7_cells.sv \
    models/fakeram_256x64.sv models/fakeram7_256x32.sv > "$STORE_KEEP_WORK/build.log" 2>&1 \
    || { grep -m 5 '%Error' "$STORE_KEEP_WORK/build.log" || tail -5 "$STORE_KEEP_WORK/build.log"
         fail "Verilator build stopped (see $STORE_KEEP_WORK/build.log)"; }

# Load, shift and capture, compare
echo "store_keep: scan test"
status=0
timeout 900 "$STORE_KEEP_WORK/obj/store_keep" "${bench_args[@]}" > "$STORE_KEEP_WORK/sim.log" 2>&1 || status=$?
grep '^store_keep:' "$STORE_KEEP_WORK/sim.log" || true
(( status == 0 )) || fail "the bench ended with status $status (see $STORE_KEEP_WORK/sim.log)"
verdict=$(grep -E '^STORE KEEP (PASS|FAIL)' "$STORE_KEEP_WORK/sim.log" | tail -1 || true)
[[ -n $verdict ]] || fail "the bench printed no verdict (see $STORE_KEEP_WORK/sim.log)"
[[ $verdict == "STORE KEEP PASS" ]] || fail "${verdict#STORE KEEP FAIL }"
echo "STORE KEEP PASS"
