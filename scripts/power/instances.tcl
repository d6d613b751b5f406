# Power of each instance

# Group totals of a power report, in watts
proc power_groups {report} {
  set groups {}
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
      error "no $group line in the power report"
    }
    dict set groups $group [list $internal $switching $leakage $total]
  }
  return $groups
}

# Write the group totals, then each cell's power but the fill's
proc write_instance_power {path report {cells {}}} {
  set channel [open $path w]
  dict for {group values} [power_groups $report] {
    puts $channel [join [list "#group" $group {*}$values] \t]
  }
  puts $channel [join {instance cell internal_w switching_w leakage_w total_w} \t]
  if {$cells eq {}} {
    set cells [sta::network_leaf_instances]
  }
  set count 0
  foreach inst $cells {
    set cell [get_property $inst ref_name]
    if {[string match sg13g2_fill_* $cell]} {
      continue
    }
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $channel [join [list $name $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    incr count
  }
  close $channel
  puts "  wrote the power of $count cells to $path"
}

# Write each register's power with its data held
# Every pin of the register but its clock keeps its duty and loses its toggles, so what is left is
# the clock pin's internal power. This pass changes the activity for good, so it comes last.
proc write_held_registers {path} {
  set registers {}
  foreach cell [all_registers -cells] {
    if {![get_property $cell is_memory]} {
      lappend registers $cell
    }
  }
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
  }

  # Read every duty before the first change, because each change makes the next read propagate again
  set by_duty {}
  foreach register $registers {
    foreach pin [get_pins -of_objects $register] {
      if {![dict exists $clock_pins [get_full_name $pin]]} {
        dict lappend by_duty [format %.3f [lindex [get_property $pin activity] 1]] $pin
      }
    }
  }
  dict for {duty pins} $by_duty {
    set_power_activity -pins $pins -activity 0.0 -duty $duty
  }
  with_output_to_variable report {report_power -digits 4}
  write_instance_power $path $report $registers
}
