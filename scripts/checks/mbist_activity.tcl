# MBIST activity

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

# Read the enables that the MBIST netlist simulation saw at each clock gate
proc read_gate_states {path} {
  if {$path eq "" || ![file readable $path]} {
    error "no clock gate states from the MBIST netlist simulation: '$path' cannot be read (make mbist-sim writes mbist_clock_gates.tsv)"
  }
  set states {}
  set channel [open $path]
  gets $channel header
  if {[lrange [split $header \t] 0 3] ne {gate march_cycles cycles_high cycles_unknown}} {
    close $channel
    error "$path is not a table of clock gate states: $header"
  }
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 1]]} {
      close $channel
      error "unreadable line in $path: $line"
    }
    lassign $fields gate march high unknown
    if {$march == 0} {
      close $channel
      error "$path saw no march cycle at $gate"
    }
    dict set states $gate [expr {$high == 0 && $unknown == 0 ? "closed" : "open"}]
  }
  close $channel
  return $states
}

# Open or close each clock gate
# The collars' compare gates run with the march. A gate elsewhere was inferred by synthesis on a
# data-path register, which the design halts before MBIST; it is closed only where the simulation saw
# its enable low in every clk cycle of the march, and open otherwise.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"]
set gates_open {}
set gates_closed {}
set inferred {}
foreach gate $gates {
  if {[string match u_collar_* [get_full_name $gate]]} {
    lappend gates_open $gate
  } else {
    lappend inferred $gate
  }
}
if {[llength $inferred] > 0} {
  set gate_file [expr {[info exists ::env(IR_GATE_STATES)] ? $::env(IR_GATE_STATES) : ""}]
  set states [read_gate_states $gate_file]
  set missing 0
  foreach gate $inferred {
    set name [string map {\\ {}} [get_full_name $gate]]
    if {![dict exists $states $name]} {
      if {[incr missing] <= 5} {
        puts "  no MBIST state for clock gate $name"
      }
    } elseif {[dict get $states $name] eq "closed"} {
      lappend gates_closed $gate
    } else {
      lappend gates_open $gate
    }
  }
  if {$missing > 0} {
    error "$missing of [llength $inferred] inferred clock gates have no state in $gate_file, which must come from a simulation of this netlist"
  }
  puts "  clock gate states from $gate_file"
}
if {[llength $gates_open] > 0} {
  set_power_activity -pins [get_pins -of_objects $gates_open -filter "name == GATE"] -activity 0.0 -duty 1.0
}
if {[llength $gates_closed] > 0} {
  set_power_activity -pins [get_pins -of_objects $gates_closed -filter "name == GATE"] -activity 0.0 -duty 0.0
}
puts "  [llength $gates] clock gates: [llength $gates_open] open, [llength $gates_closed] closed through the march ([llength $inferred] inferred)"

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
