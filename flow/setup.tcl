# Design set-up

set_thread_count $::env(NUM_CORES)
set design $::env(DESIGN_NAME)

# Read the design
if {[file extension $design_input] eq ".odb"} {
  read_db $design_input
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
if {[file extension $design_input] ne ".odb"} {
  read_verilog $design_input
  link_design $design
}

# Read constraints at the slow corner
# The floorplan reads none, because rebuilding a flop for scan drops the exceptions that name it.
# The flow's derates come first, so that those of the SDC win.
if {[file extension $design_input] eq ".odb"} {
  set derate $::env(TIMING_DERATE)
  set_timing_derate -early [expr {1.0 - $derate}]
  set_timing_derate -late [expr {1.0 + $derate}]
  read_sdc $::env(SDC_FILE)
}

# Set wires and cells
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use {sg13g2_dlygate*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[llength [$block getTrackGrids]] > 0} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
