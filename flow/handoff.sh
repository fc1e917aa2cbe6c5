#!/usr/bin/env bash
# Hand-off views of cec

# Stop at the first step or check that fails
set -eo pipefail

export FLOW_DIR=${FLOW_DIR:-flow}
export BUILD_DIR=${BUILD_DIR:?set BUILD_DIR to the folder of 6_final.odb}
export DESIGN_TOP=${DESIGN_TOP:-cec}
export THREADS=${THREADS:-4}
# The grade: its level names the constraints and the folder of its views
LEVEL=${HANDOFF_LEVEL:-cec}
export CORE_PERIOD_PS=${CORE_PERIOD_PS:?set CORE_PERIOD_PS to the core period of the grade in ps}
FUNC_SDC=${FUNC_SDC:-constraints/${LEVEL}_func.sdc}
SHIFT_SDC=${SHIFT_SDC:-constraints/${LEVEL}_shift.sdc}
CLOCK_REPORT=${CLOCK_REPORT:-build/reports/$LEVEL/clock_report.rst}
CELLS_REPORT=${CELLS_REPORT:-build/reports/cell_shares.rst}
export HANDOFF_DIR=$BUILD_DIR/handoff/$LEVEL
export HANDOFF_CHECK_DIR=$BUILD_DIR/handoff_check/$LEVEL
CHECK_DIR=$HANDOFF_CHECK_DIR
LOG_DIR=$BUILD_DIR/logs/handoff_$LEVEL

# Clock ports of both modes; in each mode the other mode's clocks are held off
export HANDOFF_CLOCK_PORTS="core_clk cfg_clk rd_clk scan_clk"
OPENROAD="openroad -no_init -no_splash -exit -threads $THREADS"
mkdir -p "$LOG_DIR"

# Run one step in a fresh session and print its run time
run_step() {
    local name=$1
    local step=$2
    shift 2
    local start=$SECONDS
    local status=0
    env HANDOFF_STEP=$step "$@" $OPENROAD "$FLOW_DIR/handoff.tcl" 2>&1 | tee "$LOG_DIR/7_handoff_$name.log" \
        || status=$?
    echo "handoff: step $name took $((SECONDS - start)) s"
    return $status
}

# Run a check that the self-test expects to fail, with its output in its log alone
# Its failure lines would otherwise read like those of a real check.
run_provoked() {
    local name=$1
    shift
    local log=$LOG_DIR/7_handoff_$name.log
    local start=$SECONDS
    local status=0
    env HANDOFF_STEP=check-model "$@" $OPENROAD "$FLOW_DIR/handoff.tcl" > "$log" 2>&1 || status=$?
    local count
    count=$(sed -n 's/.*every arc within .* (\([0-9]*\) failures)$/\1/p' "$log" | tail -1)
    echo "handoff: selftest: step $name took $((SECONDS - start)) s, status $status, ${count:-no count of} failures," \
        "log $log"
    return $status
}

# Name the model of a mode and corner
model_name() {
    if [ "$1" = func ]; then
        echo "${DESIGN_TOP}_$2"
    else
        echo "${DESIGN_TOP}_$1_$2"
    fi
}

# Run the self-test alone: the model check must fail on damaged copies of two late models and an early one,
# and the pair check on a late model paired with itself
if [ "${HANDOFF_SELFTEST:-0}" = 1 ]; then
    mkdir -p "$CHECK_DIR/selftest"
    for model in "func SS late" "shift FF late" "func FF early"; do
        read -r mode corner side <<< "$model"
        name=$(model_name $mode $corner)
        lib=$name
        if [ "$side" = early ]; then
            lib=${name}_early
        fi
        damaged=$CHECK_DIR/selftest/${lib}_damaged.lib
        run_step "damage_$lib" damage-model HANDOFF_MODEL="$HANDOFF_DIR/$lib.lib" HANDOFF_DAMAGED="$damaged" \
            HANDOFF_SIDE=$side
        if run_provoked "selftest_$lib" HANDOFF_MODEL="$damaged" HANDOFF_SIDE=$side \
                HANDOFF_FLAT="$CHECK_DIR/flat_$name.tcl"; then
            echo "handoff: SELFTEST FAIL the check passed the damaged copy of $lib.lib"
            exit 1
        fi
        while read -r arc; do
            if ! grep -qF -e "FAIL $arc " -e "FAIL $arc:" "$LOG_DIR/7_handoff_selftest_$lib.log"; then
                echo "handoff: SELFTEST FAIL no failure for $arc in the check of the damaged $lib.lib"
                exit 1
            fi
            echo "handoff: selftest: the check fails the damaged copy of $lib.lib on $arc"
        done < "$damaged.expect"
    done

    # Pair the late model with a copy of itself as the early one: the mask bus hold must fail
    name=$(model_name func SS)
    copy=$CHECK_DIR/selftest/${name}_late_copy.lib
    sed "1s/^library ($name)/library (${name}_late_copy)/" "$HANDOFF_DIR/$name.lib" > "$copy"
    if ! head -1 "$copy" | grep -qF "library (${name}_late_copy)"; then
        echo "handoff: SELFTEST FAIL no library ($name) line to rename in $HANDOFF_DIR/$name.lib"
        exit 1
    fi
    if run_provoked "selftest_pair_$name" HANDOFF_SIDE=pair HANDOFF_MODEL="$HANDOFF_DIR/$name.lib" \
            HANDOFF_EARLY_MODEL="$copy" HANDOFF_FLAT="$CHECK_DIR/flat_$name.tcl"; then
        echo "handoff: SELFTEST FAIL the pair check passed $name.lib as its own early model"
        exit 1
    fi
    if ! grep -qF "FAIL mask bus: hold slack" "$LOG_DIR/7_handoff_selftest_pair_$name.log"; then
        echo "handoff: SELFTEST FAIL no mask bus hold failure with $name.lib as its own early model"
        exit 1
    fi
    echo "handoff: selftest: the pair check fails $name.lib read as its own early model on the mask bus hold"
    echo "handoff: SELFTEST PASS $LEVEL"
    exit 0
fi

# Copy the offset table and the hold-buffer share from the own checks
mkdir -p "$HANDOFF_DIR"
for report in "$CLOCK_REPORT" "$CELLS_REPORT"; do
    if [ ! -s "$report" ]; then
        echo "handoff: FAIL no $report; make own-checks writes it"
        exit 1
    fi
done
if ! grep -q '^Scheduled offsets$' "$CLOCK_REPORT"; then
    echo "handoff: FAIL $CLOCK_REPORT has no offset table"
    exit 1
fi
if ! grep -q '^Hold buffers, share of cell area' "$CELLS_REPORT"; then
    echo "handoff: FAIL $CELLS_REPORT has no hold-buffer share"
    exit 1
fi
cp "$CLOCK_REPORT" "$CELLS_REPORT" "$HANDOFF_DIR/"
echo "handoff: copied $CLOCK_REPORT and $CELLS_REPORT"

# Write the views
run_step gds gds
run_step lef lef
run_step netlist netlist
run_step spef spef
run_step sdc_func sdc HANDOFF_MODE=func HANDOFF_SDC="$FUNC_SDC"
run_step sdc_shift sdc HANDOFF_MODE=shift HANDOFF_SDC="$SHIFT_SDC"
for mode in func shift; do
    for corner in SS TT FF; do
        run_step "model_${mode}_$corner" model HANDOFF_MODE=$mode HANDOFF_CORNER=$corner
    done
done

# Read them back
run_step check_sdc_func check-sdc HANDOFF_SDC_FILE="$HANDOFF_DIR/${DESIGN_TOP}_func.sdc" \
    HANDOFF_CLOCKS="core_clk cfg_clk bond_clk mask_clk rd_clk"
run_step check_sdc_shift check-sdc HANDOFF_SDC_FILE="$HANDOFF_DIR/${DESIGN_TOP}_shift.sdc" HANDOFF_CLOCKS=scan_clk
run_step check_lef check-lef HANDOFF_LEF="$HANDOFF_DIR/$DESIGN_TOP.lef"

# Compare the LEF with that of the base database, which a metal-only change keeps
if [ -n "${BASE_ODB:-}" ]; then
    mkdir -p "$CHECK_DIR"
    run_step lef_base lef HANDOFF_LEF_ODB="$BASE_ODB" HANDOFF_LEF_OUT="$CHECK_DIR/base.lef"
    if ! cmp -s "$CHECK_DIR/base.lef" "$HANDOFF_DIR/$DESIGN_TOP.lef"; then
        diff "$CHECK_DIR/base.lef" "$HANDOFF_DIR/$DESIGN_TOP.lef" | head -20
        echo "handoff: FAIL the LEF differs from that of $BASE_ODB"
        exit 1
    fi
    echo "handoff: the LEF equals that of $BASE_ODB ($(sha256sum < "$HANDOFF_DIR/$DESIGN_TOP.lef" | cut -c1-16))"
fi
run_step check_netlist check-netlist HANDOFF_NETLIST="$HANDOFF_DIR/$DESIGN_TOP.v"
run_step check_lib check-lib HANDOFF_LIB_DIR="$HANDOFF_DIR"

# Compare every arc of each model with flat timing of the hand-off netlist
# The late model is compared with the latest arrivals, the early model with
# the earliest, and the two read as the top reads them with both.
for mode in func shift; do
    for corner in SS TT FF; do
        name=$(model_name $mode $corner)
        flat=$CHECK_DIR/flat_$name.tcl
        run_step "flat_${mode}_$corner" flat HANDOFF_MODE=$mode HANDOFF_CORNER=$corner
        run_step "check_model_${mode}_$corner" check-model HANDOFF_SIDE=late HANDOFF_MODEL="$HANDOFF_DIR/$name.lib" \
            HANDOFF_FLAT="$flat"
        run_step "check_early_${mode}_$corner" check-model HANDOFF_SIDE=early \
            HANDOFF_MODEL="$HANDOFF_DIR/${name}_early.lib" HANDOFF_FLAT="$flat"
        run_step "check_pair_${mode}_$corner" check-model HANDOFF_SIDE=pair HANDOFF_MODEL="$HANDOFF_DIR/$name.lib" \
            HANDOFF_EARLY_MODEL="$HANDOFF_DIR/${name}_early.lib" HANDOFF_FLAT="$flat"
    done
done
echo "handoff: views in $HANDOFF_DIR"
ls -l "$HANDOFF_DIR"
echo "handoff: HANDOFF PASS $LEVEL"
