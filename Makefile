# sse build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN_JSON ?= design.json
SDC_FILE    ?= constraints/func.sdc

include flow/config.mk
include tools/tools.mk

BUILD   := build/$(DESIGN_NAME)
SIGNOFF := signoff/$(DESIGN_NAME).toml
STAMP   := scripts/stamp.sh

SDC_FILES := $(sort $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.sdc))
RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export RTL_FILES SDC_FILE

# Settings that a stage depends on, as NAME=value words for its stamp
settings = $(foreach name,$(1),$(name)=$($(name)))

SYNTH_DIR     := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR     := $(BUILD)/place
EQUIV_DIR     := $(BUILD)/eqcheck
CHECK_DIR     := $(BUILD)/check

NETLIST        := $(SYNTH_DIR)/$(DESIGN_NAME).v
FLOORPLAN_DB   := $(FLOORPLAN_DIR)/$(DESIGN_NAME).odb
PLACE_DB       := $(PLACE_DIR)/$(DESIGN_NAME).odb
PLACE_DEF      := $(PLACE_DIR)/$(DESIGN_NAME).def
PLACE_NETLIST  := $(PLACE_DIR)/$(DESIGN_NAME).v
PLACE_SCANDEF  := $(PLACE_DIR)/$(DESIGN_NAME).scandef
export SYNTH_DIR FLOORPLAN_DIR PLACE_DIR NETLIST FLOORPLAN_DB PLACE_DB

.PHONY: all synth floorplan place eqcheck check picture early ci versions clean FORCE
all: place

# Synthesis
SYNTH_SETTINGS := DESIGN_NAME NUM_CORES SLOW_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS \
                  DONT_USE_CELLS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT RTL_FILES
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	@$(STAMP) $@ $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl \
	  -- $(call settings,$(SYNTH_SETTINGS))

# Synthesis and the equivalence check read one copy of the RTL, taken when synthesis starts
SYNTH_RTL := $(addprefix $(SYNTH_DIR)/source/,$(RTL_FILES))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "== synthesis of $(DESIGN_NAME)"
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/source $@
	mkdir -p $(SYNTH_DIR)/source
	cp --parents $(RTL_FILES) $(SYNTH_DIR)/source/
	RTL_FILES="$(SYNTH_RTL)" $(RUN_SYNTH) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/results.txt

# Floorplan, scan flops and power grid
FLOORPLAN_SETTINGS := NUM_CORES PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES \
                      MACRO_NAMES DONT_USE_CELLS CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN \
                      MACRO_CHANNEL MACRO_HALO MIN_EDGE_ROW NORTH_BAND CENTRE_CHANNEL \
                      CENTRE_EAST_BAND CAPTURE_DENSITY IO_PLACER_H IO_PLACER_V PIN_PITCH_TRACKS \
                      MIN_ROUTING_LAYER MAX_ROUTING_LAYER PDN_TM1_WIDTH PDN_TM1_PITCH PDN_TM2_WIDTH \
                      PDN_TM2_PITCH PDN_M5_WIDTH PDN_M5_PITCH PDN_PIN_LENGTH SCAN_EXCLUDE SCAN_CELL_MAP
floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DIR)/inputs.sha256: $(NETLIST) FORCE
	@$(STAMP) $@ $(NETLIST) flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl \
	  flow/pdn.tcl -- $(call settings,$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha256
	@echo "== floorplan of $(DESIGN_NAME)"
	rm -f $@
	$(RUN_PNR) flow/floorplan.tcl 2>&1 | tee $(FLOORPLAN_DIR)/floorplan.log
	$(CHECK_PNR_LOG) $(FLOORPLAN_DIR)/floorplan.log

# Placement and scan chains
PLACE_SETTINGS := NUM_CORES PLATFORM_DIR SLOW_LIB_FILES DONT_USE_CELLS PLACE_DENSITY TIMING_DERATE \
                  SCAN_CHAINS SCAN_CELL_MAP SCAN_LOCKUP_CELL SCAN_TIE_CELL SYNC_FIRST_STAGE \
                  MIN_ROUTING_LAYER MAX_ROUTING_LAYER
place: $(PLACE_DB)

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DB) FORCE
	@$(STAMP) $@ $(FLOORPLAN_DB) $(SDC_FILES) flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl \
	  -- $(call settings,$(PLACE_SETTINGS))

$(PLACE_DB): $(PLACE_DIR)/inputs.sha256
	@echo "== placement of $(DESIGN_NAME)"
	rm -f $@
	$(RUN_PNR) flow/place.tcl 2>&1 | tee $(PLACE_DIR)/place.log
	$(CHECK_PNR_LOG) $(PLACE_DIR)/place.log
	@cat $(PLACE_DIR)/summary.txt

# Equivalence of the placed netlist with the RTL
eqcheck: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs.sha256: $(PLACE_DB) FORCE
	@$(STAMP) $@ $(PLACE_NETLIST) $(SYNTH_RTL) tools/equiv.sh \
	  -- $(call settings,DESIGN_NAME NUM_CORES SLOW_LIB_FILES RTL_FILES)

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	@echo "== equivalence of the placed netlist with the RTL"
	rm -f $@
	RTL_FILES="$(SYNTH_RTL)" $(RUN_EQUIV) $(PLACE_NETLIST) $(EQUIV_DIR) 2>&1 | tee $(EQUIV_DIR)/eqcheck.log
	touch $@

# Floorplan and scan targets of the placed design
CHECK_DEF ?= $(PLACE_DEF)
check: $(PLACE_DB)
	@echo "== floorplan and scan check"
	mkdir -p $(CHECK_DIR)
	python3 scripts/check_floorplan.py $(CHECK_DEF) --netlist $(NETLIST) --scandef $(PLACE_SCANDEF) \
	  2>&1 | tee $(CHECK_DIR)/check.log

# Picture of the placed design
picture: $(PLACE_DIR)/$(DESIGN_NAME).png

$(PLACE_DIR)/$(DESIGN_NAME).png: $(PLACE_DB)
	QT_QPA_PLATFORM=offscreen IMAGE=$(abspath $@) DEF=$(PLACE_DEF) \
	  openroad -no_init -no_splash -exit scripts/picture.tcl 2>&1 | tee $(PLACE_DIR)/picture.log
	test -s $@

# Constraints and placement before routing
SIGNOFF_OUT ?= build/signoff/ci
early: $(PLACE_DB)
	signoff run $(SIGNOFF) --early $(PLACE_DEF) --out $(SIGNOFF_OUT).early

# Landing checks
ci:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)
	$(MAKE) place
	$(MAKE) eqcheck
	$(MAKE) early
	$(MAKE) check

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

FORCE:

# Cells by unit, from a synthesis that keeps the units apart
UNITS_DIR := $(BUILD)/units
.PHONY: synth-units
synth-units:
	@echo "== synthesis of $(DESIGN_NAME) by unit"
	mkdir -p $(UNITS_DIR)
	SYNTH_DIR=$(UNITS_DIR) $(RUN_SYNTH_UNITS) 2>&1 | tee $(UNITS_DIR)/synth.log
	@grep -B1 -A2 "cells$$" $(UNITS_DIR)/units.txt | head -80
