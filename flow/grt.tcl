# Global route of sse

set design_input $::env(CTS_DB)
set timing_modes $::env(TIMING_MODES)
set timing_corners {slow fast}
set clock_tree_built 1
source flow/setup.tcl
source flow/report.tcl
set out $::env(GRT_DIR)

# Set routing capacity
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)

# Route globally
tool_hook grt
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)
if {$::env(GRT_RECOVER_POWER) > 0} {
  recover_area $::env(GRT_RECOVER_POWER) $::env(GRT_RECOVER_MARGINS)
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt

# Repair antennas
unset_dont_use $::env(ANTENNA_CELL)
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose

# Write results
estimate_parasitics -global_routing
write_reports $out
set congested 0
set report [open $out/congestion_repaired.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr congested
  }
}
close $report
set summary [open $out/summary.txt a]
puts $summary "gcell_edges_over_adjusted_capacity $congested"
close $summary
write_db $out/$design.odb
