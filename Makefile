# Anchorage-CEC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := cec
BUILD := build/$(DESIGN)

# Release 1.2: release 1.1's database (its own flow, from its commit) with a
# metal-only change. The rebuilt base must give the DEF of the release 1.1
# run byte for byte (its GDS and database carry dates, its DEF none).
BASE_COMMIT := 091a342
BASE_THREADS := 8
BASE_DEF_SHA256 := 6e20cd1f99ae5db5c24d6f4113d4eacca181b8e5801cd20c09f9abd7316dc045
BASE_DIR := build/base_1_1
BASE_FINAL := $(BASE_DIR)/build/cec/6_final
FINAL_BUILD := build/metal_eco
ECO_PATCH := eco/group_drops.eco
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

# Repair hold at both corners, then the generated clocks' paths at the fast
# corner and at the slow one, each loaded alone
$(BUILD)/keys/hold.key: $(BUILD)/4_2_cts.odb $(FLOW_SDC) $(BACKEND_SCRIPTS) flow/cts_hold.tcl FORCE
	$(call update_key,openroad -version)

$(BUILD)/4_2_hold.odb: $(BUILD)/keys/hold.key
	$(FLOW_ENV) HOLD_INPUT=4_2_cts.odb HOLD_OUTPUT=4_2_hold.odb \
		$(OPENROAD) flow/cts_hold.tcl 2>&1 | tee $(BUILD)/logs/4_2_hold.log

$(BUILD)/keys/hold_FF.key: $(BUILD)/4_2_hold.odb $(FLOW_SDC) $(BACKEND_SCRIPTS) flow/cts_hold.tcl FORCE
	$(call update_key,openroad -version)

$(BUILD)/4_2_hold_FF.odb: $(BUILD)/keys/hold_FF.key
	$(FLOW_ENV) FLOW_CORNERS=FF HOLD_INPUT=4_2_hold.odb HOLD_OUTPUT=4_2_hold_FF.odb \
		$(OPENROAD) flow/cts_hold.tcl 2>&1 | tee $(BUILD)/logs/4_2_hold_FF.log

$(BUILD)/keys/hold_SS.key: $(BUILD)/4_2_hold_FF.odb $(FLOW_SDC) $(BACKEND_SCRIPTS) flow/cts_hold.tcl FORCE
	$(call update_key,openroad -version)

$(BUILD)/4_2_hold_SS.odb: $(BUILD)/keys/hold_SS.key
	$(FLOW_ENV) FLOW_CORNERS=SS HOLD_INPUT=4_2_hold_FF.odb HOLD_OUTPUT=4_2_hold_SS.odb \
		$(OPENROAD) flow/cts_hold.tcl 2>&1 | tee $(BUILD)/logs/4_2_hold_SS.log
	$(call stage_report,4_2_hold_SS,placement)

# Shift mode has paths between trees that only it times
SHIFT_SDC := constraints/cec_1200_shift.sdc

$(BUILD)/keys/shift.key: $(BUILD)/4_2_hold_SS.odb $(SHIFT_SDC) $(BACKEND_SCRIPTS) flow/shift_hold.tcl FORCE
	$(call update_key,openroad -version)

$(BUILD)/4_3_shift.odb: $(BUILD)/keys/shift.key
	$(FLOW_ENV) FLOW_SDC=$(SHIFT_SDC) $(OPENROAD) flow/shift_hold.tcl 2>&1 | tee $(BUILD)/logs/4_3_shift.log

$(BUILD)/keys/grt.key: $(BUILD)/4_3_shift.odb $(FLOW_SDC) $(BACKEND_SCRIPTS) flow/grt.tcl FORCE
	$(call update_key,openroad -version)

$(BUILD)/5_1_grt.odb: $(BUILD)/keys/grt.key
	$(FLOW_ENV) $(OPENROAD) flow/grt.tcl 2>&1 | tee $(BUILD)/logs/5_1_grt.log
	$(call stage_report,5_1_grt,global_route)

$(BUILD)/keys/route.key: $(BUILD)/5_1_grt.odb $(FLOW_SDC) $(BACKEND_SCRIPTS) flow/route.tcl FORCE
	$(call update_key,openroad -version)

$(BUILD)/5_2_route.odb: $(BUILD)/keys/route.key
	$(FLOW_ENV) $(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/logs/5_2_route.log

# Repair the last hold misses on the routed database, with extracted wires,
# in both modes at both corners, and route the changed nets
$(BUILD)/keys/eco.key: $(BUILD)/5_2_route.odb $(FLOW_SDC) $(SHIFT_SDC) $(BACKEND_SCRIPTS) flow/eco.tcl \
		flow/eco_bus.tcl FORCE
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

# Write the hand-off views for the chip top and read each one back
# The offset table and the hold-buffer share come from the own checks
# (make own-checks), which make signoff runs first; the hand-off fails without
# them. handoff-selftest damages copies of two late models and an early one and
# passes only when the model check fails on both damaged arcs of each, and
# when the pair check fails with a late model read as the early one.
.PHONY: handoff handoff-selftest
handoff: $(FINAL_BUILD)/handoff/cec_FF.lib

OWN_REPORTS := build/reports/clock_report.rst build/reports/cell_shares.rst
HANDOFF_ENV := FLOW_DIR=flow BUILD_DIR=$(FINAL_BUILD) BASE_ODB=$(BASE_FINAL).odb DESIGN_TOP=$(DESIGN) THREADS=4 FUNC_SDC=constraints/cec_func.sdc \
	SHIFT_SDC=$(SHIFT_SDC) CLOCK_REPORT=build/reports/clock_report.rst CELLS_REPORT=build/reports/cell_shares.rst

$(OWN_REPORTS):
	@echo "handoff: FAIL no $@; make own-checks writes it"; exit 1

$(FINAL_BUILD)/keys/handoff.key: $(FINAL_BUILD)/6_final.odb $(FINAL_BUILD)/6_final.gds constraints/cec_func.sdc $(SHIFT_SDC) \
		flow/kit.tcl flow/handoff.tcl flow/handoff.sh flow/timing_model.tcl $(OWN_REPORTS) FORCE
	$(call update_key,openroad -version)

$(FINAL_BUILD)/handoff/cec_FF.lib: $(FINAL_BUILD)/keys/handoff.key
	$(HANDOFF_ENV) flow/handoff.sh 2>&1 | tee $(FINAL_BUILD)/logs/7_handoff.log

handoff-selftest: $(FINAL_BUILD)/handoff/cec_FF.lib
	$(HANDOFF_ENV) HANDOFF_SELFTEST=1 flow/handoff.sh 2>&1 | tee $(FINAL_BUILD)/logs/7_handoff_selftest.log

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
# Release 1.2: a metal-only change on the release 1.1 database
# ---------------------------------------------------------------------------
# The base layers are those of release 1.1, built by release 1.1's own flow
# from its commit, in a folder of their own, at the thread count of its run.
# The ECO stage applies the patch in eco/ to that database with spare cells
# and new wires on V1 and M2 to M7, and writes the final views of release 1.2.
.PHONY: base spare-eco
base: $(BASE_DIR)/commit
	cd $(BASE_DIR) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL \
		make gds final THREADS=$(BASE_THREADS)
	@sha256sum $(BASE_FINAL).gds | sed 's/^/base: GDS sha256 /'
	@digest=$$(sha256sum < $(BASE_FINAL).def | cut -d' ' -f1); \
	if [ "$$digest" != "$(BASE_DEF_SHA256)" ]; then \
		echo "base: FAIL the DEF's sha256 $$digest is not release 1.1's $(BASE_DEF_SHA256)"; exit 1; \
	fi; \
	echo "base: the DEF equals release 1.1's (sha256 $$digest)"

# Extract the release 1.1 tree once for each commit
$(BASE_DIR)/commit: FORCE
	@if [ "$$(cat $@ 2>/dev/null)" != "$$(git rev-parse $(BASE_COMMIT))" ]; then \
		echo "base: extracting commit $(BASE_COMMIT) into $(BASE_DIR)"; \
		rm -rf $(BASE_DIR); \
		mkdir -p $(BASE_DIR); \
		git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR); \
		git rev-parse $(BASE_COMMIT) > $@; \
	fi

$(BASE_FINAL).odb: base ;

# Compare the changed RTL's netlist with release 1.1's before the patch
$(FINAL_BUILD)/keys/spare_eco.key: $(BASE_FINAL).odb $(BUILD)/1_synth.v $(ECO_PATCH) flow/kit.tcl flow/spare_eco.tcl \
		scripts/netlist_diff.py FORCE
	$(call update_key,openroad -version)

$(FINAL_BUILD)/6_final.odb: $(FINAL_BUILD)/keys/spare_eco.key
	@mkdir -p $(FINAL_BUILD)/logs $(FINAL_BUILD)/reports
	$(PYTHON) scripts/netlist_diff.py $(BASE_DIR)/build/cec/1_synth.v $(BUILD)/1_synth.v \
		| tee $(FINAL_BUILD)/reports/netlist_diff.txt
	FLOW_DIR=flow BUILD_DIR=$(FINAL_BUILD) THREADS=$(THREADS) ECO_START=$(BASE_FINAL).odb ECO_PATCH=$(ECO_PATCH) \
		$(OPENROAD) flow/spare_eco.tcl 2>&1 | tee $(FINAL_BUILD)/logs/6_eco.log

spare-eco: $(FINAL_BUILD)/6_final.odb

$(FINAL_BUILD)/keys/gds.key: $(FINAL_BUILD)/6_final.odb flow/gds.py FORCE
	$(call update_key,$(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)')

$(FINAL_BUILD)/6_final.gds: $(FINAL_BUILD)/keys/gds.key
	$(PYTHON_EXE) flow/gds.py $(KIT_DIR)/KLayout/asap7.lyt $(FINAL_BUILD)/6_final.def $(DESIGN) \
		$(FINAL_BUILD)/6_final.lefs $@ $(KIT_GDS) 2>&1 | tee $(FINAL_BUILD)/logs/6_final_gds.log

$(FINAL_BUILD)/keys/final_image.key: $(FINAL_BUILD)/6_final.odb flow/layout_image.py FORCE
	$(call update_key,$(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)')

$(FINAL_BUILD)/6_final.png: $(FINAL_BUILD)/keys/final_image.key
	$(PYTHON_EXE) flow/layout_image.py route $(KIT_DIR)/KLayout/asap7.lyt $(FINAL_BUILD)/6_final.def \
		$(FINAL_BUILD)/6_final.lefs $@ > $(FINAL_BUILD)/logs/6_final_image.log
	@grep '^image:' $(FINAL_BUILD)/logs/6_final_image.log

$(FINAL_BUILD)/keys/final_small_image.key: $(FINAL_BUILD)/6_final.odb $(ECO_PATCH) flow/layout_image.py FORCE
	$(call update_key,$(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)')

$(FINAL_BUILD)/6_final_small.png: $(FINAL_BUILD)/keys/final_small_image.key
	$(PYTHON_EXE) flow/layout_image.py small $(FINAL_BUILD)/6_final.def $(FINAL_BUILD)/6_final.lefs $@ \
		--used $(FINAL_BUILD)/used_spares.txt --nets $(FINAL_BUILD)/changed_nets.txt \
		> $(FINAL_BUILD)/logs/6_final_small_image.log
	@grep '^image:' $(FINAL_BUILD)/logs/6_final_small_image.log

# ---------------------------------------------------------------------------
# Own checks: what signoff does not measure
# ---------------------------------------------------------------------------
# Each check reads the routed database unless CHECK_ODB names another, and
# ends with one PASS or FAIL line. own-checks-selftest runs each on a damaged
# copy and passes only when every one of them fails for the damage.

CHECK_ODB ?= $(FINAL_BUILD)/6_final.odb

# The scan chains and the floorplan of release 1.2 are those of its base
export SCAN_CHAIN_LIST ?= $(BASE_DIR)/build/cec/scan_chains.txt
export CELLS_FLOORPLAN_ODB ?= $(BASE_DIR)/build/cec/2_floorplan.odb
CHECK_SPEF_DIR ?=
CHECK_THREADS := 4
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
OWN_CHECKS := clock-report cell-shares spare-check scan-flush xprop-check sync-lag group-drops mask-compare

.PHONY: own-checks own-checks-selftest $(OWN_CHECKS)

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

clock-report:
	CLOCK_ODB=$(CHECK_ODB) CLOCK_SPEF_DIR=$(CHECK_SPEF_DIR) CLOCK_THREADS=$(CHECK_THREADS) \
		$(CHECK_OPENROAD) scripts/clock_report.tcl

cell-shares:
	CELLS_ODB=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/cell_shares.tcl

spare-check:
	SPARES_ODB=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/spare_check.tcl

scan-flush:
	SCAN_ODB=$(CHECK_ODB) SCAN_THREADS=$(CHECK_THREADS) tests/scan/run_scan.sh

xprop-check:
	tests/xprop/run_xprop.sh

sync-lag:
	SYNC_LAG_JOBS=$(CHECK_THREADS) tests/sync_lag/run_sync_lag.sh

group-drops:
	tests/group_drops/run_group_drops.sh

# Compare the masks of the final GDS with the base's: only V1 to M7 may differ
MASK_BASE ?= $(BASE_FINAL).gds
MASK_FINAL ?= $(FINAL_BUILD)/6_final.gds

mask-compare:
	@mkdir -p build/reports
	$(PYTHON_EXE) scripts/mask_compare.py $(MASK_BASE) $(MASK_FINAL) build/reports/mask_compare.rst

own-checks-selftest:
	@failed=""; \
	for check in clock cells spares scan xprop sync groups mask; do \
		CHECK_THREADS=$(CHECK_THREADS) CLOCK_ODB=$(CHECK_ODB) CELLS_ODB=$(CHECK_ODB) SPARES_ODB=$(CHECK_ODB) \
			SCAN_ODB=$(CHECK_ODB) MASK_BASE=$(MASK_BASE) MASK_FINAL=$(MASK_FINAL) PYTHON_EXE=$(PYTHON_EXE) \
			scripts/own_selftest.sh $$check || failed="$$failed $$check"; \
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

# Run the bench, coverage and mutants under the sign-off command
verify:
	signoff run signoff/cec.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out build/signoff/verify

# Judge constraints and taps on the placed database in both modes
early: $(BUILD)/4_place.odb
	signoff run signoff/cec.toml --early $(BUILD)/4_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# Test command of the repository
ci: verify place place-check early xprop-check group-drops

# Sign off the routed design: the sign-off command, the own checks on its
# parasitics, and the hand-off views with the self-test of their model check
signoff: $(BUILD)/1_synth.v $(FINAL_BUILD)/6_final.gds $(FINAL_BUILD)/6_final.png $(FINAL_BUILD)/6_final_small.png
	@status=0; \
	signoff run signoff/cec.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/cec || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_SPEF_DIR=build/signoff/cec/parasitics || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory handoff-selftest || status=1; \
	exit $$status
