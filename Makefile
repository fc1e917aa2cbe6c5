# Anchorage-CEC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := cec
BUILD := build/$(DESIGN)

# Release 2.0: one database, built by the flow below at the 1,200 MHz grade,
# signed off at both grades. Each grade is a sign-off level with its own
# constraints: cec (1.0 GHz, constraints/cec_*.sdc) and cec_1200 (1.2 GHz,
# constraints/cec_1200_*.sdc).
LEVELS := cec cec_1200
PERIOD_cec := 1000
PERIOD_cec_1200 := 832
FINAL_BUILD := $(BUILD)
THREADS ?= 8
PYTHON ?= python3
PYTHON_EXE ?= python3

# ---------------------------------------------------------------------------
# Implementation flow: synthesis, floorplan, power grid, placement
# ---------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes, not their dates.
# Each stage has a key file in $(BUILD)/keys holding the tool version and the
# hashes of its scripts, inputs and previous database; the key is rewritten
# only when that content differs, and the stage's database depends on the key.

# The flow builds one database for both grades at the faster one: the core clock of
# the 1,200 MHz grade (832 ps) in synthesis and in every stage's constraints. Sign-off
# judges it at both grades (signoff/cec.toml and signoff/cec_1200.toml).
CORE_PERIOD_PS := 832
FLOW_SDC ?= constraints/cec_1200_func.sdc
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_ENV := FLOW_DIR=flow BUILD_DIR=$(BUILD) DESIGN_TOP=$(DESIGN) THREADS=$(THREADS) \
	FLOW_SDC="$(FLOW_SDC)" RTL_FILES="$(RTL_FILES)" CORE_PERIOD_PS=$(CORE_PERIOD_PS)
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_SCRIPTS := flow/kit.tcl flow/setup.tcl

.PHONY: synth floorplan pdn place place-check scan cts hold shift grt route eco final gds final-report clean-flow FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb $(BUILD)/4_place.png
scan: $(BUILD)/4_1_scan.odb
cts: $(BUILD)/4_2_cts.odb
hold: $(BUILD)/4_2_hold_SS.odb
shift: $(BUILD)/4_3_shift.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final.png $(BUILD)/6_final_small.png
gds: $(BUILD)/6_final.gds

# Rewrite a stage key when its content changes: $(1) tool version command
define update_key
	@mkdir -p $(@D) $(BUILD)/logs $(BUILD)/reports
	@{ $(1); sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(@F) changed"; fi
endef

$(BUILD)/keys/synth.key: design.json $(RTL_FILES) flow/kit.tcl flow/synth.tcl FORCE
	$(call update_key,yosys -V; echo "core period $(CORE_PERIOD_PS) ps")

$(BUILD)/1_synth.v: $(BUILD)/keys/synth.key
	$(FLOW_ENV) yosys -q -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl

$(BUILD)/keys/floorplan.key: $(BUILD)/1_synth.v $(OPENROAD_SCRIPTS) flow/floorplan.tcl \
		flow/scan_replace.tcl FORCE
	$(call update_key,openroad -version)

$(BUILD)/2_floorplan.odb: $(BUILD)/keys/floorplan.key
	$(FLOW_ENV) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

$(BUILD)/keys/pdn.key: $(BUILD)/2_floorplan.odb $(OPENROAD_SCRIPTS) flow/pdn.tcl FORCE
	$(call update_key,openroad -version)

$(BUILD)/3_pdn.odb: $(BUILD)/keys/pdn.key
	$(FLOW_ENV) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/3_pdn.log

$(BUILD)/keys/place.key: $(BUILD)/3_pdn.odb $(FLOW_SDC) $(OPENROAD_SCRIPTS) flow/place.tcl flow/spares.tcl \
		flow/spare_plan.tcl FORCE
	$(call update_key,openroad -version)

$(BUILD)/4_place.odb: $(BUILD)/keys/place.key
	$(FLOW_ENV) $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/4_place.log
	$(call class_report,4_place,placement,0)

$(BUILD)/keys/place_image.key: $(BUILD)/4_place.odb flow/layout_image.py FORCE
	$(call update_key,$(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)')

$(BUILD)/4_place.png: $(BUILD)/keys/place_image.key
	$(PYTHON_EXE) flow/layout_image.py place $(BUILD)/4_place.def $(BUILD)/4_place.lefs $@ \
		> $(BUILD)/logs/4_place_image.log
	@grep '^image:' $(BUILD)/logs/4_place_image.log

place-check: $(BUILD)/4_place.odb flow/place_check.tcl
	$(FLOW_ENV) $(OPENROAD) flow/place_check.tcl 2>&1 | tee $(BUILD)/logs/4_place_check.log

# Scan chains, clock trees and routing
# Every stage after placement times with the flow's SDC and the tree's own
# measures; the routed stages keep the clocks on M5 to M7.
BACKEND_SCRIPTS := $(OPENROAD_SCRIPTS) flow/measures.tcl flow/stage_report.tcl

# Time a stage's database in func mode, one corner a session: $(1) stage,
# $(2) parasitics (placement or global_route). With both corners loaded the
# stage itself leaves bond_clk and mask_clk out (flow/setup.tcl).
define stage_report
	@for corner in SS FF; do \
		$(FLOW_ENV) FLOW_CORNERS=$$corner REPORT_STAGE=$(1) REPORT_PARASITICS=$(2) \
			$(OPENROAD) flow/stage_report.tcl > $(BUILD)/logs/$(1)_report_$$corner.log 2>&1 || exit 1; \
		grep '^report:' $(BUILD)/logs/$(1)_report_$$corner.log; \
	done
endef

# Worst setup path of each path class at SS, then hold of the macro clock
# gates' enables at FF in each mode, one session each: $(1) stage, $(2)
# parasitics, $(3) 1 once the clock tree is built (flow/path_classes.tcl)
define class_report
	@$(FLOW_ENV) FLOW_CORNERS=SS REPORT_STAGE=$(1) REPORT_PARASITICS=$(2) REPORT_LABEL=$(1) CLOCK_TREE_BUILT=$(3) \
		$(OPENROAD) flow/path_classes.tcl > $(BUILD)/logs/$(1)_classes.log 2>&1 \
		|| { echo "classes: FAIL, see $(BUILD)/logs/$(1)_classes.log"; exit 1; }; \
	grep '^classes:' $(BUILD)/logs/$(1)_classes.log; \
	for mode in func shift; do \
		sdc=$$([ $$mode = func ] && echo $(FLOW_SDC) || echo $(SHIFT_SDC)); \
		$(FLOW_ENV) FLOW_SDC=$$sdc FLOW_CORNERS=FF REPORT_CHECK=hold REPORT_MODE=$$mode REPORT_STAGE=$(1) \
			REPORT_PARASITICS=$(2) REPORT_LABEL=$(1) CLOCK_TREE_BUILT=$(3) \
			$(OPENROAD) flow/path_classes.tcl > $(BUILD)/logs/$(1)_classes_hold_$$mode.log 2>&1 \
			|| { echo "classes: FAIL, see $(BUILD)/logs/$(1)_classes_hold_$$mode.log"; exit 1; }; \
		grep '^classes:' $(BUILD)/logs/$(1)_classes_hold_$$mode.log; \
	done
endef

$(BUILD)/keys/scan.key: $(BUILD)/4_place.odb $(FLOW_SDC) $(OPENROAD_SCRIPTS) flow/scan_stitch.tcl \
		flow/spare_plan.tcl FORCE
	$(call update_key,openroad -version)

$(BUILD)/4_1_scan.odb: $(BUILD)/keys/scan.key
	$(FLOW_ENV) $(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(BUILD)/logs/4_1_scan.log

$(BUILD)/keys/cts.key: $(BUILD)/4_1_scan.odb $(FLOW_SDC) $(BACKEND_SCRIPTS) flow/cts.tcl FORCE
	$(call update_key,openroad -version)

$(BUILD)/4_2_cts.odb: $(BUILD)/keys/cts.key
	$(FLOW_ENV) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/4_2_cts.log
	$(call stage_report,4_2_cts,placement)
	$(call class_report,4_2_cts,placement,1)

# Repair hold at both corners, then the generated clocks' paths at the fast
# corner and at the slow one, each loaded alone
$(BUILD)/keys/hold.key: $(BUILD)/4_2_cts.odb $(FLOW_SDC) $(BACKEND_SCRIPTS) flow/cts_hold.tcl flow/stream_branch.tcl FORCE
	$(call update_key,openroad -version)

$(BUILD)/4_2_hold.odb: $(BUILD)/keys/hold.key
	$(FLOW_ENV) HOLD_INPUT=4_2_cts.odb HOLD_OUTPUT=4_2_hold.odb \
		$(OPENROAD) flow/cts_hold.tcl 2>&1 | tee $(BUILD)/logs/4_2_hold.log

$(BUILD)/keys/hold_FF.key: $(BUILD)/4_2_hold.odb $(FLOW_SDC) $(BACKEND_SCRIPTS) flow/cts_hold.tcl flow/stream_branch.tcl FORCE
	$(call update_key,openroad -version)

$(BUILD)/4_2_hold_FF.odb: $(BUILD)/keys/hold_FF.key
	$(FLOW_ENV) FLOW_CORNERS=FF HOLD_INPUT=4_2_hold.odb HOLD_OUTPUT=4_2_hold_FF.odb \
		$(OPENROAD) flow/cts_hold.tcl 2>&1 | tee $(BUILD)/logs/4_2_hold_FF.log

$(BUILD)/keys/hold_SS.key: $(BUILD)/4_2_hold_FF.odb $(FLOW_SDC) $(BACKEND_SCRIPTS) flow/cts_hold.tcl flow/stream_branch.tcl FORCE
	$(call update_key,openroad -version)

$(BUILD)/4_2_hold_SS.odb: $(BUILD)/keys/hold_SS.key
	$(FLOW_ENV) FLOW_CORNERS=SS HOLD_INPUT=4_2_hold_FF.odb HOLD_OUTPUT=4_2_hold_SS.odb \
		$(OPENROAD) flow/cts_hold.tcl 2>&1 | tee $(BUILD)/logs/4_2_hold_SS.log
	$(call stage_report,4_2_hold_SS,placement)
	$(call class_report,4_2_hold_SS,placement,1)

# Shift mode has paths between trees that only it times
SHIFT_SDC := constraints/cec_1200_shift.sdc

$(BUILD)/keys/shift.key: $(BUILD)/4_2_hold_SS.odb $(SHIFT_SDC) $(BACKEND_SCRIPTS) flow/shift_hold.tcl \
		flow/stream_branch.tcl FORCE
	$(call update_key,openroad -version)

$(BUILD)/4_3_shift.odb: $(BUILD)/keys/shift.key
	$(FLOW_ENV) FLOW_SDC=$(SHIFT_SDC) $(OPENROAD) flow/shift_hold.tcl 2>&1 | tee $(BUILD)/logs/4_3_shift.log

$(BUILD)/keys/grt.key: $(BUILD)/4_3_shift.odb $(FLOW_SDC) $(BACKEND_SCRIPTS) flow/grt.tcl FORCE
	$(call update_key,openroad -version)

$(BUILD)/5_1_grt.odb: $(BUILD)/keys/grt.key
	$(FLOW_ENV) $(OPENROAD) flow/grt.tcl 2>&1 | tee $(BUILD)/logs/5_1_grt.log
	$(call stage_report,5_1_grt,global_route)
	$(call class_report,5_1_grt,global_route,1)

$(BUILD)/keys/route.key: $(BUILD)/5_1_grt.odb $(FLOW_SDC) $(BACKEND_SCRIPTS) flow/route.tcl FORCE
	$(call update_key,openroad -version)

$(BUILD)/5_2_route.odb: $(BUILD)/keys/route.key
	$(FLOW_ENV) $(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/logs/5_2_route.log

# Repair the last hold misses on the routed database, with extracted wires,
# in both modes at both corners, and route the changed nets
$(BUILD)/keys/eco.key: $(BUILD)/5_2_route.odb $(FLOW_SDC) $(SHIFT_SDC) $(BACKEND_SCRIPTS) flow/eco.tcl \
		flow/eco_bus.tcl flow/eco_trim.tcl flow/route_retry.tcl FORCE
	$(call update_key,openroad -version)

$(BUILD)/5_3_eco.odb: $(BUILD)/keys/eco.key
	$(FLOW_ENV) SHIFT_SDC=$(SHIFT_SDC) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/5_3_eco.log

$(BUILD)/keys/final.key: $(BUILD)/5_3_eco.odb $(OPENROAD_SCRIPTS) flow/final.tcl FORCE
	$(call update_key,openroad -version)

$(BUILD)/6_final.odb: $(BUILD)/keys/final.key
	$(FLOW_ENV) $(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/logs/6_final.log

KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_GDS := $(foreach flavour,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(BUILD)/keys/final_image.key: $(BUILD)/6_final.odb flow/layout_image.py FORCE
	$(call update_key,$(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)')

$(BUILD)/6_final.png: $(BUILD)/keys/final_image.key
	$(PYTHON_EXE) flow/layout_image.py route $(KIT_DIR)/KLayout/asap7.lyt $(BUILD)/6_final.def \
		$(BUILD)/6_final.lefs $@ > $(BUILD)/logs/6_final_image.log
	@grep '^image:' $(BUILD)/logs/6_final_image.log

# Small picture of the final layout: macros, regions, blockages, logic cells
$(BUILD)/keys/final_small_image.key: $(BUILD)/6_final.odb flow/layout_image.py FORCE
	$(call update_key,$(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)')

$(BUILD)/6_final_small.png: $(BUILD)/keys/final_small_image.key
	$(PYTHON_EXE) flow/layout_image.py small $(BUILD)/6_final.def $(BUILD)/6_final.lefs $@ \
		> $(BUILD)/logs/6_final_small_image.log
	@grep '^image:' $(BUILD)/logs/6_final_small_image.log

# Stream the GDS from the final DEF, the kit's LEF views and cell layouts

$(BUILD)/keys/gds.key: $(BUILD)/6_final.odb flow/gds.py FORCE
	$(call update_key,$(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)')

$(BUILD)/6_final.gds: $(BUILD)/keys/gds.key
	$(PYTHON_EXE) flow/gds.py $(KIT_DIR)/KLayout/asap7.lyt $(BUILD)/6_final.def $(DESIGN) \
		$(BUILD)/6_final.lefs $@ $(KIT_GDS) 2>&1 | tee $(BUILD)/logs/6_final_gds.log

# Write the hand-off views for the chip top and read each one back, for each
# grade into build/cec/handoff/LEVEL. The offset table and the hold-buffer
# share come from the own checks (make own-checks), which make signoff runs
# first; the hand-off fails without them. handoff-selftest damages copies of
# two late models and an early one of each grade and passes only when the
# model check fails on both damaged arcs of each, and when the pair check
# fails with a late model read as the early one. Those provoked failures name
# the copies (cec_SS_damaged, cec_SS_late_copy) and stay in the self-test's
# logs in build/cec/logs/handoff_LEVEL; the console shows their counts.
.PHONY: handoff handoff-selftest
handoff: $(foreach level,$(LEVELS),$(BUILD)/handoff/$(level)/cec_FF.lib)

CELLS_REPORT_FILE := build/reports/cell_shares.rst
HANDOFF_ENV = FLOW_DIR=flow BUILD_DIR=$(BUILD) DESIGN_TOP=$(DESIGN) THREADS=4 HANDOFF_LEVEL=$(1) \
	CORE_PERIOD_PS=$(PERIOD_$(1)) CLOCK_REPORT=build/reports/$(1)/clock_report.rst CELLS_REPORT=$(CELLS_REPORT_FILE)

build/reports/%/clock_report.rst:
	@echo "handoff: FAIL no $@; make own-checks writes it"; exit 1

$(CELLS_REPORT_FILE):
	@echo "handoff: FAIL no $@; make own-checks writes it"; exit 1

define handoff_rules
$(BUILD)/keys/handoff_$(1).key: $(BUILD)/6_final.odb $(BUILD)/6_final.gds constraints/$(1)_func.sdc \
		constraints/$(1)_shift.sdc constraints/cec_func.sdc constraints/cec_shift.sdc flow/kit.tcl flow/handoff.tcl \
		flow/handoff.sh flow/timing_model.tcl build/reports/$(1)/clock_report.rst $(CELLS_REPORT_FILE) FORCE
	$$(call update_key,openroad -version)

$(BUILD)/handoff/$(1)/cec_FF.lib: $(BUILD)/keys/handoff_$(1).key
	@mkdir -p $(BUILD)/logs
	$(call HANDOFF_ENV,$(1)) flow/handoff.sh 2>&1 | tee $(BUILD)/logs/7_handoff_$(1).log
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

handoff-selftest: handoff
	@for level in $(LEVELS); do \
		period=$$([ $$level = cec ] && echo $(PERIOD_cec) || echo $(PERIOD_cec_1200)); \
		FLOW_DIR=flow BUILD_DIR=$(BUILD) DESIGN_TOP=$(DESIGN) THREADS=4 HANDOFF_LEVEL=$$level CORE_PERIOD_PS=$$period \
			HANDOFF_SELFTEST=1 flow/handoff.sh 2>&1 | tee $(BUILD)/logs/7_handoff_selftest_$$level.log || exit 1; \
	done

# Worst setup path of each class on the final database at each grade, and hold
# of the macro clock gates' enables at FF in each mode, with the parasitics
# that the sign-off run of level cec extracted
.PHONY: classes-final
classes-final: $(BUILD)/6_final.odb
	@for level in $(LEVELS); do \
		$(FLOW_ENV) FLOW_SDC=constraints/$${level}_func.sdc FLOW_CORNERS=SS REPORT_STAGE=6_final \
			REPORT_PARASITICS=extracted REPORT_SPEF_DIR=build/signoff/cec/parasitics REPORT_LABEL=6_final_$$level \
			CLOCK_TREE_BUILT=1 $(OPENROAD) flow/path_classes.tcl > $(BUILD)/logs/6_final_classes_$$level.log 2>&1 \
			|| { echo "classes-final: FAIL $$level, see $(BUILD)/logs/6_final_classes_$$level.log"; exit 1; }; \
		echo "classes-final: level $$level"; \
		grep '^classes:' $(BUILD)/logs/6_final_classes_$$level.log; \
		for mode in func shift; do \
			$(FLOW_ENV) FLOW_SDC=constraints/$${level}_$$mode.sdc FLOW_CORNERS=FF REPORT_CHECK=hold REPORT_MODE=$$mode \
				REPORT_STAGE=6_final REPORT_PARASITICS=extracted REPORT_SPEF_DIR=build/signoff/cec/parasitics \
				REPORT_LABEL=6_final_$$level CLOCK_TREE_BUILT=1 $(OPENROAD) flow/path_classes.tcl \
				> $(BUILD)/logs/6_final_classes_hold_$${level}_$$mode.log 2>&1 \
				|| { echo "classes-final: FAIL $$level hold $$mode, see $(BUILD)/logs/6_final_classes_hold_$${level}_$$mode.log"; exit 1; }; \
			grep '^classes:' $(BUILD)/logs/6_final_classes_hold_$${level}_$$mode.log; \
		done; \
	done

# Time the final database in each mode and corner, with extracted parasitics
final-report: $(BUILD)/6_final.odb flow/final_report.tcl
	for mode in func shift; do \
		for corner in SS FF; do \
			$(FLOW_ENV) FLOW_SDC=constraints/cec_$$mode.sdc REPORT_MODE=$$mode REPORT_CORNER=$$corner \
				$(OPENROAD) flow/final_report.tcl 2>&1 | tee $(BUILD)/logs/6_report_$${mode}_$$corner.log; \
		done; \
	done

clean-flow:
	rm -rf $(BUILD)/keys $(BUILD)/logs $(BUILD)/reports $(BUILD)/[1-6]_* $(BUILD)/eco $(BUILD)/handoff $(BUILD)/scan_chains.txt

FORCE:

# ---------------------------------------------------------------------------
# Metal-only ECO on this release's database, for the next change
# ---------------------------------------------------------------------------
# A later metal-only release applies a patch in eco/ (the grammar of
# doc/plan.rst, Metal-only change of release 1.2) to this release's routed
# database with spare cells and new wires on V1 and M2 to M7, in a folder of
# its own: make spare-eco ECO_PATCH=eco/NAME.eco. No patch is applied in
# release 2.0.
ECO_BUILD := build/metal_eco
ECO_START := $(BUILD)/6_final.odb
ECO_PATCH ?=
.PHONY: spare-eco

$(ECO_BUILD)/keys/spare_eco.key: $(ECO_START) $(ECO_PATCH) flow/kit.tcl flow/spare_eco.tcl flow/route_retry.tcl FORCE
	@if [ -z "$(ECO_PATCH)" ]; then echo "spare-eco: FAIL name the patch, make spare-eco ECO_PATCH=eco/NAME.eco"; exit 1; fi
	$(call update_key,openroad -version)

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/keys/spare_eco.key
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	FLOW_DIR=flow BUILD_DIR=$(ECO_BUILD) THREADS=$(THREADS) ECO_START=$(ECO_START) ECO_PATCH=$(ECO_PATCH) \
		$(OPENROAD) flow/spare_eco.tcl 2>&1 | tee $(ECO_BUILD)/logs/6_eco.log

spare-eco: $(ECO_BUILD)/6_final.odb

# ---------------------------------------------------------------------------
# Own checks: what signoff does not measure
# ---------------------------------------------------------------------------
# Each check reads the routed database unless CHECK_ODB names another, and
# ends with one PASS or FAIL line. own-checks-selftest runs each on a damaged
# copy and passes only when every one of them fails for the damage.

CHECK_ODB ?= $(FINAL_BUILD)/6_final.odb
CHECK_SPEF_DIR ?=
CHECK_THREADS := 4
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
# The clock report times the database at each grade; the other checks do not
# depend on the period and run once.
CLOCK_REPORTS := $(foreach level,$(LEVELS),clock-report-$(level))
OWN_CHECKS := $(CLOCK_REPORTS) cell-shares spare-check scan-flush store-keep xprop-check sync-lag group-drops \
	loader-ready macro-gate reset-writes mask-clk-reset subframe-entry scan-entry

.PHONY: own-checks own-checks-selftest clock-report $(OWN_CHECKS) store-keep-exit store-keep-exit-zero mask-compare

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

clock-report: $(CLOCK_REPORTS)

$(CLOCK_REPORTS): clock-report-%:
	CLOCK_LEVEL=$* CLOCK_ODB=$(CHECK_ODB) CLOCK_SPEF_DIR=$(CHECK_SPEF_DIR) CLOCK_THREADS=$(CHECK_THREADS) \
		CLOCK_REPORT=build/reports/$*/clock_report.rst CLOCK_DATA_DIR=build/reports/$*/clock \
		$(CHECK_OPENROAD) scripts/clock_report.tcl

cell-shares:
	CELLS_ODB=$(CHECK_ODB) CELLS_REPORT=$(CELLS_REPORT_FILE) $(CHECK_OPENROAD) scripts/cell_shares.tcl

spare-check:
	SPARES_ODB=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/spare_check.tcl

scan-flush:
	SCAN_ODB=$(CHECK_ODB) SCAN_THREADS=$(CHECK_THREADS) tests/scan/run_scan.sh

# Scan test leaves the mask store as it was: every macro word loaded, random
# shift and capture with test_mode 1, every word compared, no macro clock edge
store-keep:
	STORE_KEEP_ODB=$(CHECK_ODB) STORE_KEEP_THREADS=$(CHECK_THREADS) tests/scan/run_store_keep.sh

# The same, then out of test through the resets with the functional clocks
# running, before the comparison; not an own check (it fails, see README)
store-keep-exit:
	STORE_KEEP_ODB=$(CHECK_ODB) STORE_KEEP_THREADS=$(CHECK_THREADS) tests/scan/run_store_keep.sh --exit-reset

# The same with zeros shifted into every chain before the exit; not an own
# check (it fails, see README: zeros in the chains are not the reset state)
store-keep-exit-zero:
	STORE_KEEP_ODB=$(CHECK_ODB) STORE_KEEP_THREADS=$(CHECK_THREADS) tests/scan/run_store_keep.sh --exit-zero

xprop-check:
	tests/xprop/run_xprop.sh

sync-lag:
	SYNC_LAG_JOBS=$(CHECK_THREADS) tests/sync_lag/run_sync_lag.sh

group-drops:
	tests/group_drops/run_group_drops.sh

# The loader's ms_tready cycle by cycle against release 1.2's port behaviour
loader-ready:
	tests/loader_ready/run_loader_ready.sh

# The locked bench at both core periods with a checker bound into the SRAM
# wrappers: macro clock edges equal access cycles, and each held macro output
# is overwritten after a cycle without access
macro-gate:
	MACRO_GATE_THREADS=$(CHECK_THREADS) tests/macro_gate/run_macro_gate.sh

# The whole top with the macro models through records cut by a core reset at
# every offset: every beat accepted before the reset's last cycle is stored, and
# a fill whose writes the port had passed is stored whole
reset-writes:
	RESET_WRITES_JOBS=$(CHECK_THREADS) tests/reset_writes/run_reset_writes.sh

# Directed cases on the whole top with its SRAM wrappers, assertions on, at both core
# periods (tests/top_directed/): a second core reset 1 to 40 core cycles after a release
# leaves every mask_clk high phase two core cycles long; tg_sof while entry 0 is read after
# the enable leaves SUBFRAME at entry 0; scan test entered with the functional clocks stopped
# in a recipe read fires no SRAM wrapper assertion
mask-clk-reset:
	TOP_DIRECTED_JOBS=$(CHECK_THREADS) tests/top_directed/run_top_directed.sh mask_clk_reset

subframe-entry:
	TOP_DIRECTED_JOBS=$(CHECK_THREADS) tests/top_directed/run_top_directed.sh subframe_entry

scan-entry:
	TOP_DIRECTED_JOBS=$(CHECK_THREADS) tests/top_directed/run_top_directed.sh scan_entry

# After a metal-only ECO, compare the masks of its GDS with the start's: only
# V1 to M7 may differ
MASK_BASE ?= $(BUILD)/6_final.gds
MASK_FINAL ?= $(ECO_BUILD)/6_final.gds

mask-compare:
	@mkdir -p build/reports
	$(PYTHON_EXE) scripts/mask_compare.py $(MASK_BASE) $(MASK_FINAL) build/reports/mask_compare.rst

# The clock check's damage is timed at both grades, a delayed mask bus
# register at the faster one; the mask comparison's
# damage on this release's GDS against itself
own-checks-selftest:
	@failed=""; \
	for check in clock clock_1200 clock_bus clock_gate clock_tree clock_nopath cells spares scan store xprop \
			sync groups loader gate writes maskclk subframe scanentry mask; do \
		CHECK_THREADS=$(CHECK_THREADS) CLOCK_ODB=$(CHECK_ODB) CELLS_ODB=$(CHECK_ODB) SPARES_ODB=$(CHECK_ODB) \
			SCAN_ODB=$(CHECK_ODB) STORE_KEEP_ODB=$(CHECK_ODB) MASK_BASE=$(BUILD)/6_final.gds \
			MASK_FINAL=$(BUILD)/6_final.gds \
			PYTHON_EXE=$(PYTHON_EXE) scripts/own_selftest.sh $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS SELFTEST FAIL$$failed"; exit 1; fi; \
	echo "OWN CHECKS SELFTEST PASS"

# ---------------------------------------------------------------------------
# Verification and continuous integration
# ---------------------------------------------------------------------------
SIGNOFF_JOBS ?= 8
# Extra flags of the whole sign-off run; --record renews runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: ci verify early signoff

# Run the bench, coverage and mutants under the sign-off command, at each grade
verify:
	@for level in $(LEVELS); do \
		signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
			--out build/signoff/verify_$$level || exit 1; \
	done

# Judge constraints and taps on the placed database in both modes, at each grade
early: $(BUILD)/4_place.odb
	@for level in $(LEVELS); do \
		signoff run signoff/$$level.toml --early $(BUILD)/4_place.odb -j $(SIGNOFF_JOBS) \
			--out build/signoff/early_$$level || exit 1; \
	done

# Test command of the repository
ci: verify place place-check early xprop-check group-drops loader-ready macro-gate reset-writes mask-clk-reset \
	subframe-entry scan-entry

# Sign off the routed design at both grades: the sign-off command for each
# level, the own checks on its parasitics, and the hand-off views of each
# grade with the self-test of their model check
# The run ends with one verdict line for each part, and with the rows of
# signoff/pending when a part fails.
SIGNOFF_SUMMARY := $(BUILD)/logs/signoff_summary.txt

signoff: $(BUILD)/1_synth.v $(BUILD)/6_final.gds $(BUILD)/6_final.png $(BUILD)/6_final_small.png
	@status=0; \
	mkdir -p $(BUILD)/logs; \
	: > $(SIGNOFF_SUMMARY); \
	for level in $(LEVELS); do \
		if signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$$level; then \
			echo "SIGNOFF PASS $$level" >> $(SIGNOFF_SUMMARY); \
		else \
			echo "SIGNOFF FAIL $$level (build/signoff/$$level)" >> $(SIGNOFF_SUMMARY); \
			status=1; \
		fi; \
	done; \
	if $(MAKE) --no-print-directory own-checks CHECK_SPEF_DIR=build/signoff/cec/parasitics \
			2>&1 | tee $(BUILD)/logs/own_checks.log; then \
		echo "OWN CHECKS PASS" >> $(SIGNOFF_SUMMARY); \
	else \
		verdict=$$(grep '^OWN CHECKS FAIL' $(BUILD)/logs/own_checks.log || echo "OWN CHECKS FAIL (no verdict line)"); \
		echo "$$verdict ($(BUILD)/logs/own_checks.log)" >> $(SIGNOFF_SUMMARY); \
		status=1; \
	fi; \
	if $(MAKE) --no-print-directory handoff; then \
		echo "HANDOFF PASS $(LEVELS)" >> $(SIGNOFF_SUMMARY); \
	else \
		echo "HANDOFF FAIL ($(BUILD)/logs/7_handoff_*.log)" >> $(SIGNOFF_SUMMARY); \
		status=1; \
	fi; \
	if $(MAKE) --no-print-directory handoff-selftest; then \
		echo "HANDOFF SELFTEST PASS $(LEVELS)" >> $(SIGNOFF_SUMMARY); \
	else \
		echo "HANDOFF SELFTEST FAIL ($(BUILD)/logs/7_handoff_selftest_*.log)" >> $(SIGNOFF_SUMMARY); \
		status=1; \
	fi; \
	echo "make signoff: verdicts"; \
	sed 's/^/  /' $(SIGNOFF_SUMMARY); \
	if [ $$status -ne 0 ]; then \
		echo "make signoff: not signed off; the misses listed in signoff/pending:"; \
		sed 's/^/  /' signoff/pending; \
	fi; \
	exit $$status
