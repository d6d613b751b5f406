# Power of the workload and the MBIST load

# Check the activity before the long layout read
foreach name {POWER_ACTIVITY POWER_RUN_ACTIVITY POWER_DIR} {
  if {![info exists ::env($name)]} {
    error "$name is not set: run the breakdown through make power-breakdown"
  }
}
foreach path [list $::env(POWER_ACTIVITY) $::env(POWER_RUN_ACTIVITY)] {
  if {![file readable $path]} {
    error "no activity: $path cannot be read (make power-sim writes it)"
  }
}

set checks [file join [file dirname [info script]] .. checks]
source [file join $checks layout.tcl]
source [file join [file dirname [info script]] instances.tcl]
if {$corner ne "typical"} {
  error "the breakdown is made at the typical corner, not $corner"
}
set out $::env(POWER_DIR)
file mkdir $out

# Read pin activity, and stop where it misses pins of this layout
proc read_activity {path} {
  global block
  read_saif -scope [$block getName] $path
  with_output_to_variable annotation {report_activity_annotation}
  if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] \
      || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "no annotation count after reading $path"
  }
  set coverage [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
  puts [format "  %d pins take the activity of %s, %.1f%%" $annotated $path $coverage]
  if {$coverage < 95.0} {
    error [format "only %.1f%% of the pins take the activity of %s" $coverage $path]
  }
}

# Price the MBIST load as the drop check does
puts "MBIST load"
read_sdc constraints/mbist.sdc
source [file join $checks mbist_activity.tcl]
with_output_to_variable report {report_power -digits 4}
puts -nonewline $report
write_instance_power $out/mbist_instances.tsv $report
write_held_registers $out/mbist_held.tsv

# Price the workload's window under the functional constraints
# Every pin that the MBIST load set is connected, so the window's activity replaces it.
puts "Workload window"
read_sdc constraints/func.sdc
read_activity $::env(POWER_ACTIVITY)
with_output_to_variable report {report_power -digits 4}
puts -nonewline $report
write_instance_power $out/workload_instances.tsv $report

# Price the whole workload run, which sign-off averages
puts "Whole workload run"
read_activity $::env(POWER_RUN_ACTIVITY)
with_output_to_variable report {report_power -digits 4}
puts -nonewline $report
set channel [open $out/workload_run_groups.tsv w]
dict for {group values} [power_groups $report] {
  puts $channel [join [list "#group" $group {*}$values] \t]
}
close $channel

# Hold the window's register data last, because it changes the activity for good
puts "Workload window with register data held"
read_activity $::env(POWER_ACTIVITY)
write_held_registers $out/workload_held.tsv
puts "power breakdown: tables in $out"
