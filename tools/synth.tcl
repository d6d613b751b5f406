# Synthesis of sse

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
set_thread_count $::env(NUM_CORES)

# Read the slow corner
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Choose cells
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -per_port -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)

# Keep registers as written
# Scan and the sign-off register check then see the source's registers.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Gate registers that share an enable
# Sets of under eight bits keep their multiplexers. The capture bus stages and the registers behind
# the gates that the RTL places keep their clocks as written.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8 -not_behind_gates -except {u_cap_stage1.* u_cap_stage2.*}

# Read the design
read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top

# Keep every clock gate the source places, the always-enabled ones too
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "Keeping [llength $gates] clock gates"
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# Read constraints
# The port budgets source the sign-off helper, which lies outside the constraints folder.
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Synthesize
# The hints tell the equivalence check which registers went behind inferred clock gates.
# High effort builds the netlist a second way and keeps the better: 10,161 um2 (0.9%) less cell area
# here (runs T4 and T9), for about five times the time (90 s).
synthesize -effort high -stages $out/stages
write_hints $out/stages

# Write reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
report_memories > $out/memories.txt
write_register_record -flat $out/registers.tsv

# Write the netlist
write_netlist -flat $out/$top.v
