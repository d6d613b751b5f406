# Stage reports

# Worst slack of each path group and mode, from a report of one path a group
proc group_slacks {path_delay} {
  with_output_to_variable text [list report_checks -path_delay $path_delay -group_path_count 1]
  set slacks {}
  set group ""
  set mode ""
  foreach line [split $text "\n"] {
    if {[regexp {^Path Group: (.+)$} $line -> name]} {
      set group [string map {" " _} $name]
      set mode ""
    } elseif {[regexp {^Mode: (\S+)$} $line -> name]} {
      set mode ${name}_
    } elseif {$group ne "" && [regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      lappend slacks $mode$group $slack
      set group ""
    }
  }
  return $slacks
}

# Latency range of each propagated clock at the slow corner
proc clock_spreads {} {
  with_output_to_variable text [list report_clock_latency {*}$::slow_scene]
  set spreads {}
  set clock ""
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)$} $line -> name]} {
      set clock $name
    } elseif {$clock ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
      lappend spreads $clock $early $late
      set clock ""
    }
  }
  return $spreads
}

# Write paths, limits and the summary of a stage
proc write_reports {out} {
  global block dbu
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $out/setup_paths.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $out/hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.txt

  # Count cells without fill
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

  set summary [open $out/summary.txt w]
  puts $summary [format "core_um %.2f x %.2f" [expr {[$core dx] / double($dbu)}] \
    [expr {[$core dy] / double($dbu)}]]
  puts $summary [format "cells %d" $cells]
  puts $summary [format "cell_area_um2 %.0f" $cell_area]
  puts $summary [format "macro_area_um2 %.0f" $macro_area]
  puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $summary [format "worst_setup_slack_ns %.3f" [sta::worst_slack -max]]
  puts $summary [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
  puts $summary [format "worst_hold_slack_ns %.3f" [sta::worst_slack -min]]
  puts $summary [format "hold_tns_ns %.3f" [sta::total_negative_slack -min]]
  foreach {group slack} [group_slacks max] {
    puts $summary [format "setup_slack_%s_ns %.3f" $group $slack]
  }
  foreach {group slack} [group_slacks min] {
    puts $summary [format "hold_slack_%s_ns %.3f" $group $slack]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach {clock early late} [clock_spreads] {
      puts $summary [format "clock_%s_latency_ns %.3f %.3f" $clock $early $late]
    }
  }
  close $summary
}
