# Design set-up

set_thread_count $::env(NUM_CORES)
set design $::env(DESIGN_NAME)
set main_mode [file rootname [file tail $::env(SDC_FILE)]]
if {![info exists timing_modes]} {
  set timing_modes [list $main_mode]
}
if {![info exists timing_corners]} {
  set timing_corners {slow}
}
set scenes [expr {[llength $timing_modes] * [llength $timing_corners] > 1}]
set slow_scene [expr {$scenes ? [list -scene ${main_mode}_slow] : {}}]
if {![info exists parasitics]} {
  set parasitics placement
}

# Default to no tool-specific options or hooks
proc tool_options {command} {
  return {}
}
proc tool_hook {stage} {
}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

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

# Read the libraries, with a scene for each mode and corner
foreach corner $timing_corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}
if {$scenes} {
  foreach mode $timing_modes {
    set_mode $mode
  }
  foreach mode $timing_modes {
    foreach corner $timing_corners {
      define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
  }
}
if {[file extension $design_input] ne ".odb"} {
  read_verilog $design_input
  link_design $design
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

# Read constraints of each mode
# The flow's derates come first, so that those of the SDC win. Once the tree stands, the wires are
# estimated first, because the port budgets count from the registers' mean clock arrival.
proc read_constraints {} {
  set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  if {$built} {
    estimate_parasitics -$::parasitics
  }
  foreach mode $::timing_modes {
    if {$::scenes} {
      set_mode $mode
    }
    set derate $::env(TIMING_DERATE)
    set_timing_derate -early [expr {1.0 - $derate}]
    set_timing_derate -late [expr {1.0 + $derate}]
    read_sdc {*}[expr {$::scenes ? [list -mode $mode] : {}}] \
      [file join [file dirname $::env(SDC_FILE)] $mode.sdc]

    # Widen the hold check at the memories' clock pins
    if {$built} {
      set pins [get_pins -quiet [lmap pin $::env(SRAM_CLOCK_PINS) { string cat "u_*.u_macro/" $pin }]]
      if {[llength $pins] == 0} {
        error "no memory clock pin matches $::env(SRAM_CLOCK_PINS)"
      }
      set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $pins
    }
  }
  if {$::scenes} {
    set_mode $::main_mode
  }
}

# The floorplan reads none, because rebuilding a flop for scan drops the exceptions that name it.
if {[file extension $design_input] eq ".odb"} {
  read_constraints
}
tool_hook setup
