# Clock trees and utilization

source [file join [file dirname [info script]] layout.tcl]
if {![info exists ::env(SRAM_CLOCK_PINS)] || ![info exists ::env(CORNERS)]} {
  error "SRAM_CLOCK_PINS and CORNERS must be set"
}

# Report utilization once
# The 53% starting utilization of the floorplan counts the macros with the cells.
if {$corner eq [lindex $::env(CORNERS) 0]} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  puts [format "Core %.0f um2, cells %.0f um2, macros %.0f um2" $core_area $cell_area $macro_area]
  puts [format "Utilization with macros %.1f%% (the measure of the 53%% starting utilization)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts [format "Utilization of the core less the macros %.1f%%" \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
}

# Find each clock's tree
# A clock port that still drives sinks itself has no tree yet.
set with_tree {}
set without_tree {}
foreach clock_port {clk pclk tck} {
  set bterm [$block findBTerm $clock_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $clock_port"
  }
  set sinks 0
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isOutputSignal] && ![string match sg13g2_buf_* $master] \
        && ![string match sg13g2_inv_* $master]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend without_tree "$clock_port ($sinks sinks on the port)"
  } else {
    lappend with_tree $clock_port
  }
}
if {[llength $with_tree] == 0} {
  puts "No clock tree yet: clocks are ideal, so no skew or insertion delay is measured"
  exit 3
}
if {[llength $without_tree] > 0} {
  error "clocks without a tree beside clocks with one: [join $without_tree {, }]"
}

# Time the propagated clocks
# The OCV derates of the constraints are removed, so each arrival is the corner's own delay.
set clock_tree_built 1
read_sdc $::env(SDC)
unset_timing_derate
puts "Clock arrivals at the $corner corner, without derates, from [file tail $::env(SDC)]"

# Collect arrivals of a group of clock pins
# Each item is a pin and the time of the clock edge that it takes. A falling-edge register is a
# rising-edge cell behind an inverter, so its pin rises too.
proc arrivals {items} {
  set found {}
  set missing 0
  foreach item $items {
    lassign $item pin edge_time
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr missing
      continue
    }
    lappend found [list [expr {$arrival - $edge_time}] [get_full_name $pin]]
  }
  if {$missing > 0} {
    error "$missing clock pins have no arrival"
  }
  return [lsort -real -index 0 $found]
}

# Print a group's spread
proc report_group {clock label found} {
  set total 0.0
  foreach item $found {
    set total [expr {$total + [lindex $item 0]}]
  }
  set mean [expr {$total / [llength $found]}]
  lassign [lindex $found 0] first first_pin
  lassign [lindex $found end] last last_pin
  puts [format "  %-5s %-18s %6d  %.3f / %.3f / %.3f ns  skew %.3f ns" $clock $label \
    [llength $found] $first $mean $last [expr {$last - $first}]]
  puts "        earliest $first_pin"
  puts "        latest   $last_pin"
  return [list $mean [expr {$last - $first}]]
}

# Find the memories' clock pins by clock
set memory_pins {}
foreach memory [get_cells -hierarchical -filter "is_memory"] {
  foreach name $::env(SRAM_CLOCK_PINS) {
    set pin [get_pins -quiet [get_full_name $memory]/$name]
    if {[llength $pin] == 0} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      error "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    dict lappend memory_pins [get_name $clocks] [list $pin 0.0]
  }
}

# Measure each clock at its registers and memories
set spreads {}
puts "  clock group                pins  insertion min / mean / max"
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set flop_pins {}
  set falling 0
  foreach edge {rise fall} edge_time [lmap time [$clock waveform] { sta::time_sta_ui $time }] {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {![get_property $cell is_memory]} {
        lappend flop_pins [list $pin $edge_time]
        if {$edge eq "fall"} {
          incr falling
        }
      }
    }
  }
  if {[llength $flop_pins] == 0} {
    error "clock $clock_name reaches no register"
  }
  lassign [report_group $clock_name registers [arrivals $flop_pins]] flop_mean flop_spread
  dict set spreads $clock_name $flop_spread
  if {$falling > 0} {
    puts "        $falling of them on the falling edge, measured from it"
  }
  if {[dict exists $memory_pins $clock_name]} {
    set memory_mean [lindex [report_group $clock_name "memory clock pins" [arrivals [dict get $memory_pins $clock_name]]] 0]
    puts [format "        memory mean %+.3f ns from the register mean" [expr {$memory_mean - $flop_mean}]]
  }
}

# Hold the spread at the registers to its limit at the corner that the limit names
# CLOCK_SPREAD_LIMIT is a list of clock, corner and largest spread in ns (doc/plan.rst, Clock tree).
if {[info exists ::env(CLOCK_SPREAD_LIMIT)] && $::env(CLOCK_SPREAD_LIMIT) ne ""} {
  foreach {clock_name limit_corner limit} $::env(CLOCK_SPREAD_LIMIT) {
    if {$limit_corner ne $corner} {
      continue
    }
    if {![dict exists $spreads $clock_name]} {
      puts "clock_report: FAIL, no registers measured on $clock_name"
      exit 1
    }
    set spread [dict get $spreads $clock_name]
    if {$spread > $limit} {
      puts [format "clock_report: FAIL  %s spread at the registers %.3f ns at the %s corner, limit %.3f ns" \
        $clock_name $spread $corner $limit]
      exit 1
    }
    puts [format "clock_report: PASS  %s spread at the registers %.3f ns at the %s corner, limit %.3f ns" \
      $clock_name $spread $corner $limit]
  }
}
