# Placement of sse

set design_input $::env(FLOORPLAN_DB)
source flow/setup.tcl
set out $::env(PLACE_DIR)
set core [$block getCoreArea]

# Place globally, timing-driven
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Stitch the scan chains
source flow/scan_stitch.tcl
global_connect

# Repair and legalize
estimate_parasitics -placement
repair_design
repair_tie_fanout
detailed_placement
improve_placement
check_placement -verbose

# Check the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    puts "Macro $name is not fixed"
    incr faults
  }
  if {[lsearch -exact {R0 MX} [$inst getOrient]] < 0} {
    puts "Macro $name is in [$inst getOrient]"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax]} {
    puts "Macro $name leaves the core"
    incr faults
  }
  if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
    puts "Macro $name is off the manufacturing grid"
    incr faults
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "Macro $name overlaps [$other getName]"
      incr faults
    }
  }
}
if {$faults > 0} {
  error "$faults macro placement faults"
}
puts "Macros: [llength $macros] placed legally"

# Check the supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies supply pins unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Check the constraints
check_setup -unconstrained_endpoints -verbose > $out/unconstrained.txt
if {[file size $out/unconstrained.txt] > 0} {
  puts [read [open $out/unconstrained.txt]]
  error "unconstrained endpoints in func mode"
}

# Report area and timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  > $out/setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.txt
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    incr cells
  }
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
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
close $summary

# Write results
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
