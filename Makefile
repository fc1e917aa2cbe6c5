# Anchorage-CEC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := cec
BUILD := build/$(DESIGN)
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

FLOW_SDC ?= constraints/cec_func.sdc
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_ENV := FLOW_DIR=flow BUILD_DIR=$(BUILD) DESIGN_TOP=$(DESIGN) THREADS=$(THREADS) \
	FLOW_SDC="$(FLOW_SDC)" RTL_FILES="$(RTL_FILES)"
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_SCRIPTS := flow/kit.tcl flow/setup.tcl

.PHONY: synth floorplan pdn place place-check clean-flow FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb $(BUILD)/4_place.png

# Rewrite a stage key when its content changes: $(1) tool version command
define update_key
	@mkdir -p $(@D) $(BUILD)/logs $(BUILD)/reports
	@{ $(1); sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(@F) changed"; fi
endef

$(BUILD)/keys/synth.key: design.json $(RTL_FILES) flow/kit.tcl flow/synth.tcl FORCE
	$(call update_key,yosys -V)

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

$(BUILD)/keys/place.key: $(BUILD)/3_pdn.odb $(FLOW_SDC) $(OPENROAD_SCRIPTS) flow/place.tcl FORCE
	$(call update_key,openroad -version)

$(BUILD)/4_place.odb: $(BUILD)/keys/place.key
	$(FLOW_ENV) $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/4_place.log

$(BUILD)/keys/place_image.key: $(BUILD)/4_place.odb flow/layout_image.py FORCE
	$(call update_key,$(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)')

$(BUILD)/4_place.png: $(BUILD)/keys/place_image.key
	$(PYTHON_EXE) flow/layout_image.py $(BUILD)/4_place.def $(BUILD)/4_place.lefs $@ \
		> $(BUILD)/logs/4_place_image.log
	@grep '^image:' $(BUILD)/logs/4_place_image.log

place-check: $(BUILD)/4_place.odb flow/place_check.tcl
	$(FLOW_ENV) $(OPENROAD) flow/place_check.tcl 2>&1 | tee $(BUILD)/logs/4_place_check.log

clean-flow:
	rm -rf $(BUILD)/keys $(BUILD)/logs $(BUILD)/reports $(BUILD)/[1-4]_*

FORCE:
