# Scan flop swap

# Map each plain flop to its scan twin
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_excluded $::env(SCAN_EXCLUDE)
array set scan_twin {}
foreach pair $::env(SCAN_CELL_MAP) {
  lassign [split $pair :] plain scan
  set master [[ord::get_db] findMaster $scan]
  if {$master eq "NULL"} {
    error "scan cell $scan not found"
  }
  set scan_twin($plain) $master
}

# Rebuild each flop as its scan twin
# The twin has two more pins, so the master can't simply be swapped. The name stays, for the
# constraints and the equivalence check.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![info exists scan_twin($plain)]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}__plain"
  set twin [odb::dbInst_create $block $scan_twin($plain) $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops swapped, $kept left plain in $scan_excluded"
if {$swapped == 0} {
  error "no flop was swapped for scan"
}

# Drive the test enable of every clock gate from scan_en
# Synthesis ties the test enable of the gates that it infers low. Shift must clock every flop, so
# each gate takes scan_en, as the gates in the RTL already do.
set gate_cells {sg13g2_slgcp_1}
set gates_total 0
set gates_joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $gate_cells} {
    continue
  }
  incr gates_total
  set test_pin [$inst findITerm SCE]
  if {[$test_pin getNet] eq $scan_enable} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr gates_joined
}
puts "Scan swap: $gates_joined of $gates_total clock gates had their test enable joined to scan_en"
