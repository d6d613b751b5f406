# Scan chain stitching

# Find the cells that stitching adds
set chain_count $::env(SCAN_CHAINS)
set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
set tie_master [[ord::get_db] findMaster $::env(SCAN_TIE_CELL)]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

# Trace a clock net to its port
array set root_of_net {}
proc clock_root {net} {
  global root_of_net
  set start [$net getName]
  if {[info exists root_of_net($start)]} {
    return $root_of_net($start)
  }
  set inverted 0
  set root none
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set input [$inst findITerm CLK]
    } elseif {[string match sg13g2_buf_* $master]} {
      set input [$inst findITerm A]
    } elseif {[string match sg13g2_inv_* $master]} {
      set input [$inst findITerm A]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$inverted} {
    append root "/falling"
  }
  set root_of_net($start) $root
  return $root
}

# Sort scan flops by clock domain
set scan_masters {}
foreach pair $::env(SCAN_CELL_MAP) {
  lappend scan_masters [lindex [split $pair :] 1]
}
array set domain_flops {}
set flop_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan flop [$inst getName] has no clock"
  }
  set domain [clock_root $clock_net]
  if {$domain eq "none"} {
    error "clock of [$inst getName] reaches no port"
  }
  lappend domain_flops($domain) $inst
  incr flop_count
}
set domains [lsort -command {apply {{a b} {
  expr {[llength $::domain_flops($b)] - [llength $::domain_flops($a)]}
}}} [array names domain_flops]]
foreach domain $domains {
  puts "Scan domain $domain: [llength $domain_flops($domain)] flops"
}

# Balance chain lengths
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$base + ($chain < $extra ? 1 : 0)}]
}

proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order a strip west, then back east
proc serpentine {insts} {
  set by_y [lsort -command {apply {{a b} {expr {[centre_y $a] - [centre_y $b]}}}} $insts]
  set half [expr {[llength $by_y] / 2}]
  set lower [lrange $by_y 0 [expr {$half - 1}]]
  set upper [lrange $by_y $half end]
  set order [lsort -decreasing -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} $lower]
  return [concat $order [lsort -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} $upper]]
}

# Fill chains south to north, domain by domain
array set segments {}
set chain 0
set room [lindex $lengths 0]
foreach domain $domains {
  set flops [lsort -command {apply {{a b} {expr {[centre_y $a] - [centre_y $b]}}}} \
    $domain_flops($domain)]
  while {[llength $flops] > 0} {
    if {$room == 0} {
      incr chain
      set room [lindex $lengths $chain]
    }
    set take [expr {min($room, [llength $flops])}]
    lappend segments($chain) [list $domain [serpentine [lrange $flops 0 [expr {$take - 1}]]]]
    set flops [lrange $flops $take end]
    set room [expr {$room - $take}]
  }
}

# Keep a synchronizer's first stage off the end of a chain
proc first_stage {inst} {
  return [string match $::env(SYNC_FIRST_STAGE) [$inst getName]]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [lindex $segments($chain) end]
  set flops [lindex $last 1]
  if {![first_stage [lindex $flops end]]} {
    continue
  }
  set swap -1
  for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $flops $index]]} {
      set swap $index
      break
    }
  }
  if {$swap < 0} {
    error "chain $chain can only end on a synchronizer's first stage"
  }
  set end [lindex $flops end]
  lset flops end [lindex $flops $swap]
  lset flops $swap $end
  lset segments($chain) end [list [lindex $last 0] $flops]
}

# Find or make a Q net
proc output_net {inst} {
  global block
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_q"]
    $q connect $net
  }
  return $net
}

proc place_beside {inst anchor} {
  set box [$anchor getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Stitch each chain from scan_in to scan_out
set scandef [open $::env(PLACE_DIR)/$design.scandef w]
puts $scandef "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN $design ;"
puts $scandef "\nSCANCHAINS $chain_count ;"
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan ports of chain $chain not found"
  }
  puts $scandef "  - chain_$chain\n    + START PIN scan_in\[$chain\]\n    + ORDERED"
  set previous [$scan_in getNet]
  set last_flop NULL
  set elements 0
  foreach segment $segments($chain) {
    set flops [lindex $segment 1]

    # Add a lockup latch between domains
    if {$last_flop ne "NULL"} {
      set name "scan_lockup_$chain"
      set latch [odb::dbInst_create $block $lockup_master $name]
      place_beside $latch $last_flop
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$last_flop findITerm CLK] getNet]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      place_beside $tie $last_flop
      set tie_net [odb::dbNet_create $block "${name}_reset_b"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      set previous [output_net $latch]
      puts $scandef "      $name ( IN D ) ( OUT Q )"
      incr lockups
    }

    foreach flop $flops {
      [$flop findITerm SCD] connect $previous
      set previous [output_net $flop]
      puts $scandef "      [$flop getName] ( IN SCD ) ( OUT Q )"
      set last_flop $flop
      incr elements
    }
  }

  # Drive scan_out through a buffer in place of its tie cell
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  place_beside $buffer $last_flop
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  puts $scandef "    + STOP PIN scan_out\[$chain\] ;"
  puts "Scan chain $chain: $elements flops"
}
puts $scandef "END SCANCHAINS\n\nEND DESIGN"
close $scandef
puts "Scan: $flop_count flops in $chain_count chains, $lockups lockup latches"
