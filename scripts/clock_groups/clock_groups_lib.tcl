# clk tree walk and register groups

if {![info exists ::env(DELAY_GATE)]} {
  error "DELAY_GATE is not set"
}
set delay_gate $::env(DELAY_GATE)

# Walk the clk tree below a net
# Names are kept without the DEF's escapes, as the timer gives them. Each sink gets its depth in
# buffers and inverters, the clock gates it passes and its leaf driver.
proc walk {net depth gates} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [$iterm getMTerm]
    if {[regexp {^sg13g2_(buf|inv)_} $master] || [regexp {^sg13g2_s?lgcp_} $master]} {
      if {[regexp {gcp_} $master] && [$pin getName] ne "CLK"} {
        continue
      }
      incr ::tree_cells
      dict set ::parent [$inst getName] [list [expr {$driver eq "" ? "port" : [$driver getName]}] $master]
      set next_depth [expr {[regexp {gcp_} $master] ? $depth : $depth + 1}]
      set next_gates [expr {[regexp {gcp_} $master] ? [concat $gates [list [$inst getName]]] : $gates}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          walk [$output getNet] $next_depth $next_gates
        }
      }
    } else {
      set leaf [expr {$driver eq "" ? "port" : [string map {\\ ""} [$driver getName]]}]
      set leaf_master [expr {$driver eq "" ? "-" : [[$driver getMaster] getName]}]
      dict set ::sink_info [string map {\\ ""} "[$inst getName]/[$pin getName]"] \
        [list $depth $gates $leaf $leaf_master [expr {[llength [$net getITerms]] - ($driver eq "" ? 0 : 1)}]]
    }
  }
}

# Return each clk register's arrival, without derates each clk register's arrival, without derates
# Each row holds late and early arrival, group, depth, leaf driver, its cell and loads, the pin and
# its gates.
proc clk_rows {} {
  global block sink_info parent tree_cells clock_pin_of
  set sink_info [dict create]
  set parent [dict create]
  set tree_cells 0
  walk [[$block findBTerm clk] getNet] 0 {}
  puts "clk tree: $tree_cells buffers, inverters and gates, [dict size $sink_info] sinks"
  set clock [get_clocks clk]
  set rows {}
  set clock_pin_of [dict create]
  foreach edge {rise fall} edge_time [lmap time [$clock waveform] { sta::time_sta_ui $time }] {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_memory]} {
        continue
      }
      set name [string map {\\ ""} [get_full_name $pin]]
      if {![dict exists $sink_info $name]} {
        error "$name is not a sink of the clk tree"
      }
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || abs($late) > 1e6} {
        error "$name has no arrival"
      }
      lassign [dict get $sink_info $name] depth gates leaf leaf_master fanout
      dict set clock_pin_of [string map {\\ ""} [get_full_name $cell]] $pin
      lappend rows [list [expr {$late - $edge_time}] [expr {$early - $edge_time}] \
        [group_of [get_full_name $cell] $gates] $depth $leaf $leaf_master $fanout $name [join $gates ,]]
    }
  }
  set rows [lsort -real -index 0 $rows]
  return $rows
}


# Sort registers into groups
# A spare is named spare_*, and the F-test group sits behind the delayed gate.
proc group_of {name gates} {
  if {[string match spare_* $name]} {
    return spare
  }
  if {[lsearch -exact $gates $::delay_gate] >= 0} {
    return ftest
  }
  if {[llength $gates] > 0} {
    return gated
  }
  return free
}

# Print the spread of a set of rows
proc spread {label rows} {
  if {[llength $rows] == 0} {
    puts [format "  %-28s %6d" $label 0]
    return
  }
  set sorted [lsort -real -index 0 $rows]
  set total 0.0
  foreach row $sorted {
    set total [expr {$total + [lindex $row 0]}]
  }
  set first [lindex $sorted 0 0]
  set last [lindex $sorted end 0]
  puts [format "  %-28s %6d  %.3f / %.3f / %.3f ns  spread %.3f ns" $label [llength $sorted] \
    $first [expr {$total / [llength $sorted]}] $last [expr {$last - $first}]]
}

proc rows_where {rows script} {
  set kept {}
  foreach row $rows {
    lassign $row late early group depth
    if $script {
      lappend kept $row
    }
  }
  return $kept
}

# Print the spreads of the groups
proc report_spreads {rows} {
  spread "all" $rows
  spread "without spares" [rows_where $rows {$group ne "spare"}]
  spread "without F-test gated" [rows_where $rows {$group ne "ftest"}]
  spread "without spares and F-test" [rows_where $rows {$group ni {spare ftest}}]
  foreach name {free gated ftest spare} {
    spread "group $name" [rows_where $rows "\$group eq \"$name\""]
  }
  set depths [lsort -integer -unique [lmap row $rows { lindex $row 3 }]]
  foreach depth $depths {
    spread "depth $depth" [rows_where $rows "\$depth == $depth"]
  }

}
