# Static IR drop in MBIST

# Find the workload's activity before the layout is read
set workload [expr {![info exists ::env(IR_WORKLOAD)] || $::env(IR_WORKLOAD)}]
set activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : ""}]
if {$workload && ($activity eq "" || ![file readable $activity])} {
  error "no workload activity: '$activity' cannot be read (make power-sim writes it, or set IR_WORKLOAD=0)"
}

source [file join [file dirname [info script]] layout.tcl]
if {$corner ne "typical"} {
  error "the drop is judged at the typical corner, not $corner"
}
read_sdc $::env(SDC)
set out $::env(OUT)
file mkdir $out

# Judge against the typical supply
# The slow corner's 1.08 V is this supply less its tolerance, and the drop must fit inside that
# tolerance, so the limit is a share of the nominal 1.2 V that the power is computed at.
set supply 1.2
set limit_pct 2.0
set limit_mv [expr {$supply * $limit_pct * 10.0}]
set load_factor 1.25

# Write each rail's feed points
# A chip top reaches a pin only from outside the die, so each pin is fed at its end on the die's
# edge: a square as wide as the pin, there. A pin that touches neither the north nor the south edge
# cannot be fed by a top, and stops the check.
proc write_feeds {net_name volts file} {
  global block dbu
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
        lappend straps $sbox
      }
    }
  }
  set die [$block getDieArea]
  set north 0
  set south 0
  set channel [open $file w]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {$layer ne "TopMetal2"} {
          error [format "%s has a pin on %s at (%.2f, %.2f) um" $net_name $layer $x $y]
        }
        set on_strap 0
        foreach strap $straps {
          if {[$box xMin] < [$strap xMax] && [$strap xMin] < [$box xMax] \
              && [$box yMin] < [$strap yMax] && [$strap yMin] < [$box yMax]} {
            set on_strap 1
          }
        }
        if {!$on_strap} {
          error [format "%s pin at (%.2f, %.2f) um touches no TopMetal2 strap" $net_name $x $y]
        }
        set size [expr {[$box getDX] / double($dbu)}]
        if {[$box yMin] == [$die yMin]} {
          set y [expr {[$box yMin] / double($dbu) + $size / 2.0}]
          incr south
        } elseif {[$box yMax] == [$die yMax]} {
          set y [expr {[$box yMax] / double($dbu) - $size / 2.0}]
          incr north
        } else {
          error [format "%s pin at (%.2f, %.2f) um touches neither the north nor the south die edge, so a top cannot feed it" \
            $net_name $x $y]
        }
        puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
        puts [format "  %s feed at (%.2f, %.2f) um, %.1f um square" $net_name $x $y $size]
      }
    }
  }
  close $channel
  if {$north != 3 || $south != 3} {
    error "$net_name has $north feed pins on the north edge and $south on the south, not three and three"
  }
}

# Feed both rails at their pins alone
puts "Finding feed pins"
foreach {net_name volts} [list VDD $supply VSS 0.0] {
  write_feeds $net_name $volts $out/$net_name.vsrc
  set_pdnsim_net_voltage -net $net_name -voltage $volts
}

# Set the march's activity
source [file join [file dirname [info script]] mbist_activity.tcl]

# Report the MBIST power
puts "Computing MBIST power at the typical corner"
with_output_to_variable power_text {report_power -digits 4}
puts -nonewline $power_text
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> mbist_power]} {
  error "no total in the power report"
}
set memory_power 0.0
foreach memory $memories {
  set power [lindex [sta::instance_power $memory [sta::cmd_scene]] 3]
  puts [format "  %-22s %5.2f mW" [get_full_name $memory] [expr {$power * 1e3}]]
  # Stop on a memory without its access, whose enables did not take the activity
  if {$power < 1e-3} {
    error "[get_full_name $memory] draws under 1 mW, so its access is missing"
  }
  set memory_power [expr {$memory_power + $power}]
}
puts [format "MBIST power %.1f mW, of which the %d memories %.1f mW, %.1f mW at %.2f times" \
  [expr {$mbist_power * 1e3}] [llength $memories] [expr {$memory_power * 1e3}] \
  [expr {$mbist_power * 1e3 * $load_factor}] $load_factor]

# Find the fill cells
# Their rail pins draw nothing, so the worst pin is named among the other cells.
set fill_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fill_cells [$inst getName] 1
  }
}

# Solve a rail and find its worst pin
# The grid is linear, so 1.25 times every current gives exactly 1.25 times every drop, and the
# solved drop is scaled rather than the currents.
proc solve_rail {net_name label} {
  global out supply load_factor fill_cells
  set voltages $out/$net_name.$label.csv
  set currents $out/$net_name.$label.current.csv
  tee -quiet -variable report [list analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc \
    -voltage_file $voltages -enable_em -em_outfile $currents]
  if {![regexp {Worstcase IR drop:\s*(\S+) V} $report -> worst]} {
    error "no worst drop in the report of $net_name"
  }
  set channel [open $voltages]
  gets $channel header
  set worst_pin ""
  set worst_pin_drop -1.0
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      error "unreadable line in $voltages: $line"
    }
    lassign $fields inst term layer x y volts
    if {[dict exists $fill_cells $inst]} {
      continue
    }
    set drop [expr {$net_name eq "VSS" ? $volts : $supply - $volts}]
    if {$drop > $worst_pin_drop} {
      set worst_pin_drop $drop
      set worst_pin [format "%s/%s on %s at (%.1f, %.1f) um" $inst $term $layer $x $y]
    }
  }
  close $channel
  if {$worst_pin eq ""} {
    error "no pin voltages in $voltages"
  }
  set drop_mv [expr {max($worst, $worst_pin_drop) * $load_factor * 1e3}]
  pin_currents $net_name $currents
  return [list $drop_mv [expr {$drop_mv / ($supply * 10.0)}] $worst_pin]
}

# Current that each feed carries
# A feed's current is the sum over the solver's TopMetal1 and TopMetal2 segments that leave its
# square, scaled by the load factor like the drop.
proc pin_currents {net_name currents} {
  global out load_factor
  set feeds {}
  set channel [open $out/$net_name.vsrc]
  while {[gets $channel line] >= 0} {
    lassign [split [string map {" " ""} $line] ,] x y size
    set half [expr {$size / 2.0}]
    lappend feeds [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] $x $y]
  }
  close $channel
  set sums [lrepeat [llength $feeds] 0.0]
  set channel [open $currents]
  gets $channel header
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 7} {
      error "unreadable line in $currents: $line"
    }
    lassign $fields layer0 x0 y0 layer1 x1 y1 amps
    if {$layer0 ni {TopMetal1 TopMetal2} || $layer1 ni {TopMetal1 TopMetal2}} {
      continue
    }
    set index 0
    foreach feed $feeds {
      lassign $feed fx1 fy1 fx2 fy2
      set in0 [expr {$x0 >= $fx1 && $x0 <= $fx2 && $y0 >= $fy1 && $y0 <= $fy2}]
      set in1 [expr {$x1 >= $fx1 && $x1 <= $fx2 && $y1 >= $fy1 && $y1 <= $fy2}]
      if {$in0 != $in1} {
        lset sums $index [expr {[lindex $sums $index] + abs($amps)}]
      }
      incr index
    }
  }
  close $channel
  set total 0.0
  foreach feed $feeds sum $sums {
    puts [format "  %s feed at (%.2f, %.2f) um carries %.1f mA" $net_name [lindex $feed 4] [lindex $feed 5] \
      [expr {$sum * $load_factor * 1e3}]]
    set total [expr {$total + $sum}]
  }
  puts [format "  %s: %.1f mA through the feeds at %.2f times the load" $net_name [expr {$total * $load_factor * 1e3}] \
    $load_factor]
}

# Judge each rail
set failed 0
foreach net_name {VDD VSS} {
  puts "Solving $net_name"
  lassign [solve_rail $net_name mbist] drop_mv drop_pct where
  dict set mbist_drop $net_name $drop_mv
  set verdict [expr {$drop_mv <= $limit_mv ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s: worst drop %.2f mV (%.2f%%) at %.2f times the MBIST load, limit %.1f mV (%.0f%% of %.1f V): %s" \
    $net_name $drop_mv $drop_pct $load_factor $limit_mv $limit_pct $supply $verdict]
  puts "  worst pin $where"
}

# Compare with the workload
# The workload's activity is the pin activity that make power-sim writes from the simulated
# workload test of this netlist, in its steady window. It is read under the functional constraints,
# which hold the memories on their functional ports. Sign-off judges the workload's own drop, so this
# one is only printed.
if {$workload} {
  puts "Computing the workload power"
  read_sdc [expr {[info exists ::env(IR_WORKLOAD_SDC)] ? $::env(IR_WORKLOAD_SDC) : "constraints/func.sdc"}]
  read_saif -scope [$block getName] $activity

  # Stop on activity of another netlist, which leaves pins unannotated
  with_output_to_variable annotation {report_activity_annotation}
  if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] \
      || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "no annotation count after reading $activity"
  }
  set coverage [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
  puts [format "  %d pins take the activity of %s, %.1f%%" $annotated $activity $coverage]
  if {$coverage < 95.0} {
    error [format "only %.1f%% of the pins take the workload's activity, so it is not this layout's" $coverage]
  }

  with_output_to_variable power_text {report_power -digits 4}
  puts -nonewline $power_text
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> workload_power]} {
    error "no total in the power report"
  }
  puts [format "Workload power %.1f mW, %.1f mW at %.2f times" [expr {$workload_power * 1e3}] \
    [expr {$workload_power * 1e3 * $load_factor}] $load_factor]
  foreach net_name {VDD VSS} {
    lassign [solve_rail $net_name workload] drop_mv drop_pct where
    dict set workload_drop $net_name $drop_mv
    puts [format "%s: workload drop %.2f mV (%.2f%%) at %.2f times its load, not judged" \
      $net_name $drop_mv $drop_pct $load_factor]
    puts "  worst pin $where"
  }

  # Name the heavier load of each rail
  puts [format "Power: MBIST %.1f mW, workload %.1f mW" [expr {$mbist_power * 1e3}] [expr {$workload_power * 1e3}]]
  foreach net_name {VDD VSS} {
    set mbist_mv [dict get $mbist_drop $net_name]
    set workload_mv [dict get $workload_drop $net_name]
    if {$workload_mv > $mbist_mv} {
      puts [format "%s: the workload is the heavier load on this layout, %.2f mV against %.2f mV in MBIST" \
        $net_name $workload_mv $mbist_mv]
    } else {
      puts [format "%s: MBIST is the heavier load on this layout, %.2f mV against %.2f mV for the workload" \
        $net_name $mbist_mv $workload_mv]
    }
  }
}

if {$failed} {
  puts "ir_mbist: FAIL"
  exit 1
}
puts "ir_mbist: pass"
