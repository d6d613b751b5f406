# Clock arrivals of clk by register group

source [file join $::env(CHECKS_DIR) layout.tcl]
if {![info exists ::env(SDC)]} {
  error "SDC is not set"
}

source [file join [file dirname [info script]] clock_groups_lib.tcl]

# Time the propagated clocks without derates
set clock_tree_built 1
read_sdc $::env(SDC)
unset_timing_derate

set rows [clk_rows]

# Write every register
set table [open [file join $::env(OUT) clk_$corner.tsv] w]
puts $table "late\tearly\tgroup\tdepth\tleaf\tleaf_master\tleaf_loads\tpin\tgates"
foreach row $rows {
  puts $table [join [lreplace $row 0 1 [format %.4f [lindex $row 0]] [format %.4f [lindex $row 1]]] "\t"]
}
close $table

puts "clk registers at the $corner corner, no derates"
report_spreads $rows

# List both ends
proc print_rows {rows} {
  foreach row $rows {
    lassign $row late early group depth leaf leaf_master fanout name
    puts [format "    %.3f  %-6s %2d  %-40s %-14s %2d  %s" $late $group $depth $leaf $leaf_master $fanout $name]
  }
}
puts "  latest 20 (arrival, group, depth, leaf driver, its cell and loads, register)"
print_rows [lreverse [lrange $rows end-19 end]]
puts "  earliest 20"
print_rows [lrange $rows 0 19]

# Trace the tree above a register
proc print_chain {label row} {
  lassign $row late early group depth leaf leaf_master loads name
  puts "  tree above the $label register $name ($group, $late ns)"
  set cell $leaf
  while {$cell ne "port"} {
    lassign [dict get $::parent $cell] above master
    set output [get_pins -quiet -of_objects [get_cells -quiet $cell] -filter "direction==output"]
    set arrival [expr {[llength $output] == 1 ? [get_property $output arrival_max_rise] : "-"}]
    set loads 0
    if {[llength $output] == 1} {
      set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"]]
    }
    puts [format "    %-40s %-14s %3s loads  out %s ns" $cell $master $loads $arrival]
    set cell $above
  }
}
print_chain latest [lindex $rows end]
print_chain earliest [lindex $rows 0]
set others [rows_where $rows {$group ni {spare ftest}}]
print_chain "latest other" [lindex [lsort -real -index 0 $others] end]

# Report the worst hold paths with the SDC's derates
if {$corner eq "fast"} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 \
    > [file join $::env(OUT) hold_$corner.rpt]
  puts "  worst hold paths, fast corner with derates"
  puts "  (slack, then launch and capture: group, depth, clock arrival early/late, leaf driver)"
  proc clock_end {name} {
    if {![dict exists $::clock_pin_of $name]} {
      return "$name (port or not a clk register)"
    }
    set pin [dict get $::clock_pin_of $name]
    lassign [dict get $::sink_info [string map {\\ ""} [get_full_name $pin]]] depth gates leaf
    return [format "%s %s depth %d %.3f/%.3f %s" $name [group_of $name $gates] $depth \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $leaf]
  }
  proc hold_paths {text} {
    set found {}
    foreach block [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
      regexp {^\s*(\S+)} $block -> start
      regexp {Endpoint: (\S+)} $block -> end
      regexp {(-?[0-9.]+)\s+slack} $block -> slack
      lappend found [list $slack $start $end]
    }
    return [lsort -real -index 0 $found]
  }
  with_output_to_variable text {report_checks -path_delay min -group_path_count 8 -endpoint_path_count 1 -digits 3}
  foreach path [lrange [hold_paths $text] 0 11] {
    lassign $path slack start end
    puts [format "    %+.3f  %s" $slack [clock_end $start]]
    puts "            -> [clock_end $end]"
  }

  # Report the worst hold endpoint of release 1.3 at sign-off
  set target {u_ftest.s5_left[11]$_DFF_P_}
  if {![dict exists $clock_pin_of $target]} {
    error "no register $target"
  }
  foreach pin [get_pins -of_objects [get_cells -of_objects [dict get $clock_pin_of $target]]] {
    if {[get_property $pin lib_pin_name] in {D SCD}} {
      with_output_to_variable text [list report_checks -path_delay min -to $pin -fields {fanout slew} -digits 3]
      set handle [open [file join $::env(OUT) hold_s5_left_[get_property $pin lib_pin_name]_$corner.rpt] w]
      puts $handle $text
      close $handle
      foreach path [hold_paths $text] {
        lassign $path slack start end
        puts [format "  to u_ftest.s5_left\[11\]/%s: %+.3f" [get_property $pin lib_pin_name] $slack]
        puts "            [clock_end $start]"
        puts "            -> [clock_end $end]"
      }
    }
  }
}
