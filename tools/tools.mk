# Tool commands of the flow

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
EQUIV_TOOL := eqcheck

# Synthesis, run from the repository's root
RUN_SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# Layout, one Tcl script a stage, with the tool's own options and hooks
RUN_PNR = $(PNR_TOOL) -exit
export PNR_HOOKS := tools/pnr_hooks.tcl

# Equivalence of a netlist with the RTL
RUN_EQUIV = tools/equiv.sh

# Scan a layout log for constraints that matched nothing
CHECK_PNR_LOG = tools/check_log.sh

# Versions, for the run records
TOOL_VERSIONS = $(SYNTH_TOOL) --version && $(PNR_TOOL) --version && $(EQUIV_TOOL) --version

# Synthesis with the units kept apart, for the count by unit
RUN_SYNTH_UNITS = $(SYNTH_TOOL) tools/synth_units.tcl

# Netlist simulations of scan, reset and MBIST
RUN_NETLIST_SIM = tools/netlist_sim.sh

# Bench runs on RTL mutants of tests/mutants
RUN_BENCH_MUTANTS = tools/bench_mutants.sh

# Bench runs at another LANES value of the design
RUN_BENCH_LANES = tools/bench_lanes.sh
