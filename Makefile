# sse build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN_JSON ?= design.json
SDC_FILE    ?= constraints/func.sdc

include flow/config.mk
include tools/tools.mk

BUILD   ?= build/$(DESIGN_NAME)
# Speed grade signed off: the 150 MHz grade of release 1.5. Release 1.4 (137.5 MHz) is built and
# signed off from its own commit.
GRADE   ?= sse-150
SIGNOFF := signoff/$(GRADE).toml
PYTHON_EXE ?= python3
STAMP   := scripts/stamp.sh

# Layout of the release: new lays the RTL out from the start, as release 1.5 does; metal makes the
# change lists of flow/changes in metal only on the base release's layout (release 1.3, which with
# flow/changes/det_only.txt gives release 1.4's layout)
LAYOUT ?= new
ifeq ($(filter $(LAYOUT),metal new),)
$(error LAYOUT is metal or new, not $(LAYOUT))
endif

SDC_FILES := $(sort $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.sdc))
RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export RTL_FILES SDC_FILE

# Settings that a stage depends on, as NAME=value words for its stamp
settings = $(foreach name,$(1),$(name)=$($(name)))

SYNTH_DIR     := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR     := $(BUILD)/place
CTS_DIR       := $(BUILD)/cts
GRT_DIR       := $(BUILD)/grt
ROUTE_DIR     := $(BUILD)/route
FINAL_DIR     := $(BUILD)/final
EQUIV_DIR     := $(BUILD)/equiv
CHECK_DIR     := $(BUILD)/check

NETLIST        := $(SYNTH_DIR)/$(DESIGN_NAME).v
FLOORPLAN_DB   := $(FLOORPLAN_DIR)/$(DESIGN_NAME).odb
PLACE_DB       := $(PLACE_DIR)/$(DESIGN_NAME).odb
PLACE_DEF      := $(PLACE_DIR)/$(DESIGN_NAME).def
PLACE_NETLIST  := $(PLACE_DIR)/$(DESIGN_NAME).v
PLACE_SCANDEF  := $(PLACE_DIR)/$(DESIGN_NAME).scandef
CTS_DB         := $(CTS_DIR)/$(DESIGN_NAME).odb
GRT_DB         := $(GRT_DIR)/$(DESIGN_NAME).odb
ROUTE_DB       := $(ROUTE_DIR)/$(DESIGN_NAME).odb
FINAL_GDS      := $(FINAL_DIR)/$(DESIGN_NAME).gds
export SYNTH_DIR FLOORPLAN_DIR PLACE_DIR CTS_DIR GRT_DIR ROUTE_DIR NETLIST FLOORPLAN_DB PLACE_DB \
       CTS_DB GRT_DB

.PHONY: all synth floorplan place cts grt route final signoff equiv check picture early ci \
        versions clean FORCE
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

# Later stages time both corners
TIMING_SETTINGS := NUM_CORES PLATFORM_DIR SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS TIMING_DERATE \
                   MIN_ROUTING_LAYER MAX_ROUTING_LAYER TIMING_MODES SRAM_CLOCK_PINS \
                   HOLD_SLACK_MARGIN SRAM_HOLD_UNCERTAINTY CORNER_CAP_SCALE TECH_LEF
TIMING_SCRIPTS  := $(SDC_FILES) flow/setup.tcl flow/report.tcl $(PNR_HOOKS)

# Metal-only change (below)
ECO_METAL_DIR := $(BUILD)/eco_metal
ECO_METAL_GDS := $(ECO_METAL_DIR)/$(DESIGN_NAME).gds

ifeq ($(LAYOUT),new)
# Floorplan, scan flops and power grid
FLOORPLAN_SETTINGS := NUM_CORES PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES \
                      MACRO_NAMES DONT_USE_CELLS DIE_AREA CORE_AREA MAX_START_UTILIZATION \
                      MACRO_CHANNEL MACRO_HALO MIN_EDGE_ROW NORTH_BAND CENTRE_CHANNEL \
                      CENTRE_EAST_BAND CAPTURE_DENSITY IO_PLACER_H IO_PLACER_V PIN_PITCH_TRACKS \
                      MIN_ROUTING_LAYER MAX_ROUTING_LAYER PDN_TM1_WIDTH PDN_TM1_PITCH PDN_TM2_WIDTH \
                      PDN_TM2_PITCH PDN_M5_WIDTH PDN_M5_PITCH PDN_RAIL_REACH GRID_PIN_WIDTH \
                      GRID_PIN_CLEARANCE GRID_PIN_PAIR GRID_PIN_FRACTIONS SCAN_EXCLUDE SCAN_CELL_MAP \
                      SPARE_CELLS SPARE_DISTANCE SPARE_PITCH SPARE_KEEP_OUT TIELO_CELL_AND_PORT
floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DIR)/inputs.sha256: $(NETLIST) FORCE
	@$(STAMP) $@ $(NETLIST) flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl \
	  flow/pdn.tcl flow/supply_pins.tcl flow/spares.tcl -- $(call settings,$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha256
	@echo "== floorplan of $(DESIGN_NAME)"
	rm -f $@
	$(RUN_PNR) flow/floorplan.tcl 2>&1 | tee $(FLOORPLAN_DIR)/floorplan.log
	$(CHECK_PNR_LOG) $(FLOORPLAN_DIR)/floorplan.log

# Placement and scan chains
PLACE_SETTINGS := NUM_CORES PLATFORM_DIR SLOW_LIB_FILES DONT_USE_CELLS PLACE_DENSITY TIMING_DERATE \
                  SCAN_CHAINS SCAN_CELL_MAP SCAN_LOCKUP_CELL SCAN_TIE_CELL SYNC_FIRST_STAGE \
                  MIN_ROUTING_LAYER MAX_ROUTING_LAYER PORT_BUFFER PLACE_KEEP_REPAIR \
                  TIE_GROUP_LOADS TIE_BUFFER_PATTERN TIE_INVERTER_PATTERN
PLACE_SETTINGS += CORNER_CAP_SCALE TECH_LEF
place: $(PLACE_DB)

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DB) FORCE
	@$(STAMP) $@ $(FLOORPLAN_DB) $(SDC_FILES) flow/setup.tcl flow/report.tcl flow/place.tcl \
	  flow/scan_stitch.tcl flow/tie_groups.tcl $(PNR_HOOKS) -- $(call settings,$(PLACE_SETTINGS))

$(PLACE_DB): $(PLACE_DIR)/inputs.sha256
	@echo "== placement of $(DESIGN_NAME)"
	rm -f $@
	$(RUN_PNR) flow/place.tcl 2>&1 | tee $(PLACE_DIR)/place.log
	$(CHECK_PNR_LOG) $(PLACE_DIR)/place.log
	@cat $(PLACE_DIR)/summary.txt

# Clock trees and timing repair
CTS_SETTINGS := $(TIMING_SETTINGS) CTS_CLUSTER_SIZE CTS_MAX_SKEW CTS_MAX_SLEW CTS_ROOT_BUFFER CTS_ALIGN_CLOCKS \
                CTS_ALIGN_TO CTS_ALIGN_TOLERANCE CTS_DELAY_BUFFER CTS_DELAY_GATES CTS_SETUP_MARGIN CTS_BUF_LIST
cts: $(CTS_DB)

$(CTS_DIR)/inputs.sha256: $(PLACE_DB) FORCE
	@$(STAMP) $@ $(PLACE_DB) $(TIMING_SCRIPTS) flow/cts.tcl -- $(call settings,$(CTS_SETTINGS))

$(CTS_DB): $(CTS_DIR)/inputs.sha256
	@echo "== clock trees of $(DESIGN_NAME)"
	rm -f $@
	$(RUN_PNR) flow/cts.tcl 2>&1 | tee $(CTS_DIR)/cts.log
	$(CHECK_PNR_LOG) $(CTS_DIR)/cts.log
	@cat $(CTS_DIR)/summary.txt

# Global route, repair and antennas
GRT_SETTINGS := $(TIMING_SETTINGS) GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 GRT_ADJUST_UPPER \
                GRT_SETUP_MARGIN GRT_RECOVER_POWER GRT_RECOVER_MARGINS ANTENNA_CELL ANTENNA_MARGIN
grt: $(GRT_DB)

$(GRT_DIR)/inputs.sha256: $(CTS_DB) FORCE
	@$(STAMP) $@ $(CTS_DB) $(TIMING_SCRIPTS) flow/grt.tcl -- $(call settings,$(GRT_SETTINGS))

$(GRT_DB): $(GRT_DIR)/inputs.sha256
	@echo "== global route of $(DESIGN_NAME)"
	rm -f $@
	$(RUN_PNR) flow/grt.tcl 2>&1 | tee $(GRT_DIR)/grt.log
	$(CHECK_PNR_LOG) $(GRT_DIR)/grt.log
	@cat $(GRT_DIR)/summary.txt

# Detailed route and fill
ROUTE_SETTINGS := $(TIMING_SETTINGS) FILL_CELLS RCX_RULES
route: $(ROUTE_DB)

$(ROUTE_DIR)/inputs.sha256: $(GRT_DB) FORCE
	@$(STAMP) $@ $(GRT_DB) $(TIMING_SCRIPTS) flow/route.tcl -- $(call settings,$(ROUTE_SETTINGS))

$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha256
	@echo "== detailed route of $(DESIGN_NAME)"
	rm -f $@
	$(RUN_PNR) flow/route.tcl 2>&1 | tee $(ROUTE_DIR)/route.log
	$(CHECK_PNR_LOG) $(ROUTE_DIR)/route.log
	@cat $(ROUTE_DIR)/summary.txt

# Repair on the routed layout, with the changes listed
ECO_DIR      := $(BUILD)/eco
ECO_DB       := $(ECO_DIR)/$(DESIGN_NAME).odb
ECO_SETTINGS := $(TIMING_SETTINGS) ECO_SETUP_MARGIN ECO_RECOVER_POWER ECO_RECOVER_MARGINS ECO_ANTENNA_ROUNDS ANTENNA_CELL ANTENNA_MARGIN \
                FILL_CELLS RCX_RULES ECO_MOVES
export ROUTE_DB ECO_DIR
.PHONY: eco
eco: $(ECO_DB)

$(ECO_DIR)/inputs.sha256: $(ROUTE_DB) FORCE
	@$(STAMP) $@ $(ROUTE_DB) $(TIMING_SCRIPTS) flow/eco.tcl -- $(call settings,$(ECO_SETTINGS))

$(ECO_DB): $(ECO_DIR)/inputs.sha256
	@echo "== post-route repair of $(DESIGN_NAME)"
	rm -f $@
	$(RUN_PNR) flow/eco.tcl 2>&1 | tee $(ECO_DIR)/eco.log
	$(CHECK_PNR_LOG) $(ECO_DIR)/eco.log
	@cat $(ECO_DIR)/summary.txt

# Final layout: database, DEF and the stream with the cells' and memories' layouts
final: $(FINAL_GDS)

$(FINAL_DIR)/inputs.sha256: $(ECO_DB) FORCE
	@$(STAMP) $@ $(ECO_DB) $(ECO_DIR)/$(DESIGN_NAME).def scripts/stream.py \
	  -- $(call settings,TECH_LEF SC_LEF ADDITIONAL_LEFS GDS_FILES GDS_LAYER_MAP)

$(FINAL_GDS): $(FINAL_DIR)/inputs.sha256
	@echo "== layout stream of $(DESIGN_NAME)"
	rm -f $@
	cp $(ECO_DB) $(ECO_DIR)/$(DESIGN_NAME).def $(ECO_DIR)/$(DESIGN_NAME).v $(FINAL_DIR)/
	$(PYTHON_EXE) scripts/stream.py $(FINAL_DIR)/$(DESIGN_NAME).def $@ 2>&1 | tee $(FINAL_DIR)/stream.log

else
# Base release: its sources from the repository's history, built by their own flow in a folder of
# their own. The flow takes only the machine's settings from the environment.
BASE_RELEASE := 1.3
BASE_COMMIT  := 6d655e5e144f87a5a1c48cfd5690775f09a44423
BASE_DIR     := build/base-$(BASE_RELEASE)
BASE_BUILD   := $(BASE_DIR)/build/$(DESIGN_NAME)
BASE_FINAL   := $(BASE_BUILD)/final
BASE_PLACE   := $(BASE_BUILD)/place
BASE_ENV     := PATH HOME PDK_ROOT FLOW_HOME PYTHON_EXE XDG_RUNTIME_DIR TMPDIR LANG BASE_GIT_DIR
BASE_GIT_DIR ?= $(abspath $(shell git rev-parse --git-dir 2>/dev/null))
export BASE_GIT_DIR
.PHONY: base
base:
	@echo "== base layout of $(DESIGN_NAME): release $(BASE_RELEASE), commit $(BASE_COMMIT)"
	@test -d "$(BASE_GIT_DIR)" || { echo "base: no repository history to take commit $(BASE_COMMIT) from" >&2; exit 1; }
	mkdir -p $(BASE_DIR)
	if [ "$$(cat $(BASE_DIR)/commit 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
	  git --git-dir=$(BASE_GIT_DIR) archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR); \
	  echo $(BASE_COMMIT) > $(BASE_DIR)/commit; \
	fi
	env -i $(foreach name,$(BASE_ENV),$(if $($(name)),$(name)='$($(name))')) \
	  $(MAKE) --no-print-directory -C $(BASE_DIR) final

# Placement: the base's, whose cells and scan chains the change keeps
place: $(PLACE_DB)

$(PLACE_DIR)/inputs.sha256: base FORCE
	@$(STAMP) $@ $(addprefix $(BASE_PLACE)/$(DESIGN_NAME).,odb def v scandef)

$(PLACE_DB): $(PLACE_DIR)/inputs.sha256
	rm -f $@
	cp $(addprefix $(BASE_PLACE)/$(DESIGN_NAME).,def v scandef) $(PLACE_DIR)/
	cp $(BASE_PLACE)/$(DESIGN_NAME).odb $@

# Final layout: the metal-only change's
final: $(FINAL_GDS)

$(FINAL_DIR)/inputs.sha256: $(ECO_METAL_GDS) FORCE
	@$(STAMP) $@ $(addprefix $(ECO_METAL_DIR)/$(DESIGN_NAME).,odb def v gds) $(ECO_METAL_DIR)/used_spares.txt

$(FINAL_GDS): $(FINAL_DIR)/inputs.sha256
	@echo "== final layout of $(DESIGN_NAME): release $(BASE_RELEASE) with $(ECO_CHANGE)"
	rm -f $@
	cp $(addprefix $(ECO_METAL_DIR)/,$(DESIGN_NAME).odb $(DESIGN_NAME).def $(DESIGN_NAME).v used_spares.txt) \
	  $(FINAL_DIR)/
	cp $(ECO_METAL_DIR)/$(DESIGN_NAME).gds $@

# The new layout's stages
floorplan cts grt route eco:
	@echo "$@: the layout is release $(BASE_RELEASE)'s with a metal-only change; give LAYOUT=new for a new one" >&2
	@exit 1
endif

# Metal-only change with spare cells, from the change list that ECO_CHANGE names (flow/changes):
# on the base release's final layout, or on the new layout's for a trial. The start's DEF is kept
# beside the results for the frozen check.
ECO_METAL_SETTINGS := $(TIMING_SETTINGS) SPARE_CELLS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT RCX_RULES \
                      SC_LEF ADDITIONAL_LEFS GDS_FILES GDS_LAYER_MAP ECO_CHANGE
ifeq ($(LAYOUT),metal)
ECO_CHANGE     ?= flow/changes/det_only.txt
ECO_START      := base
ECO_START_DIR  := $(BASE_FINAL)
SPARE_USED     ?= $(FINAL_DIR)/used_spares.txt
else
ECO_START      := $(FINAL_GDS)
ECO_START_DIR  := $(FINAL_DIR)
endif
ECO_START_DB := $(ECO_START_DIR)/$(DESIGN_NAME).odb
export ECO_METAL_DIR ECO_CHANGE ECO_START_DB
.PHONY: eco-metal
eco-metal: $(ECO_METAL_GDS)

$(ECO_METAL_DIR)/inputs.sha256: $(ECO_START) FORCE
	@test -n "$(ECO_CHANGE)" || { echo "eco-metal: name the change list, ECO_CHANGE=flow/changes/FILE" >&2; exit 1; }
	@$(STAMP) $@ $(ECO_START_DB) $(ECO_START_DIR)/$(DESIGN_NAME).def $(ECO_CHANGE) $(TIMING_SCRIPTS) \
	  flow/eco_metal.tcl scripts/stream.py -- $(call settings,$(ECO_METAL_SETTINGS))

$(ECO_METAL_GDS): $(ECO_METAL_DIR)/inputs.sha256
	@echo "== metal-only change of $(DESIGN_NAME) from $(ECO_CHANGE)"
	rm -f $@ $(ECO_METAL_DIR)/$(DESIGN_NAME).odb $(ECO_METAL_DIR)/changes.txt
	cp $(ECO_START_DIR)/$(DESIGN_NAME).def $(ECO_METAL_DIR)/start.def
	$(RUN_PNR) flow/eco_metal.tcl 2>&1 | tee $(ECO_METAL_DIR)/eco_metal.log
	$(CHECK_PNR_LOG) $(ECO_METAL_DIR)/eco_metal.log
	if [ -f $(ECO_START_DIR)/used_spares.txt ]; then cat $(ECO_START_DIR)/used_spares.txt >> $(ECO_METAL_DIR)/used_spares.txt; fi
	$(PYTHON_EXE) scripts/stream.py $(ECO_METAL_DIR)/$(DESIGN_NAME).def $@ 2>&1 | tee $(ECO_METAL_DIR)/stream.log
	@cat $(ECO_METAL_DIR)/changes.txt

# Whole sign-off from the sources
# Every check runs, and the target fails at the end if any of them failed. The views and the netlist
# simulations come first, because the faults check plants faults in them and the drop check's fault
# reads the MBIST simulation's gate states.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 4
signoff: final views $(NETLIST)
	status=0; \
	$(MAKE) --no-print-directory netlist-sim SIM_NETLIST=$(FINAL_DIR)/$(DESIGN_NAME).v \
	  SIM_SCANDEF=$(PLACE_SCANDEF) || status=1; \
	$(MAKE) --no-print-directory power-sim POWER_NETLIST=$(FINAL_DIR)/$(DESIGN_NAME).v || status=1; \
	signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(GRADE) \
	  || status=1; \
	$(MAKE) --no-print-directory layout-checks DEF=$(FINAL_DIR)/$(DESIGN_NAME).def || status=1; \
	$(MAKE) --no-print-directory check CHECK_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def CHECK_LOG=check_final.log \
	  || status=1; \
	$(MAKE) --no-print-directory equiv-final || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	if [ $(LAYOUT) = metal ]; then $(MAKE) --no-print-directory mask-compare || status=1; fi; \
	if [ $$status -ne 0 ]; then echo "signoff: some checks failed"; fi; \
	exit $$status

# The drc check with the kit's extra rules, which release runs leave out on a block of this size
# The configuration differs from the release's only in that one key.
EXTRA_RULES_TOML := $(BUILD)/$(GRADE)_extra_rules.toml
.PHONY: drc-extra
drc-extra: $(FINAL_GDS)
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF) > $(EXTRA_RULES_TOML)
	test "$$(diff $(SIGNOFF) $(EXTRA_RULES_TOML) | grep -c '^[<>]')" -eq 2
	signoff run $(EXTRA_RULES_TOML) --only drc --out build/signoff/$(GRADE)_extra_rules

# Equivalence of the placed netlist with the RTL
ifeq ($(LAYOUT),metal)
equiv:
	@echo "equiv: the placement is release $(BASE_RELEASE)'s, so only the final netlist can match the RTL: make equiv-final" >&2
	@exit 1
else
equiv: $(EQUIV_DIR)/passed
endif

$(EQUIV_DIR)/inputs.sha256: $(PLACE_DB) FORCE
	@$(STAMP) $@ $(PLACE_NETLIST) $(SYNTH_RTL) tools/equiv.sh \
	  -- $(call settings,DESIGN_NAME NUM_CORES SLOW_LIB_FILES RTL_FILES)

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	@echo "== equivalence of the placed netlist with the RTL"
	rm -f $@
	RTL_FILES="$(SYNTH_RTL)" $(RUN_EQUIV) $(PLACE_NETLIST) $(EQUIV_DIR) 2>&1 | tee $(EQUIV_DIR)/equiv.log
	touch $@

# Equivalence of the final netlist with the RTL
FINAL_EQUIV_DIR := $(BUILD)/equiv_final
.PHONY: equiv-final
equiv-final: $(FINAL_EQUIV_DIR)/passed

$(FINAL_EQUIV_DIR)/inputs.sha256: $(FINAL_GDS) $(NETLIST) FORCE
	@$(STAMP) $@ $(FINAL_DIR)/$(DESIGN_NAME).v $(SYNTH_RTL) tools/equiv.sh \
	  -- $(call settings,DESIGN_NAME NUM_CORES SLOW_LIB_FILES RTL_FILES)

$(FINAL_EQUIV_DIR)/passed: $(FINAL_EQUIV_DIR)/inputs.sha256
	@echo "== equivalence of the final netlist with the RTL"
	rm -f $@
	RTL_FILES="$(SYNTH_RTL)" $(RUN_EQUIV) $(FINAL_DIR)/$(DESIGN_NAME).v $(FINAL_EQUIV_DIR) 2>&1 \
	  | tee $(FINAL_EQUIV_DIR)/equiv.log
	touch $@

# Hand-off views of the final layout
# The timing views come one mode and one corner a session, because with several corners loaded a
# model takes the slowest clock arrival.
VIEWS_DIR        := $(BUILD)/views
VIEWS_WORK       := $(VIEWS_DIR)/work
VIEWS_DB         := $(FINAL_DIR)/$(DESIGN_NAME).odb
VIEWS_SCAN_TABLE := $(VIEWS_DIR)/scan/scan_chains.csv
VIEWS_SETTINGS   := DESIGN_NAME NUM_CORES RCX_RULES TECH_LEF SLOW_LIB_FILES TYPICAL_LIB_FILES \
                    FAST_LIB_FILES SC_LEF ADDITIONAL_LEFS SCAN_LOCKUP_CELL VIEW_CORNERS VIEW_MODES \
                    VIEW_LIB_MODES VIEW_CAP_SCALE
export VIEWS_DIR VIEWS_DB
.PHONY: views check-views
views: $(VIEWS_SCAN_TABLE)

$(VIEWS_DIR)/inputs.sha256: $(FINAL_GDS) $(PLACE_DB) FORCE
	@$(STAMP) $@ $(VIEWS_DB) $(FINAL_DIR)/$(DESIGN_NAME).def $(FINAL_GDS) $(PLACE_SCANDEF) $(SDC_FILES) \
	  flow/views.tcl flow/views_sdc.tcl flow/views_model.tcl scripts/abstract_lef.py scripts/model_sdc.py \
	  scripts/scan_table.py scripts/check_floorplan.py $(PNR_HOOKS) -- $(call settings,$(VIEWS_SETTINGS))

$(VIEWS_SCAN_TABLE): $(VIEWS_DIR)/inputs.sha256
	@echo "== hand-off views of $(DESIGN_NAME)"
	rm -rf $(VIEWS_WORK) $(VIEWS_DIR)/lib $(VIEWS_DIR)/spef $(VIEWS_DIR)/sdc $(VIEWS_DIR)/scan
	mkdir -p $(VIEWS_WORK) $(VIEWS_DIR)/scan
	cp $(FINAL_GDS) $(VIEWS_DIR)/
	cp $(PLACE_SCANDEF) $(VIEWS_DIR)/scan/
	$(RUN_PNR) flow/views.tcl 2>&1 | tee $(VIEWS_WORK)/views.log
	$(PYTHON_EXE) scripts/abstract_lef.py $(VIEWS_WORK)/$(DESIGN_NAME).lef $(TECH_LEF) \
	  $(VIEWS_DIR)/$(DESIGN_NAME).lef
	for mode in $(VIEW_MODES); do \
	  VIEW_MODE=$$mode $(RUN_PNR) flow/views_sdc.tcl 2>&1 | tee $(VIEWS_WORK)/sdc_$$mode.log; \
	done
	for mode in $(VIEW_LIB_MODES); do \
	  $(PYTHON_EXE) scripts/model_sdc.py $(dir $(SDC_FILE))$$mode.sdc $(VIEWS_WORK)/$${mode}_model.sdc; \
	  for corner in $(VIEW_CORNERS); do \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner $(RUN_PNR) flow/views_model.tcl 2>&1 \
	      | tee $(VIEWS_WORK)/model_$${mode}_$$corner.log; \
	  done; \
	done
	$(PYTHON_EXE) scripts/scan_table.py $(FINAL_DIR)/$(DESIGN_NAME).def $(PLACE_SCANDEF) $(VIEWS_DIR)/scan

# Comparison of the hand-off views with an earlier release's (VIEWS_BEFORE names its views folder):
# every file is compared, and the target fails unless the abstract's outline and pins are equal
VIEWS_BEFORE ?=
.PHONY: view-compare
view-compare:
	@test -d "$(VIEWS_BEFORE)" || { echo "view-compare: name the earlier views, VIEWS_BEFORE=DIR" >&2; exit 1; }
	$(PYTHON_EXE) scripts/view_compare.py --same-outline-pins $(VIEWS_BEFORE) $(VIEWS_DIR)

# Check of the views as built, against the final DEF; it builds nothing
check-views:
	@echo "== check of the hand-off views"
	mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) scripts/check_views.py $(VIEWS_DIR) --def $(FINAL_DIR)/$(DESIGN_NAME).def \
	  --run "$(RUN_PNR)" --work $(CHECK_DIR)/views 2>&1 | tee $(CHECK_DIR)/check_views.log

# Floorplan, supply and scan targets of the placed design, or of the layout that CHECK_DEF names
CHECK_DEF ?= $(PLACE_DEF)
CHECK_LOG ?= check.log
check: $(PLACE_DB) $(NETLIST)
	@echo "== floorplan and scan check"
	mkdir -p $(CHECK_DIR)
	python3 scripts/check_floorplan.py $(CHECK_DEF) --netlist $(NETLIST) --scandef $(PLACE_SCANDEF) \
	  --signoff $(SIGNOFF) 2>&1 | tee $(CHECK_DIR)/$(CHECK_LOG)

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
# The placement checks run on a new layout of the RTL.
ci:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)
	$(MAKE) bench-mutants
	$(MAKE) bench-lanes4
	$(MAKE) LAYOUT=new place
	$(MAKE) LAYOUT=new equiv
	$(MAKE) LAYOUT=new early
	$(MAKE) LAYOUT=new check
	$(MAKE) LAYOUT=new spares DEF=$(PLACE_DEF)
	$(MAKE) LAYOUT=new spares-fault

# Bench runs on the RTL mutants of tests/mutants, each of which some run must catch
.PHONY: bench-mutants
bench-mutants:
	@echo "== bench mutants"
	BENCH_MUTANTS_WORK=$(BUILD)/bench_mutants $(RUN_BENCH_MUTANTS)

# The bench at four lanes, which the sign-off runs never set
.PHONY: bench-lanes4
bench-lanes4:
	@echo "== bench at LANES = 4"
	BENCH_LANES_WORK=$(BUILD)/bench_lanes4 $(RUN_BENCH_LANES) 4 workload backpressure average_live

# The spare check's fault, planted in the placed layout in a scratch copy of the project
SPARE_FAULT_DIR := $(BUILD)/spare_fault
.PHONY: spares-fault
spares-fault: $(PLACE_DB)
	rm -rf $(SPARE_FAULT_DIR)
	mkdir -p $(SPARE_FAULT_DIR)/build/sse/final
	cp -r Makefile design.json constraints flow scripts signoff tests tools $(SPARE_FAULT_DIR)/
	cp $(PLACE_DEF) $(SPARE_FAULT_DIR)/build/sse/final/sse.def
	cd $(SPARE_FAULT_DIR) && python3 tests/faults/plant.py spare_cluster
	! $(MAKE) --no-print-directory -C $(SPARE_FAULT_DIR) BUILD=build/$(DESIGN_NAME) spares > $(SPARE_FAULT_DIR)/spares.log 2>&1
	grep -F "FAIL  coverage: every row point within SPARE_DISTANCE" $(SPARE_FAULT_DIR)/spares.log
	@echo "spares-fault: the check fails on the planted fault, as it must"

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

# Netlist simulations, on the placed netlist unless SIM_NETLIST and SIM_SCANDEF name others
SIM_NETLIST ?= $(PLACE_NETLIST)
SIM_SCANDEF ?= $(PLACE_SCANDEF)
SIM_DIR     ?= $(BUILD)/netlist_sim/$(notdir $(patsubst %/,%,$(dir $(SIM_NETLIST))))
.PHONY: scan-sim xcheck mbist-sim netlist-sim
scan-sim: $(PLACE_DB)
	@echo "== scan shift simulation of $(SIM_NETLIST)"
	NETLIST_SIM_TESTS=scan $(RUN_NETLIST_SIM) $(SIM_NETLIST) $(SIM_SCANDEF) $(SIM_DIR)
xcheck: $(PLACE_DB)
	@echo "== four-state reset simulation of $(SIM_NETLIST)"
	NETLIST_SIM_TESTS=xcheck $(RUN_NETLIST_SIM) $(SIM_NETLIST) $(SIM_SCANDEF) $(SIM_DIR)
mbist-sim: $(PLACE_DB)
	@echo "== MBIST simulation of $(SIM_NETLIST)"
	NETLIST_SIM_TESTS=mbist $(RUN_NETLIST_SIM) $(SIM_NETLIST) $(SIM_SCANDEF) $(SIM_DIR)
netlist-sim: $(PLACE_DB)
	@echo "== netlist simulations of $(SIM_NETLIST)"
	$(RUN_NETLIST_SIM) $(SIM_NETLIST) $(SIM_SCANDEF) $(SIM_DIR)

# Layout checks of the targets that sign-off does not measure
DEF ?= $(FINAL_DIR)/$(DESIGN_NAME).def
LAYOUT_CHECKS := ir-mbist hold-share clock-report capture-bus spares
.PHONY: layout-checks $(LAYOUT_CHECKS)
layout-checks:
	SPARE_USED=$(SPARE_USED) scripts/checks/run.sh all $(DEF) $(CHECK_DIR)
$(LAYOUT_CHECKS):
	SPARE_USED=$(SPARE_USED) scripts/checks/run.sh $(subst -,_,$@) $(DEF) $(CHECK_DIR)

# The drop check prices the workload by the activity of make power-sim, and inferred clock gates in
# MBIST by the gate states of the MBIST simulation, each of the netlist of DEF
IR_ACTIVITY    ?= $(POWER_DIR)/workload.saif
IR_GATE_STATES ?= $(BUILD)/netlist_sim/$(notdir $(patsubst %/,%,$(dir $(DEF))))/mbist_clock_gates.tsv
export IR_ACTIVITY IR_GATE_STATES

# Timing correlation of the ECO stage's layout with a sign-off run of it (CORRELATE_SIGNOFF): the
# worst func endpoints of sign-off, setup at the slow corner and hold at the fast, under the flow's own
# parasitics of each corner; then the worst func setup path at the slow corner under each file of
# CORRELATE_SPEFS (label and file pairs, which may be left empty)
CORRELATE_DIR        ?= $(BUILD)/correlate
CORRELATE_DB         ?= $(ECO_DB)
CORRELATE_SIGNOFF    ?= build/signoff/$(GRADE)
CORRELATE_ENDPOINTS  ?= 20
CORRELATE_FLOW_SPEFS ?= slow $(ECO_DIR)/$(DESIGN_NAME)_slow.spef fast $(ECO_DIR)/$(DESIGN_NAME)_fast.spef
SIGNOFF_SPEF         ?= $(CORRELATE_SIGNOFF)/parasitics/slow_1p08V_125C.spef
SIGNOFF_TYPICAL_SPEF ?= $(dir $(SIGNOFF_SPEF))typ_1p20V_25C.spef
CORRELATE_SPEFS      ?= signoff $(SIGNOFF_SPEF) flow $(ECO_DIR)/$(DESIGN_NAME)_slow.spef \
                        signoff_nominal $(SIGNOFF_TYPICAL_SPEF) flow_nominal $(ECO_DIR)/$(DESIGN_NAME).spef
.PHONY: correlate
correlate:
	@echo "== timing correlation with sign-off"
	mkdir -p $(CORRELATE_DIR)
	CORRELATE_DB=$(CORRELATE_DB) CORRELATE_DIR=$(CORRELATE_DIR) CORRELATE_SIGNOFF=$(CORRELATE_SIGNOFF) \
	  CORRELATE_ENDPOINTS=$(CORRELATE_ENDPOINTS) CORRELATE_FLOW_SPEFS="$(CORRELATE_FLOW_SPEFS)" \
	  CORRELATE_SPEFS="$(CORRELATE_SPEFS)" $(RUN_PNR) scripts/correlate.tcl 2>&1 \
	  | tee $(CORRELATE_DIR)/correlate.log

# Maps of the MBIST drop of each rail, from the pin voltages of the last drop check, for the docs
.PHONY: drop-maps
drop-maps:
	@for net in VDD VSS; do \
	  supply=$$([ $$net = VDD ] && echo 1.2 || echo 0.0); \
	  $(PYTHON_EXE) scripts/drop_map.py $(CHECK_DIR)/$$net.mbist.csv doc/drop_$${net,,}.png \
	    --supply $$supply --die $(word 3,$(DIE_AREA)) $(word 4,$(DIE_AREA)) --scale 1.25 --top-mv 24 \
	    --vsrc $(CHECK_DIR)/$$net.vsrc || exit 1; \
	done

# Picture of the spare clusters over the layout of DEF, for the docs
.PHONY: spare-map
spare-map:
	mkdir -p $(CHECK_DIR)
	QT_QPA_PLATFORM=offscreen IMAGE=$(abspath $(CHECK_DIR))/spares_layout.png DEF=$(DEF) HIGHLIGHT='spare_*' \
	  openroad -no_init -no_splash -exit scripts/picture.tcl 2>&1 | tee $(CHECK_DIR)/spare_map.log
	convert $(CHECK_DIR)/spares_layout.png -resize 800x doc/spares.png

# Masks of the final layout against the base release's: only metal and via layers may differ
.PHONY: mask-compare
mask-compare: $(FINAL_GDS)
	@test "$(LAYOUT)" = metal || { echo "mask-compare: a new layout has no base to compare with" >&2; exit 1; }
	mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) scripts/mask_compare.py $(BASE_FINAL)/$(DESIGN_NAME).gds $(FINAL_GDS) --threads $(NUM_CORES) \
	  2>&1 | tee $(CHECK_DIR)/mask_compare.log

# Worst setup and hold path through each gate of the metal-only change, in every mode at both
# corners, on the parasitics of a sign-off run (THROUGH_SIGNOFF)
THROUGH_SIGNOFF   ?= build/signoff/$(GRADE)
THROUGH_SLOW_SPEF ?= $(THROUGH_SIGNOFF)/parasitics/slow_1p08V_125C.spef
THROUGH_FAST_SPEF ?= $(THROUGH_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
THROUGH_MODES     ?= func shift capture mbist tap
.PHONY: through-report
through-report: $(FINAL_GDS)
	mkdir -p $(CHECK_DIR)/through
	THROUGH_DB=$(FINAL_DIR)/$(DESIGN_NAME).odb THROUGH_DIR=$(CHECK_DIR)/through \
	  THROUGH_USED=$(ECO_METAL_DIR)/used_spares.txt THROUGH_MODES="$(THROUGH_MODES)" \
	  THROUGH_SPEFS="slow $(THROUGH_SLOW_SPEF) fast $(THROUGH_FAST_SPEF)" $(RUN_PNR) scripts/through_report.tcl \
	  2>&1 | tee $(CHECK_DIR)/through/through.log

# Picture of the metal-only change over the final layout: the nets that it routed again and the
# spares that it took, for the docs
.PHONY: change-map
change-map: $(FINAL_GDS)
	mkdir -p $(CHECK_DIR)
	QT_QPA_PLATFORM=offscreen IMAGE=$(abspath $(CHECK_DIR))/change_layout.png DEF=$(FINAL_DIR)/$(DESIGN_NAME).def \
	  HIGHLIGHT="$$(cut -d' ' -f1 $(FINAL_DIR)/used_spares.txt)" \
	  HIGHLIGHT_NETS="$$(sed -n 's/^rerouted //p' $(ECO_METAL_DIR)/changes.txt | grep -v '^tie_')" \
	  openroad -no_init -no_splash -exit scripts/picture.tcl 2>&1 | tee $(CHECK_DIR)/change_map.log
	convert $(CHECK_DIR)/change_layout.png -resize 1000x doc/change.png

# Own checks on the files as built, taking the placement as done
# The faults check runs these in copies of the project that lack the stage databases, where make
# would otherwise redo the flow over the planted fault.
BUILT_CHECKS := check-built scan-sim-built xcheck-built mbist-sim-built
.PHONY: $(BUILT_CHECKS)
$(BUILT_CHECKS):
	@$(MAKE) --no-print-directory $(@:-built=) -o $(PLACE_DB) -o $(NETLIST)

# Power by group and by unit, of the workload test's steady window and of the MBIST load as the drop
# check prices it, on the final netlist and layout unless POWER_NETLIST and POWER_DEF name others
POWER_DIR     ?= $(BUILD)/power
POWER_DEF     ?= $(FINAL_DIR)/$(DESIGN_NAME).def
POWER_NETLIST ?= $(FINAL_DIR)/$(DESIGN_NAME).v
POWER_SIM_DIR  = $(POWER_DIR)/sim
.PHONY: power-sim power-breakdown
power-sim:
	@echo "== workload simulation of $(POWER_NETLIST)"
	NETLIST_SIM_TESTS=workload $(RUN_NETLIST_SIM) $(POWER_NETLIST) $(SIM_SCANDEF) $(POWER_SIM_DIR)
	for name in workload workload_run; do \
	  $(PYTHON_EXE) scripts/power/saif_pins.py $(POWER_SIM_DIR)/$$name.saif $(POWER_NETLIST) \
	    $(POWER_DIR)/$$name.saif || exit 1; \
	done
power-breakdown: power-sim
	@echo "== power breakdown of $(POWER_DEF)"
	CORNER=typical DEF=$(POWER_DEF) OUT=$(POWER_DIR) POWER_DIR=$(POWER_DIR) \
	  POWER_ACTIVITY=$(POWER_DIR)/workload.saif POWER_RUN_ACTIVITY=$(POWER_DIR)/workload_run.saif \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/power/breakdown.tcl 2>&1 \
	  | tee $(POWER_DIR)/breakdown.log
	$(PYTHON_EXE) scripts/power/breakdown.py $(POWER_DIR) --netlist $(POWER_NETLIST) \
	  --liberty $(TYPICAL_LIB_FILES) --registers $(POWER_SIM_DIR)/workload_registers.tsv \
	  --saif $(POWER_SIM_DIR)/workload.saif 2>&1 | tee $(POWER_DIR)/breakdown.txt
