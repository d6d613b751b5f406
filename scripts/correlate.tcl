# Setup correlation of the flow's timing with sign-off's, on one path
#
# Times the final layout at the slow corner in func, with the flow's own set-up (libraries, derates,
# constraints and the memories' hold uncertainty, as the ECO stage reads them), once for each
# parasitics file in CORRELATE_SPEFS (label and file, in turn). The path is the worst setup path
# under the first file; each file then gives that path's arrival, required time and slack, and the
# worst setup slack of the whole design.

set design_input $::env(CORRELATE_DB)
set timing_modes {func}
set timing_corners {slow}
set clock_tree_built 1
set parasitics placement
source flow/setup.tcl
source flow/report.tcl
set out $::env(CORRELATE_DIR)
file mkdir $out

set spefs $::env(CORRELATE_SPEFS)
if {[llength $spefs] < 4 || [llength $spefs] % 2} {
  error "CORRELATE_SPEFS needs label and file pairs, at least two"
}
foreach {label spef} $spefs {
  if {![file readable $spef]} {
    error "missing parasitics $spef ($label)"
  }
}

# Arrival, required time and slack of a full report
proc path_sums {text} {
  set number {-?[0-9]+\.[0-9]+}
  set arrival ""
  set required ""
  set slack ""
  regexp -line "^\\s*($number)\\s+data arrival time" $text -> arrival
  regexp -line "^\\s*($number)\\s+data required time" $text -> required
  regexp -line "^\\s*($number)\\s+slack" $text -> slack
  return [list $arrival $required $slack]
}

set path_from ""
set path_to ""
set summary [open $out/correlation.txt w]
foreach {label spef} $spefs {
  puts "correlate: reading $label parasitics $spef"
  read_spef $spef
  set worst [sta::worst_slack -max]
  if {$path_from eq ""} {
    set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1]
    if {[llength $ends] == 0} {
      error "no setup path under $label"
    }
    set path [lindex $ends 0]
    set path_from [get_property $path startpoint]
    set path_to [get_property $path endpoint]
    puts $summary "path from [get_full_name $path_from] to [get_full_name $path_to] (worst setup path under $label)"
  }
  with_output_to_variable text {
    report_checks -path_delay max -from $path_from -to $path_to \
      -fields {slew cap} -digits 4 -format full_clock_expanded
  }
  set handle [open $out/path_$label.rpt w]
  puts $handle $text
  close $handle
  lassign [path_sums $text] arrival required slack
  if {$slack eq ""} {
    error "no slack in the report of the path under $label"
  }
  set line [format "%-10s path arrival %s ns, required %s ns, slack %s ns; design worst setup slack %.4f ns" \
    $label $arrival $required $slack $worst]
  puts "correlate: $line"
  puts $summary $line
}
close $summary
puts "correlate: wrote $out/correlation.txt"
