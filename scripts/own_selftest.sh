#!/bin/bash
# Own checks on damaged copies
set -uo pipefail
cd "$(dirname "$0")/.."

check=${1:?usage: scripts/own_selftest.sh clock|cells|spares|scan|xprop|sync}
work=${SELFTEST_WORK:-build/own-checks/selftest}
threads=${CHECK_THREADS:-4}
mkdir -p "$work"
log=$work/$check.log

result() {
    echo "SELFTEST $check $*"
    [[ $1 == PASS ]]
    exit
}

# Run the check on its damaged copy; it must fail
echo "selftest: $check on a damaged copy, log $log"
case $check in
    clock)
        CLOCK_DAMAGE=1 CLOCK_MODES=func CLOCK_CORNERS=SS CLOCK_DATA_DIR=$work/clock \
            CLOCK_REPORT=$work/clock_report.rst \
            openroad -no_init -no_splash -exit -threads "$threads" scripts/clock_report.tcl > "$log" 2>&1
        ;;
    cells)
        CELLS_DAMAGE=1 CELLS_REPORT=$work/cell_shares.rst \
            openroad -no_init -no_splash -exit -threads "$threads" scripts/cell_shares.tcl > "$log" 2>&1
        ;;
    spares)
        SPARES_DAMAGE=1 SPARES_REPORT=$work/spare_report.rst \
            openroad -no_init -no_splash -exit -threads "$threads" scripts/spare_check.tcl > "$log" 2>&1
        ;;
    scan)
        SCAN_WORK=$work/scan tests/scan/run_scan.sh --damage > "$log" 2>&1
        ;;
    xprop)
        XPROP_WORK=$work/xprop tests/xprop/run_xprop.sh --damage > "$log" 2>&1
        ;;
    sync)
        SYNC_LAG_WORK=$work/sync_lag SYNC_LAG_JOBS=$threads tests/sync_lag/run_sync_lag.sh --damage > "$log" 2>&1
        ;;
    *)
        result FAIL "unknown check"
        ;;
esac
status=$?
verdict=$(grep -E '^(CLOCK|CELLS|SPARES|SCAN|XPROP|SYNC LAG) (PASS|FAIL)' "$log" | tail -1)
echo "selftest: exit status $status, $verdict"
(( status != 0 )) || result FAIL "the damaged copy passed"
[[ $verdict == *" FAIL "* ]] || result FAIL "no failure verdict (see $log)"

# Check that the failure names the damage
case $check in
    clock)
        # The delayed register must be the latest of its tree, in a failing row
        pin=$(sed -n 's/^clock_report: damaged \(.*\) behind four.*/\1/p' "$log")
        [[ -n $pin ]] || result FAIL "no register was damaged"
        awk -v pin="$pin" '$NF == pin && / FAIL / { found = 1 } END { exit !found }' "$work/clock_report.rst" \
            || result FAIL "$pin is not the latest pin of a failing tree"
        ;;
    cells)
        for reason in "hold buffers" "SLVT" "starting utilization"; do
            [[ $verdict == *"$reason"* ]] || result FAIL "the verdict does not name $reason"
        done
        ;;
    spares)
        # Each damaged spare must be named for its damage
        for damage in "moved:out of its group" "moved:not fixed" "output:output Y on" \
                "input:input A not connected" "deleted:missing"; do
            kind=${damage%%:*}
            name=$(sed -n "s/^spare_check: damaged $kind \(spare_[a-z0-9_]*\).*/\1/p" "$log")
            [[ -n $name ]] || result FAIL "no spare was damaged ($kind)"
            [[ $verdict == *"$name ${damage#*:}"* ]] || result FAIL "the verdict does not name $name ${damage#*:}"
        done
        ;;
    scan)
        chain=$(sed -n 's/^scan_netlist: damaged chain \([0-9-]*\):.*/\1/p' "$log")
        [[ -n $chain ]] || result FAIL "no chain was damaged"
        grep -q "^scan: chain $chain: the pattern never appears" "$log" \
            || [[ $chain == -1 ]] || result FAIL "chain $chain still shifts"
        ;;
    xprop)
        grep -q '^xprop: irq unknown' "$log" || result FAIL "the undriven cfg_irq is not reported"
        ;;
    sync)
        grep -q '^sync_lag: case 1 u_write_gray_sync +3 seed 5: BENCH FAIL' "$log" \
            || result FAIL "the late write pointer is not the failing case"
        ;;
esac
result PASS "failed as it should: $verdict"
