#!/bin/bash
# Four-state reset check on the synthesized netlist
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${XPROP_NETLIST:-build/cec/1_synth.v}
work=${XPROP_WORK:-build/own-checks/xprop}
cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
damage=0
if [[ "${1:-}" == "--damage" ]]; then
    damage=1
    work=$work-damaged
fi

fail() {
    echo "XPROP FAIL $*"
    exit 1
}
trap 'fail "stopped at line $LINENO"' ERR

[[ -f $netlist ]] || fail "no netlist $netlist"
ls $cell_dir/asap7sc7p5t_*.v >/dev/null 2>&1 || fail "no cell models in $cell_dir"
rm -rf "$work"
mkdir -p "$work/cells"

# Copy the kit's cell models, once for each threshold flavour
# The kit ships RVT models only; the other flavours differ in timing, not function.
for model in $cell_dir/asap7sc7p5t_*.v; do
    name=$(basename "$model" .v)
    for flavour in R L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$work/cells/${name}_$flavour.v"
    done
done
echo "xprop: cell models copied to $work/cells"

# Leave cfg_irq undriven in a damaged copy of the netlist
if (( damage )); then
    sed 's/\.Y(cfg_irq)/.Y(cfg_irq_open)/' "$netlist" > "$work/netlist.v"
    [[ $(grep -c 'cfg_irq_open' "$work/netlist.v") == 1 ]] || fail "the damage found no single driver of cfg_irq"
    netlist=$work/netlist.v
    echo "xprop: damaged copy $netlist with cfg_irq undriven"
fi

# Compile the bench, the netlist, the macro models and the cells
echo "xprop: compiling $netlist"
if ! iverilog -g2012 -o "$work/sim" -s cec_xprop_tb tests/xprop/cec_xprop_tb.v "$netlist" \
        models/fakeram_256x64.sv models/fakeram7_256x32.sv "$work"/cells/*.v > "$work/compile.log" 2>&1; then
    tail -20 "$work/compile.log"
    fail "iverilog stopped (see $work/compile.log)"
fi

# Simulate
echo "xprop: simulating"
status=0
timeout 600 vvp -n "$work/sim" > "$work/sim.log" 2>&1 || status=$?
(( status == 0 )) || fail "vvp ended with status $status (see $work/sim.log)"
grep -m 1 '^xprop:' "$work/sim.log" || true
grep -m 1 '^XPROP FAIL cycle' "$work/sim.log" | sed 's/^XPROP FAIL /xprop: first unknown control output at /' || true

# Count the cycles in which each control output was unknown
awk '/^XPROP FAIL cycle/ {
        for (i = 4; i <= NF; i++) {
            split($i, pair, "=")
            if (pair[2] ~ /[xXzZ]/) count[pair[1]]++
        }
    }
    END {
        for (name in count) printf "xprop: %s unknown in %d checked cycles\n", name, count[name]
    }' "$work/sim.log" | sort

verdict=$(grep -E '^XPROP (PASS|FAIL [0-9]+ cycles)' "$work/sim.log" | tail -1 || true)
[[ -n $verdict ]] || fail "the bench printed no verdict (see $work/sim.log)"
[[ $verdict == "XPROP PASS" ]] || fail "${verdict#XPROP FAIL } (see $work/sim.log)"
echo "XPROP PASS"
