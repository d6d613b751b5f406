# Static IR drop in MBIST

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

# Hold inputs and data static
puts "Setting MBIST activity"
set_power_activity -input -activity 0.0

# Hold every register still
# Probabilistic propagation would carry activity through the next-state logic of control registers
# that the march never changes (state, flush, busy) into the whole data path, so each register's
# output is set here rather than propagated.
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  if {![get_property $cell is_memory]} {
    lappend registers $cell
  }
}
set_power_activity -pins [get_pins -of_objects $registers -filter "direction == output"] \
  -activity 0.0 -duty 0.5

# Run the march in the sequencer and the collars
# The address, operation, data and compare flops are taken to toggle every other cycle.
set march_patterns {
  u_mbist.address* u_mbist.element* u_mbist.phase* u_mbist.count* u_mbist.op_addr* u_mbist.op_data*
  u_mbist.op_read* u_mbist.op_write* u_collar_*.addr_q* u_collar_*.data_q* u_collar_*.wen_q*
  u_collar_*.ren_q* u_collar_*.a_dout_q* u_collar_*.b_dout_q* u_collar_*.expect_* u_collar_*.check_*
}
set march_registers {}
foreach pattern $march_patterns {
  set matched 0
  foreach cell $registers {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend march_registers $cell
      incr matched
    }
  }
  if {$matched == 0} {
    error "no register matches $pattern"
  }
}
set_power_activity -pins [get_pins -of_objects $march_registers -filter "direction == output"] \
  -activity 0.5 -duty 0.5
puts "  [llength $registers] registers clocked, [llength $march_registers] of them in the march at 0.5 toggles a cycle"

# Open every clock gate
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"]
if {[llength $gates] > 0} {
  set_power_activity -pins [get_pins -of_objects $gates -filter "name == GATE"] -activity 0.0 -duty 1.0
}
puts "  [llength $gates] clock gates open"

# Give each memory one access a cycle on its BIST port
# Both clock pins of a macro carry clk, and the Liberty prices each pin by its own port's enables, so
# the functional enables are held low. A write costs more than a read in every single-port view, and
# a two-port macro reads on both ports in the march's read cycles, so every cycle is priced as the
# heavier of the march's two kinds of cycle.
set memories [get_cells -hierarchical -filter "is_memory"]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {[llength $memories] != $macro_count || $macro_count == 0} {
  error "[llength $memories] memories have timing views, for $macro_count macros"
}
foreach memory $memories {
  set name [get_full_name $memory]
  set functional [get_pins -quiet [lmap pin {A_MEN A_WEN A_REN B_MEN B_WEN B_REN} { string cat $name/ $pin }]]
  set_power_activity -pins $functional -activity 0.0 -duty 0.0
  if {[llength [get_pins -quiet $name/B_BIST_MEN]] > 0} {
    set access {A_BIST_MEN 1 A_BIST_WEN 0 A_BIST_REN 1 B_BIST_MEN 1 B_BIST_WEN 0 B_BIST_REN 1}
  } else {
    set access {A_BIST_MEN 1 A_BIST_WEN 1 A_BIST_REN 0}
  }
  foreach {pin duty} $access {
    set_power_activity -pins [get_pins $name/$pin] -activity 0.0 -duty $duty
  }
}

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
  set verdict [expr {$drop_mv <= $limit_mv ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s: worst drop %.2f mV (%.2f%%) at %.2f times the MBIST load, limit %.1f mV (%.0f%% of %.1f V): %s" \
    $net_name $drop_mv $drop_pct $load_factor $limit_mv $limit_pct $supply $verdict]
  puts "  worst pin $where"
}

# Compare with the workload estimate
# Every net toggles 0.15 times a cycle, as the grid was sized for. Sign-off judges the workload
# from its own simulation, so this estimate is only printed.
if {![info exists ::env(IR_WORKLOAD)] || $::env(IR_WORKLOAD)} {
  puts "Computing the workload estimate"
  set_power_activity -global -activity 0.15 -duty 0.5
  with_output_to_variable power_text {report_power -digits 4}
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> workload_power]} {
    error "no total in the power report"
  }
  puts [format "Workload estimate %.1f mW" [expr {$workload_power * 1e3}]]
  foreach net_name {VDD VSS} {
    lassign [solve_rail $net_name workload] drop_mv drop_pct where
    puts [format "%s: workload estimate drop %.2f mV (%.2f%%) at %.2f times its load, not judged" \
      $net_name $drop_mv $drop_pct $load_factor]
    puts "  worst pin $where"
  }
}

if {$failed} {
  puts "ir_mbist: FAIL"
  exit 1
}
puts "ir_mbist: pass"
