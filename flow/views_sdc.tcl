# Stand-alone constraints of one mode

set design $::env(DESIGN_NAME)
set mode $::env(VIEW_MODE)
set out $::env(VIEWS_DIR)
set_thread_count $::env(NUM_CORES)
read_db $::env(VIEWS_DB)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_spef $out/spef/${design}_slow.spef

# Read the mode on the built tree
set clock_tree_built 1
read_sdc [file join [file dirname $::env(SDC_FILE)] $mode.sdc]
write_sdc -digits 6 $out/work/$mode.sdc

# Early and late arrival of a clock's rising edge at a register pin
proc edge_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no arrival of $clock at $pin"
  }
  return [list $early $late]
}

# Clock reconvergence credit of the worst path to an output port
proc reconvergence {port side} {
  with_output_to_variable text [list report_checks -to [get_ports $port] -path_delay $side -digits 6]
  if {[regexp -line {^\s*(-?[0-9.]+)\s+\S+\s+clock reconvergence pessimism$} $text -> credit]} {
    return $credit
  }
  return 0.0
}

# Replace each reference pin by its clock arrival at the slow corner
# An input delay counts from the pin's arrival, early for hold and late for setup. An output delay
# is taken off the arrival, late for hold and early for setup, and off the credit that the timer
# gives the clock path that the launching register shares with the pin. That credit differs by
# port, so each output keeps the required time of the signed-off constraints.
set handle [open $out/work/$mode.sdc]
set lines [split [read $handle] "\n"]
close $handle
set pattern {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set arrivals {}
set resolved {}
foreach line $lines {
  if {![regexp $pattern $line -> command kind delay clock options pin ports]} {
    lappend resolved $line
    continue
  }
  if {![dict exists $arrivals $clock,$pin]} {
    dict set arrivals $clock,$pin [edge_arrival $clock $pin]
  }
  lassign [dict get $arrivals $clock,$pin] early late
  set setup [expr {[lsearch -exact $options -max] >= 0}]
  if {$kind eq "input"} {
    set delay [expr {$delay + ($setup ? $late : $early)}]
  } else {
    if {![regexp {^\[get_ports \{([^\} ]+)\}\]$} $ports -> port]} {
      error "one port expected in $line"
    }
    set credit [reconvergence $port [expr {$setup ? "max" : "min"}]]
    set delay [expr {$delay - ($setup ? $early : $late) - $credit}]
  }
  lappend resolved [format "%s %.4f -clock \[get_clocks {%s}\] %s%s" $command $delay $clock $options $ports]
}
dict for {key times} $arrivals {
  puts [format "views: %s arrives at %.4f to %.4f ns" [string map {, " at "} $key] {*}$times]
}

# Write the mode without the library list of the header
file mkdir $out/sdc
set handle [open $out/sdc/$mode.sdc w]
puts $handle "# $design, $mode mode, clock arrivals of the slow corner"
foreach line $resolved {
  if {![string match "# libraries:*" $line] && ![string match "# generated-by:*" $line]} {
    puts $handle $line
  }
}
close $handle
puts "views: wrote $out/sdc/$mode.sdc, [dict size $arrivals] reference pins resolved"
