# Timing correlation with sign-off

set correlated_mode func
set out $::env(CORRELATE_DIR)
set flow_spefs $::env(CORRELATE_FLOW_SPEFS)
set spefs $::env(CORRELATE_SPEFS)
set signoff_dir $::env(CORRELATE_SIGNOFF)
set count $::env(CORRELATE_ENDPOINTS)
file mkdir $out

# Check the parasitics
if {[lsort [dict keys $flow_spefs]] ne {fast slow}} {
  error "CORRELATE_FLOW_SPEFS needs a file for the slow and the fast corner"
}
if {[llength $spefs] % 2 || [llength $spefs] == 2} {
  error "CORRELATE_SPEFS needs label and file pairs, none or at least two"
}
foreach {label spef} [concat $flow_spefs $spefs] {
  if {![file readable $spef]} {
    error "missing parasitics $spef ($label)"
  }
}

# Sign-off's worst slack of each endpoint at one corner
# Each endpoint keeps the least of its checks, one a clock. Recovery and removal are left out.
proc signoff_slacks {corner side} {
  set folders [glob -nocomplain -type d [file join $::signoff_dir timing $::correlated_mode ${corner}_*]]
  if {[llength $folders] != 1} {
    error "no single $::correlated_mode timing folder of the $corner corner in $::signoff_dir"
  }
  set table [file join [lindex $folders 0] sta.tsv]
  if {![file readable $table]} {
    error "missing sign-off timing table $table"
  }
  set checks [dict get {max {setup {output setup} {latch setup}} min {hold {output hold}}} $side]
  set slacks [dict create]
  set complete 0
  set handle [open $table]
  while {[gets $handle line] >= 0} {
    if {$line eq "end"} {
      set complete 1
    }
    set fields [split $line "\t"]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} {
      continue
    }
    lassign $fields -> -> check -> slack endpoint
    if {![string is double -strict $slack] || $endpoint eq ""} {
      error "unparsed slack line in $table: $line"
    }
    if {$check ni $checks} {
      continue
    }
    if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
      dict set slacks $endpoint $slack
    }
  }
  close $handle
  if {!$complete} {
    error "$table ends early: the sign-off run is unfinished or failed"
  }
  if {[dict size $slacks] < $::count} {
    error "$table holds [dict size $slacks] $side endpoints, fewer than $::count"
  }
  puts "correlate: read [dict size $slacks] $side endpoints from $table"
  return [lrange [lsort -real -stride 2 -index 1 $slacks] 0 [expr {2 * $::count - 1}]]
}

# Read sign-off's endpoints
set signoff [dict create setup [signoff_slacks slow max] hold [signoff_slacks fast min]]

# Load the layout as the ECO stage times it
set design_input $::env(CORRELATE_DB)
set timing_modes $::env(TIMING_MODES)
set timing_corners {slow fast}
set clock_tree_built 1
set parasitics placement
source flow/setup.tcl
foreach {corner spef} $flow_spefs {
  foreach scene [corner_scenes $corner] {
    read_spef -corner $scene $spef
  }
  puts "correlate: flow parasitics at the $corner corner from $spef"
}

# The flow's worst slack at one endpoint
proc flow_slack {endpoint side scene} {
  set object [get_pins -quiet $endpoint]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $endpoint]
  }
  if {[llength $object] != 1} {
    error "endpoint $endpoint is not in the layout"
  }
  set slacks {}
  foreach end [find_timing_paths -to $object -path_delay $side -scenes $scene -group_path_count 1 \
      -endpoint_path_count 1] {
    lappend slacks [get_property $end slack]
  }
  if {[llength $slacks] == 0} {
    error "no $side path to $endpoint in scene $scene"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# Compare the endpoints, setup at the slow corner and hold at the fast
set summary [open $out/correlation.txt w]
foreach {check side corner} {setup max slow hold min fast} {
  set scene ${correlated_mode}_$corner
  set table [open $out/endpoints_${check}.tsv w]
  puts $table "endpoint\tflow_ns\tsignoff_ns\tdifference_ns"
  set lines [list "$check, $correlated_mode, $corner corner: the $count worst endpoints of sign-off (ns)" \
    [format "%-60s %9s %9s %9s" endpoint flow sign-off flow-so]]
  set differences {}
  foreach {endpoint signoff_slack} [dict get $signoff $check] {
    set flow [flow_slack $endpoint $side $scene]
    set difference [expr {$flow - $signoff_slack}]
    lappend differences $difference
    lappend lines [format "%-60s %+9.4f %+9.4f %+9.4f" $endpoint $flow $signoff_slack $difference]
    if {$check eq "setup" && (![info exists outlier] || abs($difference) > $outlier_difference)} {
      set outlier $endpoint
      set outlier_difference [expr {abs($difference)}]
    }
    puts $table [format "%s\t%.4f\t%.4f\t%.4f" $endpoint $flow $signoff_slack $difference]
  }
  close $table
  set mean [expr {[tcl::mathop::+ {*}$differences] / double([llength $differences])}]
  set largest [tcl::mathfunc::max {*}[lmap value $differences { expr {abs($value)} }]]
  lappend lines [format "%s: mean %+.4f ns, max abs %.4f ns, from %+.4f to %+.4f ns" $check $mean \
    $largest [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
  lappend lines [format "%s: worst slack, flow %+.4f ns, sign-off %+.4f ns" $check \
    [sta::worst_slack -$side -scene $scene] [lindex [dict get $signoff $check] 1]]
  foreach line $lines {
    puts "correlate: $line"
    puts $summary $line
  }
  puts $summary ""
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

# Time the worst setup path at the slow corner under each file of CORRELATE_SPEFS
# The path is the worst under the first file.
set scene ${correlated_mode}_slow
set path_from ""
set path_to ""
foreach {label spef} $spefs {
  puts "correlate: reading $label parasitics $spef"
  foreach slow_scene [corner_scenes slow] {
    read_spef -corner $slow_scene $spef
  }
  set worst [sta::worst_slack -max -scene $scene]
  if {$path_from eq ""} {
    set ends [find_timing_paths -path_delay max -scenes $scene -sort_by_slack -group_path_count 1]
    if {[llength $ends] == 0} {
      error "no setup path under $label"
    }
    set path [lindex $ends 0]
    set path_from [get_property $path startpoint]
    set path_to [get_property $path endpoint]
    puts $summary "path from [get_full_name $path_from] to [get_full_name $path_to] (worst setup path under $label)"
  }
  with_output_to_variable text {
    report_checks -path_delay max -scenes $scene -from $path_from -to $path_to \
      -fields {slew cap} -digits 4 -format full_clock_expanded
  }
  set handle [open $out/path_$label.rpt w]
  puts $handle $text
  close $handle
  lassign [path_sums $text] arrival required slack
  if {$slack eq ""} {
    error "no slack in the report of the path under $label"
  }
  set line [format "%-15s path arrival %s ns, required %s ns, slack %s ns; design worst setup slack %.4f ns" \
    $label $arrival $required $slack $worst]
  puts "correlate: $line"
  puts $summary $line
  # The setup endpoint that lies farthest from sign-off, under the same file
  with_output_to_variable text {
    report_checks -path_delay max -scenes $scene -to [get_pins $outlier] \
      -fields {slew cap} -digits 4 -format full_clock_expanded
  }
  set handle [open $out/outlier_$label.rpt w]
  puts $handle $text
  close $handle
  lassign [path_sums $text] arrival required slack
  if {$slack eq ""} {
    error "no slack in the report of the path to $outlier under $label"
  }
  lappend outlier_lines [format "%-15s path arrival %s ns, required %s ns, slack %s ns" \
    $label $arrival $required $slack]
}
puts $summary "\nworst path to $outlier, the setup endpoint farthest from sign-off"
foreach line $outlier_lines {
  puts "correlate: $line"
  puts $summary $line
}
close $summary
puts "correlate: wrote $out/correlation.txt"
