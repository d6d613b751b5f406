# Detailed route and fill of sse

set design_input $::env(GRT_DB)
set timing_modes $::env(TIMING_MODES)
set timing_corners {slow fast}
set clock_tree_built 1
set parasitics global_routing
source flow/setup.tcl
source flow/report.tcl
set out $::env(ROUTE_DIR)

# Route in detail
tool_hook route
detailed_route -output_drc $out/drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1 {*}[tool_options detailed_route]

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Check antennas
check_antennas -report_file $out/antennas.txt

# Write results
# The database and DEF are written before extraction.
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v

# Report timing on extracted wires
read_extraction $out
write_reports $out

# Count the router's violations
set violations 0
set report [open $out/drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report
set summary [open $out/summary.txt a]
puts $summary "router_violations $violations"
puts $summary "antenna_violations [ant::antenna_violation_count]"
close $summary
