# Every failing endpoint of one mode at one corner, on a sign-off run's parasitics
# One mode and one corner a session, as sign-off times them. Writes MODE_CORNER.tsv: check, slack,
# startpoint, endpoint, launch and capture clock, and the number of path points, of the worst path into
# each endpoint whose slack is under ENDPOINT_SLACK_MAX (default 0).

foreach name {NETLIST SPEF MODE CORNER SDC_DIR OUT LIB_FILES} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set slack_max [expr {[info exists ::env(ENDPOINT_SLACK_MAX)] ? $::env(ENDPOINT_SLACK_MAX) : 0.0}]
set check [expr {$corner eq "fast" ? "min" : "max"}]
if {[info exists ::env(CHECK)]} {
  set check $::env(CHECK)
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
set clock_tree_built 1
read_sdc [file join $::env(SDC_DIR) $mode.sdc]

set paths [find_timing_paths -path_delay $check -slack_max $slack_max \
  -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set table [open [file join $::env(OUT) ${mode}_${corner}_${check}.tsv] w]
puts $table "mode\tcorner\tcheck\tslack\tstartpoint\tendpoint\tlaunch\tcapture\tpoints"
set count 0
# An object that a path lacks (an unclocked start) is written as '-'
proc object_name {object} {
  if {$object eq "" || $object eq "NULL"} {
    return "-"
  }
  return [get_full_name $object]
}
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  puts $table [join [list $mode $corner $check [format %.4f $slack] [object_name $start] \
    [object_name $end] [object_name $launch] [object_name $capture] \
    [llength [get_property $path points]]] "\t"]
  incr count
}
close $table
puts "endpoints: $mode $corner $check: $count endpoints under $slack_max ns"
