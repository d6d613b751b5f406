# Clock trees of sse

set design_input $::env(PLACE_DB)
set timing_modes $::env(TIMING_MODES)
set timing_corners {slow fast}
source flow/setup.tcl
source flow/report.tcl
set out $::env(CTS_DIR)

# Build the trees on nominal wires
# The memories' clock pins stay connected. The builder makes them leaves of the register tree, each
# on a buffer of its own, so they need no tree of their own. It sizes the leaves for a slew at the
# registers, which sign-off limits at the typical corner, so the wires are unscaled meanwhile. On the
# slow corner's wires it gave 4 or 5 registers a leaf for 8, 1.7 times the buffers and 0.2 ns more
# latency.
set_corner_wire_rc nominal
tool_hook cts
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  {*}[tool_options clock_tree_synthesis]

# Buffer a clock that got no tree
# The builder can leave a clock of a few registers on its port net.
foreach clock_port {clk pclk tck} {
  set net [[$block findBTerm $clock_port] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    puts "Clock $clock_port drives $sinks sinks from its port: inserting a root buffer"
    insert_buffer -net [$net getName] -buffer_cell $::env(CTS_ROOT_BUFFER) \
      -buffer_name clkbuf_root_$clock_port -net_name clknet_root_$clock_port
  }
}

# Time with the tree
set_corner_wire_rc
set ::clock_tree_built 1
read_constraints

# Delay the pclk tree to end with the clk tree
# Shift mode times pclk against clk as one source. A pclk tree that ends well before clk's would
# need hold cells on every path from pclk into clk, so a chain of buffers at its root is cheaper.
proc latency_midpoint {clock} {
  foreach {name early late} [clock_spreads] {
    if {$name eq $clock} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "no latency reported for $clock"
}
set target [latency_midpoint $::env(CTS_ALIGN_TO)]
foreach clock $::env(CTS_ALIGN_CLOCKS) {
  set port_net [[$block findBTerm $clock] getNet]
  set chain 0
  while {[latency_midpoint $clock] < $target - $::env(CTS_ALIGN_TOLERANCE)} {
    if {[incr chain] > 64} {
      error "$clock still ends [expr {$target - [latency_midpoint $clock]}] ns before $::env(CTS_ALIGN_TO)"
    }
    insert_buffer -net [$port_net getName] -buffer_cell $::env(CTS_DELAY_BUFFER) \
      -buffer_name clkdelay_$clock -net_name clkdelay_${clock}_net
    estimate_parasitics -placement
  }
  puts [format "Clock %s: %d delay buffers, latency midpoint %.3f ns against %.3f ns of %s" $clock \
    $chain [latency_midpoint $clock] $target $::env(CTS_ALIGN_TO)]
}
report_clock_latency {*}$slow_scene > $out/clocks.txt
report_clock_skew {*}$slow_scene >> $out/clocks.txt
report_clock_skew -hold {*}$slow_scene >> $out/clocks.txt

# Repair setup, then hold
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# Report the clocks at the memories
set memory_clocks [open $out/memory_clocks.txt w]
foreach pin [get_pins [lmap pin $::env(SRAM_CLOCK_PINS) { string cat "u_*.u_macro/" $pin }]] {
  with_output_to_variable arrival [list report_arrival {*}$slow_scene $pin]
  if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $arrival -> early late]} {
    puts $memory_clocks [format "%-36s %.3f %.3f" [get_full_name $pin] $early $late]
  }
}
close $memory_clocks

# Report the scan enable tree
proc fanout_tree {net} {
  set repeaters 0
  set widest 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lassign [fanout_tree [$output getNet]] below wide
          set repeaters [expr {$repeaters + 1 + $below}]
          set widest [expr {max($widest, $wide)}]
        }
      }
    }
  }
  return [list $repeaters [expr {max($widest, $loads)}]]
}
lassign [fanout_tree [[$block findBTerm scan_en] getNet]] repeaters widest
puts "scan_en: $repeaters buffers and inverters, largest fanout $widest"

# Write results
estimate_parasitics -placement
write_reports $out
set summary [open $out/summary.txt a]
puts $summary "scan_en_repeaters $repeaters"
puts $summary "scan_en_largest_fanout $widest"
close $summary
write_db $out/$design.odb
