#!/bin/bash
# Own checks on damaged copies
set -uo pipefail
cd "$(dirname "$0")/.."

check=${1:?usage: scripts/own_selftest.sh clock|clock_1200|clock_bus|clock_gate|clock_tree|clock_nopath|cells|spares|scan|store|xprop|sync|groups|loader|gate|writes|maskclk|subframe|scanentry|mask}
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
        CLOCK_LEVEL=cec CLOCK_DAMAGE=1 CLOCK_MODES=func CLOCK_CORNERS=SS CLOCK_DATA_DIR=$work/clock \
            CLOCK_REPORT=$work/clock_report.rst \
            openroad -no_init -no_splash -exit -threads "$threads" scripts/clock_report.tcl > "$log" 2>&1
        ;;
    clock_1200)
        CLOCK_LEVEL=cec_1200 CLOCK_DAMAGE=1 CLOCK_MODES=func CLOCK_CORNERS=SS CLOCK_DATA_DIR=$work/clock_1200 \
            CLOCK_REPORT=$work/clock_report_1200.rst \
            openroad -no_init -no_splash -exit -threads "$threads" scripts/clock_report.tcl > "$log" 2>&1
        ;;
    clock_bus)
        # Four delay cells ahead of the clock pin of mask_data[0]'s register
        CLOCK_LEVEL=cec_1200 CLOCK_DAMAGE=mask CLOCK_MODES=func CLOCK_CORNERS=SS CLOCK_DATA_DIR=$work/clock_bus \
            CLOCK_REPORT=$work/clock_report_bus.rst \
            openroad -no_init -no_splash -exit -threads "$threads" scripts/clock_report.tcl > "$log" 2>&1
        ;;
    clock_gate)
        # Eight delay cells ahead of the clock gate of the latest macro clock pin
        CLOCK_LEVEL=cec CLOCK_DAMAGE=gate CLOCK_MODES=func CLOCK_CORNERS=SS CLOCK_DATA_DIR=$work/clock_gate \
            CLOCK_REPORT=$work/clock_report_gate.rst \
            openroad -no_init -no_splash -exit -threads "$threads" scripts/clock_report.tcl > "$log" 2>&1
        ;;
    clock_tree)
        # Four delay cells after the cfg clock multiplexer
        CLOCK_LEVEL=cec CLOCK_DAMAGE=tree CLOCK_MODES=func CLOCK_CORNERS=SS CLOCK_DATA_DIR=$work/clock_tree \
            CLOCK_REPORT=$work/clock_report_tree.rst \
            openroad -no_init -no_splash -exit -threads "$threads" scripts/clock_report.tcl > "$log" 2>&1
        ;;
    clock_nopath)
        # Every path to and from the cfg tree false
        CLOCK_LEVEL=cec CLOCK_DAMAGE=nopath CLOCK_MODES=func CLOCK_CORNERS=SS CLOCK_DATA_DIR=$work/clock_nopath \
            CLOCK_REPORT=$work/clock_report_nopath.rst \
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
    store)
        # Every macro clock gate's enable on its macro's ce_in net, without test_mode
        STORE_KEEP_WORK=$work/store_keep STORE_KEEP_THREADS=$threads tests/scan/run_store_keep.sh --damage \
            > "$log" 2>&1
        ;;
    xprop)
        XPROP_WORK=$work/xprop tests/xprop/run_xprop.sh --damage > "$log" 2>&1
        ;;
    sync)
        SYNC_LAG_WORK=$work/sync_lag SYNC_LAG_JOBS=$threads tests/sync_lag/run_sync_lag.sh --damage > "$log" 2>&1
        ;;
    groups)
        # Patch copies of the two units with a deliberate bug
        rm -rf "$work/groups_rtl"
        mkdir -p "$work/groups_rtl/rtl"
        cp rtl/cec_tagger.sv rtl/cec_csr.sv "$work/groups_rtl/rtl/"
        patch -d "$work/groups_rtl" -p1 < tests/group_drops/drop_wins_over_swap.patch > "$log" 2>&1 \
            || result FAIL "the damage patch does not apply"
        GROUP_DROPS_RTL=$work/groups_rtl/rtl GROUP_DROPS_WORK=$work/groups tests/group_drops/run_group_drops.sh \
            >> "$log" 2>&1
        ;;
    loader)
        # Patch a copy of the loader with the mutation that the system bench leaves alive
        rm -rf "$work/loader_rtl"
        mkdir -p "$work/loader_rtl/rtl"
        cp rtl/cec_loader.sv "$work/loader_rtl/rtl/"
        patch -d "$work/loader_rtl" -p1 < tests/loader_ready/last_beat_ignored.patch > "$log" 2>&1 \
            || result FAIL "the damage patch does not apply"
        LOADER_READY_RTL=$work/loader_rtl/rtl LOADER_READY_WORK=$work/loader_ready \
            tests/loader_ready/run_loader_ready.sh >> "$log" 2>&1
        ;;
    gate)
        # Two damaged copies: a gate enable stuck open (edge counts), and a lane that takes the
        # recipe banks' output one cycle late (a held output, overwritten by the checker). The
        # late copy must pass the locked bench while the held outputs stay as they are, so that
        # only the overwritten outputs catch it.
        MACRO_GATE_THREADS=$threads MACRO_GATE_WORK=$work/macro_gate_open \
            tests/macro_gate/run_macro_gate.sh --damage enable_stuck_open > "$work/gate_open.log" 2>&1
        open_status=$?
        MACRO_GATE_THREADS=$threads MACRO_GATE_WORK=$work/macro_gate_held \
            tests/macro_gate/run_macro_gate.sh --damage stale_recipe_output --no-deposit > "$work/gate_held.log" 2>&1
        [[ $(tail -1 "$work/gate_held.log") == "MACRO GATE PROBE PASS"* ]] \
            || result FAIL "the late recipe register fails even with held outputs (see $work/gate_held.log)"
        MACRO_GATE_THREADS=$threads MACRO_GATE_WORK=$work/macro_gate_stale \
            tests/macro_gate/run_macro_gate.sh --damage stale_recipe_output > "$log" 2>&1
        stale_status=$?
        (( open_status != 0 )) || result FAIL "the copy with the gate enable stuck open passed"
        (exit "$stale_status")
        ;;
    writes)
        # A copy of rtl/ whose core reset clears the staged store writes again
        RESET_WRITES_WORK=$work/reset_writes RESET_WRITES_JOBS=$threads \
            tests/reset_writes/run_reset_writes.sh --damage staged_writes_reset > "$log" 2>&1
        ;;
    maskclk)
        # Patch a copy of the design with the reset age that keeps its ones after a release
        rm -rf "$work/maskclk_rtl"
        mkdir -p "$work/maskclk_rtl"
        cp -r rtl "$work/maskclk_rtl/"
        patch -d "$work/maskclk_rtl" -p1 < tests/top_directed/reset_age_kept.patch > "$log" 2>&1 \
            || result FAIL "the damage patch does not apply"
        TOP_DIRECTED_RTL=$work/maskclk_rtl/rtl TOP_DIRECTED_WORK=$work/mask_clk_reset TOP_DIRECTED_JOBS=$threads \
            tests/top_directed/run_top_directed.sh mask_clk_reset >> "$log" 2>&1
        ;;
    subframe)
        # Patch a copy of the design with the entry register that takes the prefetch at a late tg_sof
        rm -rf "$work/subframe_rtl"
        mkdir -p "$work/subframe_rtl"
        cp -r rtl "$work/subframe_rtl/"
        patch -d "$work/subframe_rtl" -p1 < tests/top_directed/entry_from_prefetch.patch > "$log" 2>&1 \
            || result FAIL "the damage patch does not apply"
        TOP_DIRECTED_RTL=$work/subframe_rtl/rtl TOP_DIRECTED_WORK=$work/subframe_entry TOP_DIRECTED_JOBS=$threads \
            tests/top_directed/run_top_directed.sh subframe_entry >> "$log" 2>&1
        ;;
    scanentry)
        # Two damaged copies: the wrappers' assertion as it was before its mend (it fires at scan
        # entry), and gates of both wrappers that give reads no macro clock edge (the mended
        # assertion must still fire, in functional mode)
        rm -rf "$work/scanentry_rtl" "$work/scanentry_read_rtl"
        mkdir -p "$work/scanentry_rtl" "$work/scanentry_read_rtl"
        cp -r rtl "$work/scanentry_read_rtl/"
        patch -d "$work/scanentry_read_rtl" -p1 < tests/top_directed/read_edge_dropped.patch \
            > "$work/scanentry_read.log" 2>&1 || result FAIL "the read edge damage patch does not apply"
        TOP_DIRECTED_RTL=$work/scanentry_read_rtl/rtl TOP_DIRECTED_WORK=$work/scan_entry_read TOP_DIRECTED_JOBS=$threads \
            tests/top_directed/run_top_directed.sh scan_entry >> "$work/scanentry_read.log" 2>&1
        read_status=$?
        cp -r rtl "$work/scanentry_rtl/"
        patch -d "$work/scanentry_rtl" -p1 < tests/top_directed/edge_after_test_mode.patch > "$log" 2>&1 \
            || result FAIL "the damage patch does not apply"
        TOP_DIRECTED_RTL=$work/scanentry_rtl/rtl TOP_DIRECTED_WORK=$work/scan_entry TOP_DIRECTED_JOBS=$threads \
            tests/top_directed/run_top_directed.sh scan_entry >> "$log" 2>&1
        scan_status=$?
        (( read_status != 0 )) || result FAIL "the copy whose reads have no macro clock edge passed"
        (exit "$scan_status")
        ;;
    mask)
        MASK_DAMAGE=1 $PYTHON_EXE scripts/mask_compare.py "${MASK_BASE:?}" "${MASK_FINAL:?}" "$work/mask_compare.rst" \
            > "$log" 2>&1
        ;;
    *)
        result FAIL "unknown check"
        ;;
esac
status=$?
verdicts='^(CLOCK|CELLS|SPARES|SCAN|STORE KEEP|XPROP|SYNC LAG|GROUP DROPS|LOADER READY|MACRO GATE|RESET WRITES|'
verdicts+='MASK CLK RESET|SUBFRAME ENTRY|SCAN ENTRY|MASK) (PASS|FAIL)'
verdict=$(grep -E "$verdicts" "$log" | tail -1)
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
    clock_1200)
        pin=$(sed -n 's/^clock_report: damaged \(.*\) behind four.*/\1/p' "$log")
        [[ -n $pin ]] || result FAIL "no register was damaged"
        awk -v pin="$pin" '$NF == pin && / FAIL / { found = 1 } END { exit !found }' "$work/clock_report_1200.rst" \
            || result FAIL "$pin is not the latest pin of a failing tree"
        ;;
    clock_bus)
        # The report must fail the launch skew at the register outputs
        grep -q '^clock_report: damaged the mask bus register' "$log" || result FAIL "no bus register was damaged"
        grep -Eq '^ +clock_report +func SS mask bus launch skew at the register outputs' "$work/clock_report_bus.rst" \
            || result FAIL "the launch skew at the register outputs does not fail"
        ;;
    clock_gate)
        # The delayed macro pin must be the core tree's latest sink and fail its insertion
        pin=$(sed -n 's/^clock_report: damaged the clock gate .* of \(.*\) behind eight.*/\1/p' "$log")
        [[ -n $pin ]] || result FAIL "no macro clock gate was damaged"
        grep -F " $pin (macro) " "$work/clock_report_gate.rst" | grep -q ' FAIL ' \
            || result FAIL "$pin is not the latest sink of a failing row"
        grep -Fq "func SS core_clk insertion at macro $pin " "$work/clock_report_gate.rst" \
            || result FAIL "the core_clk insertion does not fail at $pin"
        ;;
    clock_tree)
        # The cfg tree's offset must fail the limit and the plan's window, late
        grep -q '^clock_report: damaged the cfg tree' "$log" || result FAIL "the cfg tree was not damaged"
        grep -Eq '^ +clock_report +func SS cfg tree offset late [0-9.]+ ps > 150 ps' "$work/clock_report_tree.rst" \
            || result FAIL "the cfg tree's offset does not fail the 150 ps limit"
        grep -Eq "^ +clock_report +func SS cfg tree offset [0-9.]+ ps outside the plan's" "$work/clock_report_tree.rst" \
            || result FAIL "the cfg tree's offset does not fail the plan's window"
        ;;
    clock_nopath)
        # The cfg tree's row must fail for want of a timed path
        grep -q '^clock_report: damaged the constraints' "$log" || result FAIL "the constraints were not damaged"
        grep -Eq '^ +clock_report +func SS: cfg tree serves no timed path' "$work/clock_report_nopath.rst" \
            || result FAIL "the cfg tree's row does not fail without a timed path"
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

        # The used spare's patched pin must be named on its new net
        # Without a patch (SPARES_PATCH unset or empty) no spare is used.
        pin=$(sed -n 's/^spare_check: damaged patched \(spare_[a-z0-9_]* [A-Za-z0-9]*\): .*/\1/p' "$log")
        if [[ -z ${SPARES_PATCH-} ]]; then
            grep -q '^spare_check: damaged patched: none' "$log" || result FAIL "a spare was patched without a patch"
        else
            [[ -n $pin ]] || result FAIL "no patched pin was damaged"
            [[ $verdict == *"$pin on "* ]] || result FAIL "the verdict does not name $pin on another net"
        fi

        # The unused spare's input taken off its tie must be named
        pin=$(sed -n 's/^spare_check: damaged tie \(spare_[a-z0-9_]*\) \([A-Za-z0-9]*\): .*/\1 input \2/p' "$log")
        [[ -n $pin ]] || result FAIL "no input was taken off its tie"
        [[ $verdict == *"$pin driven by "* ]] || result FAIL "the verdict does not name $pin driven by another cell"
        ;;
    scan)
        chain=$(sed -n 's/^scan_netlist: damaged chain \([0-9-]*\):.*/\1/p' "$log")
        [[ -n $chain ]] || result FAIL "no chain was damaged"
        grep -q "^scan: chain $chain: the pattern never appears" "$log" \
            || [[ $chain == -1 ]] || result FAIL "chain $chain still shifts"

        # The spare flop put into a chain must be found there
        joined='s/^scan_netlist: damaged spare \(spare_[a-z0-9_]*\) joins chain \([0-9]*\) .*/\1 \2/p'
        read -r spare host <<< "$(sed -n "$joined" "$log")"
        [[ -n $spare ]] || result FAIL "no spare flop was put into a chain"
        grep -q "^scan_netlist: spare flop $spare on chain $host, expected on none" "$log" \
            || result FAIL "$spare on chain $host is not reported"
        ;;
    store)
        # Every macro's gate damaged, and the failure from changed words and counted edges
        counts='s/^store_keep_netlist: \([0-9]*\) macros, \([0-9]*\) with a clock gate, \([0-9]*\) gates damaged$/'
        counts+='\1 \2 \3/p'
        damaged=$(sed -n "$counts" "$log")
        read -r macros gated count <<< "$damaged"
        [[ -n ${count:-} && $count -gt 0 && $count == "$macros" && $count == "$gated" ]] \
            || result FAIL "not every macro's clock gate was damaged (${damaged:-no count})"
        grep -q '^store_keep: [1-9][0-9]* of [0-9]* words differ after scan test' "$log" \
            || result FAIL "no word of the store changed"
        grep -q '^store_keep: [1-9][0-9]* macro clock edges with test_mode 1$' "$log" \
            || result FAIL "no macro clock edge was counted in test mode"
        ;;
    xprop)
        grep -q '^xprop: irq unknown' "$log" || result FAIL "the undriven cfg_irq is not reported"
        ;;
    sync)
        grep -q '^sync_lag: case 1 u_write_gray_sync +3 seed 5: BENCH FAIL' "$log" \
            || result FAIL "the late write pointer is not the failing case"
        ;;
    groups)
        grep -q "^GROUP DROPS FAIL A loses lane 3 on B's swap" "$work/groups/run.log" \
            || result FAIL "the unit bench does not fail the drop on the next swap"
        ;;
    loader)
        grep -q '^LOADER READY FAIL .*ms_tready 0, release 1.2 model 1' "$work/loader_ready/run.log" \
            || result FAIL "the unit bench does not fail the header wait after the last payload beat"
        ;;
    gate)
        # The stuck enable must fail on the edge counts of a 256x64 macro in every run, and the late
        # recipe register must fail the locked bench's own comparison in every run
        runs=$(grep -c '^macro_gate: test=.*: FAIL ' "$work/gate_open.log")
        counts=$(grep -c '^macro_gate: test=.*: FAIL edge count: .*u_\(rcp[0-2]\|dict\) has [0-9]* macro clock edges' \
            "$work/gate_open.log")
        (( runs > 0 && counts == runs )) || result FAIL "the stuck enable does not fail on the edge counts (see $work/gate_open.log)"
        grep -q '^MACRO GATE FAIL .* edge count: ' "$work/gate_open.log" \
            || result FAIL "no MACRO GATE FAIL for the edge counts (see $work/gate_open.log)"
        runs=$(grep -c '^macro_gate: test=.*: FAIL ' "$log")
        counts=$(grep -c '^macro_gate: test=.*: FAIL BENCH FAIL ' "$log")
        (( runs > 0 && counts == runs )) || result FAIL "the late recipe register does not fail the bench's comparison"
        [[ $verdict == *" BENCH FAIL "* ]] || result FAIL "the verdict does not name the bench's failure"
        ;;
    writes)
        # The word of the beat accepted on X-2 lost in case A, and the fill's last entry lost in case B's
        # nominal case, whose null header was the beat of X-1
        run_log=$work/reset_writes/run.period_ns=0.832.log
        lost='dictionary entry 107 of lane 0 keeps its old word, expected'
        grep -q "^reset_writes: FAIL case A offset 7 (nominal): $lost beat 8's word, accepted on X-2\$" "$run_log" \
            || result FAIL "case A does not fail the word of the beat accepted on X-2 (see $run_log)"
        grep -q "^reset_writes: FAIL case B offset 6 (nominal): $lost the fill word" "$run_log" \
            || result FAIL "case B does not fail the fill's last entry (see $run_log)"
        [[ $verdict == *" keeps its old word, "* ]] || result FAIL "the verdict does not name a word lost in the reset"
        ;;
    maskclk)
        # A high phase of one core cycle, at a gap within the ten cycles that the old age kept
        grep -q '^MASK CLK RESET FAIL .*at gaps [0-9 ]*; first at gap [1-9]: mask_clk high for 1.000 core cycles' "$log" \
            || result FAIL "the sweep does not fail on a mask_clk high phase of one core cycle"
        ;;
    subframe)
        # The entry prefetched before the enable, also when entry 0 was rewritten to name another
        grep -q '^SUBFRAME ENTRY FAIL .*SUBFRAME 8700 on E+' "$log" \
            || result FAIL "SUBFRAME does not read entry 135 after the enable"
        grep -q '^- subframe_entry: entry 0 rewritten to name 77, .*: .* 8700 on E+' "$log" \
            || result FAIL "SUBFRAME does not read entry 135 after entry 0 was rewritten"
        ;;
    scanentry)
        # Before its mend the assertion fires in lane 3's three recipe banks and nowhere else; the
        # mended one fires on reads without a macro clock edge, in both wrappers
        fired=$(grep -c '^- assertion .* failed at ' "$log")
        banks=$(grep -c '^- assertion .*\.lane\[3\]\.u_lane\.u_rcp[0-2]\.access_has_edge failed at ' "$log")
        (( fired > 0 && banks == fired )) \
            || result FAIL "the old assertion does not fire in lane 3's recipe banks alone (see $log)"
        for bank in 'u_rcp[0-2]' u_dict 'u_sch[01]'; do
            grep -q "^- assertion .*\\.$bank\\.access_has_edge failed at " "$work/scanentry_read.log" \
                || result FAIL "the mended assertion does not fire in $bank on reads without an edge"
        done
        grep -q '^SCAN ENTRY FAIL .*access_has_edge' "$work/scanentry_read.log" \
            || result FAIL "no SCAN ENTRY FAIL for the reads without an edge (see $work/scanentry_read.log)"
        ;;
    mask)
        for layer in 19/0 10/0; do
            [[ $verdict == *"$layer: "* ]] || result FAIL "the verdict does not name layer $layer"
        done
        ;;
esac
result PASS "failed as it should: $verdict"
