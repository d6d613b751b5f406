# Timing through the gates of a metal-only change

set out $::env(THROUGH_DIR)
set spefs $::env(THROUGH_SPEFS)
set used_file $::env(THROUGH_USED)
file mkdir $out

# Check the parasitics and the list of spares
if {[lsort [dict keys $spefs]] ne {fast slow}} {
  error "THROUGH_SPEFS needs a file for the slow and the fast corner"
}
dict for {corner spef} $spefs {
  if {![file readable $spef]} {
    error "missing parasitics $spef ($corner)"
  }
}
if {![file readable $used_file]} {
  error "missing list of used spares $used_file"
}

# Load the layout in every mode at both corners, on the given parasitics
set design_input $::env(THROUGH_DB)
set timing_modes $::env(THROUGH_MODES)
set timing_corners {slow fast}
set clock_tree_built 1
set parasitics placement
source flow/setup.tcl
dict for {corner spef} $spefs {
  foreach scene [corner_scenes $corner] {
    read_spef -corner $scene $spef
  }
  puts "through: $corner corner parasitics from $spef"
}

# Output pin of each spare that the change took
set pins {}
set handle [open $used_file]
foreach line [split [read $handle] "\n"] {
  lassign $line name label
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare $name of $used_file is not in the layout"
  }
  set outputs [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    string cat $name / [[$iterm getMTerm] getName]
  }]
  if {[llength $outputs] != 1} {
    error "spare $name drives [llength $outputs] nets, expected one"
  }
  lappend pins [lindex $outputs 0] $label
}
close $handle

# Worst path through a pin in one scene: slack, start and end, or none
proc through {pin side scene} {
  set paths [find_timing_paths -through [get_pins $pin] -path_delay $side -scenes $scene \
    -group_path_count 1 -endpoint_path_count 1]
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# Report each pin in each mode and corner
set table [open $out/through.tsv w]
puts $table "gate\tpin\tmode\tcorner\tsetup_ns\thold_ns\tsetup_start\tsetup_end\thold_start\thold_end"
set worst_setup {}
set worst_hold {}
foreach {pin label} $pins {
  foreach mode $timing_modes {
    foreach corner $timing_corners {
      set scene ${mode}_$corner
      set setup [through $pin max $scene]
      set hold [through $pin min $scene]
      puts $table [join [list $label $pin $mode $corner \
        [expr {$setup eq "" ? "none" : [format %.3f [lindex $setup 0]]}] \
        [expr {$hold eq "" ? "none" : [format %.3f [lindex $hold 0]]}] \
        {*}[expr {$setup eq "" ? {- -} : [lrange $setup 1 2]}] \
        {*}[expr {$hold eq "" ? {- -} : [lrange $hold 1 2]}]] "\t"]
      foreach {name result} [list worst_setup $setup worst_hold $hold] {
        upvar 0 $name worst
        if {$result ne "" && (![dict exists $worst $pin] || [lindex $result 0] < [lindex [dict get $worst $pin] 0])} {
          dict set worst $pin [list {*}$result $mode $corner]
        }
      }
    }
  }
}
close $table

# Summary: the worst of each pin over modes and corners
set summary [open $out/through.txt w]
foreach {pin label} $pins {
  foreach {check name} {setup worst_setup hold worst_hold} {
    upvar 0 $name worst
    if {![dict exists $worst $pin]} {
      set line [format "%-20s %-24s %-5s no timed path" $label $pin $check]
    } else {
      lassign [dict get $worst $pin] slack start end mode corner
      set line [format "%-20s %-24s %-5s %+7.3f ns  %s %s  %s -> %s" $label $pin $check $slack $mode \
        $corner $start $end]
    }
    puts "through: $line"
    puts $summary $line
  }
}
close $summary
