# Post-route repair of sse

set design_input $::env(ROUTE_DB)
set timing_modes $::env(TIMING_MODES)
set timing_corners {slow fast}
set clock_tree_built 1
set parasitics global_routing
source flow/setup.tcl
source flow/report.tcl
set out $::env(ECO_DIR)
set route_dir [file dirname $::env(ROUTE_DB)]

# Worst setup and hold slack of each corner, over the modes
proc corner_slacks {} {
  set slacks {}
  foreach corner $::timing_corners {
    set setup {}
    set hold {}
    foreach mode $::timing_modes {
      lappend setup [sta::worst_slack -max -scene ${mode}_$corner]
      lappend hold [sta::worst_slack -min -scene ${mode}_$corner]
    }
    dict set slacks $corner [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
  }
  return $slacks
}

proc print_slacks {label slacks} {
  dict for {corner pair} $slacks {
    puts [format "ECO %s: %s corner setup %.3f ns, hold %.3f ns" $label $corner {*}$pair]
  }
}

# Master, place and status of every cell but fill
proc cell_state {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

# Pins of every signal net
proc net_pins {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Length, shape count and box of every signal net's wire
proc wire_state {} {
  set wires {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      set box [$wire getBBox]
      dict set wires [$net getName] [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax]]
    }
  }
  return $wires
}

# Compare two states: added, removed, resized and moved cells, and nets whose wires no longer fit
proc compare_states {cells_before nets_before cells_after nets_after} {
  set changes [dict create added {} removed {} resized {} moved {} nets {} deleted_nets {} rewired {}]
  set touched_cells {}
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      dict lappend changes added [list $name [lindex $state 0]]
      lappend touched_cells $name
      continue
    }
    set old [dict get $cells_before $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
      dict lappend changes resized [list $name [lindex $old 0] [lindex $state 0]]
      lappend touched_cells $name
    } elseif {[lrange $old 1 2] ne [lrange $state 1 2]} {
      dict lappend changes moved [list $name [lindex $state 0]]
      lappend touched_cells $name
    }
  }
  dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
      dict lappend changes removed [list $name [lindex $state 0]]
    }
  }

  # A net is touched when its pins changed or one of its cells is new, resized or moved
  set touched {}
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach name $touched_cells {
    foreach iterm [[$::block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict set changes nets [lsort [dict keys $touched]]
  dict for {name pins} $nets_before {
    if {![dict exists $nets_after $name]} {
      dict lappend changes deleted_nets $name
    }
  }
  return $changes
}

proc change_count {changes} {
  set count 0
  foreach kind {added removed resized moved} {
    incr count [llength [dict get $changes $kind]]
  }
  return $count
}

# Legalize the new and resized cells, and route the nets that they touch
proc place_and_route_changes {cells_before nets_before} {
  global block out

  # Lock the cells that the repair left alone, so that the placer moves none of them
  set held {}
  dict for {name state} $cells_before {
    if {[lindex $state 3] ne "PLACED"} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq [lindex $state 0]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route the touched nets again
  set changes [compare_states $cells_before $nets_before [cell_state] [net_pins]]
  foreach name [dict get $changes nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1 {*}[tool_options detailed_route]

  # Repair antennas that the new wires broke
  set round 0
  while {[check_antennas] > 0 && [incr round] <= $::env(ECO_ANTENNA_ROUNDS)} {
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $out/drc.rpt \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -verbose 1 {*}[tool_options detailed_route]
  }
}

# Time the routed layout on extracted wires
read_extraction $out
set slacks_before [corner_slacks]
print_slacks before $slacks_before

# Take the fill out and note the layout
remove_fillers
set cells_before [cell_state]
set nets_before [net_pins]
set wires_before [wire_state]

# Repair limits, setup and hold
tool_hook eco
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}[tool_options repair_timing]
if {$::env(ECO_RECOVER_POWER) > 0} {
  # The routed parasitics of each corner are read now, so the slack that is left is sign-off's.
  recover_area $::env(ECO_RECOVER_POWER) $::env(ECO_RECOVER_MARGINS)
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}[tool_options repair_timing]

# Move the cells that ECO_MOVES names by whole sites, so that their nets are routed anew
foreach {name sites} $::env(ECO_MOVES) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO_MOVES names $name, which the layout does not hold"
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $sites * [[[$inst getMaster] getSite] getWidth]}] $y
  puts "ECO: $name moved by $sites sites"
}
set changes [compare_states $cells_before $nets_before [cell_state] [net_pins]]

# Keep the routed files when the repair changed nothing
if {[change_count $changes] == 0} {
  puts "ECO: no change, the routed layout is kept"
  check_antennas -report_file $out/antennas.txt
  set antenna_violations [ant::antenna_violation_count]
  write_reports $out
  foreach file [list $design.odb $design.def $design.v drc.rpt] {
    file copy -force $route_dir/$file $out/$file
  }
} else {
  place_and_route_changes $cells_before $nets_before

  # Repair hold again on the extracted wires
  # Rerouting thousands of nets after the recovery moves hold by a few tens of ps, so hold is
  # repaired once more where the routed wires fall under the margin.
  read_extraction $out
  if {[lindex [dict get [corner_slacks] fast] 1] < $::env(HOLD_SLACK_MARGIN)} {
    set cells_routed [cell_state]
    set nets_routed [net_pins]
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}[tool_options repair_timing]
    place_and_route_changes $cells_routed $nets_routed
  }
  set changes [compare_states $cells_before $nets_before [cell_state] [net_pins]]

  # Note the untouched nets whose wires the router moved to make way
  set wires_after [wire_state]
  set rerouted [dict create]
  foreach name [dict get $changes nets] {
    dict set rerouted $name 1
  }
  dict for {name wire} $wires_before {
    if {[dict exists $wires_after $name] && [dict get $wires_after $name] ne $wire
        && ![dict exists $rerouted $name]} {
      dict lappend changes rewired $name
    }
  }

  # Fill the rows
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  check_antennas -report_file $out/antennas.txt
  set antenna_violations [ant::antenna_violation_count]

  # Write results
  write_db $out/$design.odb
  write_def $out/$design.def
  write_verilog $out/$design.v

  # Report timing on extracted wires
  read_extraction $out
  write_reports $out
}

# Count the router's violations
set router_violations 0
set report [open $out/drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr router_violations
  }
}
close $report
set slacks_after [corner_slacks]
print_slacks after $slacks_after

# List the changes
set log [open $out/changes.txt w]
if {[change_count $changes] == 0} {
  puts $log "no change"
}
foreach kind {added removed resized moved} {
  foreach entry [dict get $changes $kind] {
    puts $log "$kind [join $entry]"
  }
}
foreach name [dict get $changes nets] {
  puts $log "rerouted $name"
}
foreach name [dict get $changes deleted_nets] {
  puts $log "deleted $name"
}
foreach name [dict get $changes rewired] {
  puts $log "rewired $name"
}
close $log

# Count them in the summary
set summary [open $out/summary.txt a]
puts $summary "router_violations $router_violations"
puts $summary "antenna_violations $antenna_violations"
puts $summary "eco_result [expr {[change_count $changes] ? {changed} : {no change}}]"
foreach kind {added removed resized moved} {
  puts $summary "eco_cells_$kind [llength [dict get $changes $kind]]"
}
puts $summary "eco_nets_rerouted [llength [dict get $changes nets]]"
puts $summary "eco_nets_deleted [llength [dict get $changes deleted_nets]]"
puts $summary "eco_nets_rewired [llength [dict get $changes rewired]]"
foreach {label slacks} [list before $slacks_before after $slacks_after] {
  dict for {corner pair} $slacks {
    puts $summary [format "eco_%s_%s_setup_slack_ns %.3f" $label $corner [lindex $pair 0]]
    puts $summary [format "eco_%s_%s_hold_slack_ns %.3f" $label $corner [lindex $pair 1]]
  }
}
close $summary
puts "ECO: [change_count $changes] cells changed, [llength [dict get $changes nets]] nets rerouted"
