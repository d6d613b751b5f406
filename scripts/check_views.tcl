# Timing sessions of the views check

set side $::env(CHECK_SIDE)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set work $::env(CHECK_WORK)
set mode $::env(CHECK_MODE)

# Read the kit's cells, and the block flat or as its slow timing view of the mode
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {$side eq "wrapper"} {
  read_lef $views/$design.lef
  read_liberty [lindex $::env(SLOW_LIB_FILES) 0]
  read_liberty $views/lib/${design}_${mode}_slow.lib
  read_verilog $work/wrapper.v
  link_design ${design}_wrapper
} else {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $views/$design.v
  link_design $design
}

# Read each mode back, as the hand-off gives it
if {$side eq "sdc"} {
  foreach mode $::env(VIEW_MODES) {
    puts "check_views: reading $mode"
    if {[catch {read_sdc -mode $mode $views/sdc/$mode.sdc} message]} {
      puts "check_views: ERROR $mode: $message"
    }
    puts "check_views: read $mode"
  }
  exit
}

# Time the ports at the slow corner
if {$side eq "flat"} {
  read_spef $views/spef/${design}_slow.spef
}
read_sdc $work/${mode}_$side.sdc

proc path_figures {end} {
  with_output_to_variable text [list report_checks {*}$end -path_delay max -digits 4 -format end]
  set number {(-?[0-9.]+)}
  if {![regexp -line "^\\S+(?: \\(\\S+\\))?\\s+$number\\s+$number\\s+$number" $text -> required arrival slack]} {
    return {}
  }
  return [list $arrival $slack]
}

set handle [open $work/${mode}_$side.tsv w]
foreach port $::env(CHECK_PORTS) {
  set direction [get_property [get_ports $port] direction]
  set end [expr {$direction eq "input" ? [list -from [get_ports $port]] : [list -to [get_ports $port]]}]
  set figures [path_figures $end]
  if {[llength $figures] == 2} {
    puts $handle [join [list $port $direction {*}$figures] \t]
  } else {
    puts $handle [join [list $port $direction none none] \t]
  }
}
close $handle
puts "check_views: wrote $work/${mode}_$side.tsv"
