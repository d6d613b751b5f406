# Synthesis of sse by unit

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

# Keep the units apart to count them
set_keep_hierarchy sse_weight_loop sse_fft sse_ftest sse_average sse_detect sse_apb sse_window \
  sse_input sse_eigen_store sse_mbist sse_tap sse_mbist_collar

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
synthesize

# Write the count by unit
stat > $out/units.txt
report_results > $out/units_results.txt
