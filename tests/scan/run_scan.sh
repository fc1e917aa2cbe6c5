#!/bin/bash
# Scan flush on the final netlist
set -euo pipefail
cd "$(dirname "$0")/../.."

export SCAN_ODB=${SCAN_ODB:-build/cec/6_final.odb}
export SCAN_CHAIN_LIST=${SCAN_CHAIN_LIST-build/cec/scan_chains.txt}
export SCAN_WORK=${SCAN_WORK:-build/own-checks/scan}
export SCAN_PATCH=${SCAN_PATCH-}
threads=${SCAN_THREADS:-4}
export SCAN_DAMAGE=0
if [[ "${1:-}" == "--damage" ]]; then
    export SCAN_DAMAGE=1
    SCAN_WORK=$SCAN_WORK-damaged
fi

fail() {
    echo "SCAN FAIL $*"
    exit 1
}
trap 'fail "stopped at line $LINENO"' ERR

rm -rf "$SCAN_WORK"
mkdir -p "$SCAN_WORK"

# Write the netlist and trace the chains
echo "scan: writing the netlist of $SCAN_ODB"
openroad -no_init -no_splash -exit -threads "$threads" tests/scan/scan_netlist.tcl \
    > "$SCAN_WORK/netlist.log" 2>&1 || { tail -5 "$SCAN_WORK/netlist.log"; fail "netlist step stopped (see $SCAN_WORK/netlist.log)"; }
grep '^scan_netlist:' "$SCAN_WORK/netlist.log" || true
[[ -s $SCAN_WORK/netlist.v && -s $SCAN_WORK/chains.svh ]] || fail "no netlist or chain parameters in $SCAN_WORK"

# Derive the cell models from Liberty
yosys -q -l "$SCAN_WORK/cells.log" -c tests/scan/scan_cells.tcl > /dev/null 2>&1 \
    || fail "cell models not written (see $SCAN_WORK/cells.log)"
grep '^scan_cells:' "$SCAN_WORK/cells.log" || true

# Build the bench
echo "scan: building the bench with Verilator"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --top-module scan_flush_tb -I"$SCAN_WORK" -Mdir "$SCAN_WORK/obj" -o scan_flush \
    tests/scan/scan_flush_tb.sv "$SCAN_WORK/netlist.v" "$SCAN_WORK/cells.v" models/asap7_cells.sv \
    models/fakeram_256x64.sv models/fakeram7_256x32.sv > "$SCAN_WORK/build.log" 2>&1 \
    || { grep -m 5 '%Error' "$SCAN_WORK/build.log" || tail -5 "$SCAN_WORK/build.log"; fail "Verilator build stopped (see $SCAN_WORK/build.log)"; }

# Shift the pattern
echo "scan: shifting"
status=0
timeout 900 "$SCAN_WORK/obj/scan_flush" > "$SCAN_WORK/sim.log" 2>&1 || status=$?
grep '^scan:' "$SCAN_WORK/sim.log" || true
(( status == 0 )) || fail "the bench ended with status $status (see $SCAN_WORK/sim.log)"
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$SCAN_WORK/sim.log" | tail -1 || true)
[[ -n $verdict ]] || fail "the bench printed no verdict (see $SCAN_WORK/sim.log)"
[[ $verdict == "SCAN PASS" ]] || fail "${verdict#SCAN FAIL }"
echo "SCAN PASS"
