#!/usr/bin/env bash
# Hand-off views of cec

# Stop at the first step or check that fails
set -eo pipefail

export FLOW_DIR=${FLOW_DIR:-flow}
export BUILD_DIR=${BUILD_DIR:?set BUILD_DIR to the folder of 6_final.odb}
export DESIGN_TOP=${DESIGN_TOP:-cec}
export THREADS=${THREADS:-4}
FUNC_SDC=${FUNC_SDC:-constraints/cec_func.sdc}
SHIFT_SDC=${SHIFT_SDC:-constraints/cec_shift.sdc}
HANDOFF_DIR=$BUILD_DIR/handoff
LOG_DIR=$BUILD_DIR/logs
OPENROAD="openroad -no_init -no_splash -exit -threads $THREADS"
mkdir -p "$LOG_DIR"

# Run one step in a fresh session and print its run time
run_step() {
    local name=$1
    local step=$2
    shift 2
    local start=$SECONDS
    env HANDOFF_STEP=$step "$@" $OPENROAD "$FLOW_DIR/handoff.tcl" 2>&1 | tee "$LOG_DIR/7_handoff_$name.log"
    echo "handoff: step $name took $((SECONDS - start)) s"
}

# Write the views
run_step gds gds
run_step lef lef
run_step netlist netlist
run_step spef spef
run_step sdc_func sdc HANDOFF_MODE=func HANDOFF_SDC="$FUNC_SDC"
run_step sdc_shift sdc HANDOFF_MODE=shift HANDOFF_SDC="$SHIFT_SDC"
for corner in SS TT FF; do
    run_step "model_$corner" model HANDOFF_CORNER=$corner
done

# Read them back
run_step check_sdc_func check-sdc HANDOFF_SDC_FILE="$HANDOFF_DIR/${DESIGN_TOP}_func.sdc" \
    HANDOFF_CLOCKS="core_clk cfg_clk bond_clk mask_clk rd_clk"
run_step check_sdc_shift check-sdc HANDOFF_SDC_FILE="$HANDOFF_DIR/${DESIGN_TOP}_shift.sdc" HANDOFF_CLOCKS=scan_clk
run_step check_lef check-lef HANDOFF_LEF="$HANDOFF_DIR/$DESIGN_TOP.lef"
run_step check_netlist check-netlist HANDOFF_NETLIST="$HANDOFF_DIR/$DESIGN_TOP.v"
run_step check_lib check-lib HANDOFF_LIB_DIR="$HANDOFF_DIR"
echo "handoff: views in $HANDOFF_DIR"
ls -l "$HANDOFF_DIR"
