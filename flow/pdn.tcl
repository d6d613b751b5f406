# Power grid

# Connect supply pins, VDDARRAY! on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
set tm1_width $::env(PDN_TM1_WIDTH)
set tm1_pitch $::env(PDN_TM1_PITCH)
set tm2_width $::env(PDN_TM2_WIDTH)
set tm2_pitch $::env(PDN_TM2_PITCH)
define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
  -offset [expr {$tm1_pitch / 4.0}]
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch \
  -offset [expr {$tm2_width / 2.0}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Strap the memories' Metal4 bars on Metal5
define_pdn_grid -name sram_grid -macro -cells $::env(MACRO_NAMES) -voltage_domains CORE \
  -halo 1.0
add_pdn_stripe -grid sram_grid -layer Metal5 -width $::env(PDN_M5_WIDTH) \
  -pitch $::env(PDN_M5_PITCH) -offset [expr {$::env(PDN_M5_PITCH) / 4.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Drop the memories' TopMetal1 vias that collide with a rail's via stack
# Where a TopMetal1 strap grazes a memory's edge, the memory's Metal5 strap is carried out to it,
# and its vias overlap the stack of the next rail in the channel. The rail keeps its stack, because
# it has no other way up, and the Metal5 strap has others.
set stripe_height [microns $::env(PDN_M5_WIDTH)]
set reach [microns 1.0]
foreach net_name {VDD VSS} {
  set stripe_vias {}
  set rail_vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getTopLayer] getName] ne "TopMetal1"} {
        continue
      }
      if {[$sbox getDY] == $stripe_height} {
        lappend stripe_vias $sbox
      } else {
        lappend rail_vias $sbox
      }
    }
  }
  set dropped 0
  foreach stripe_via $stripe_vias {
    foreach rail_via $rail_vias {
      if {[$stripe_via xMin] < [$rail_via xMax] + $reach && [$rail_via xMin] < [$stripe_via xMax] + $reach
          && [$stripe_via yMin] < [$rail_via yMax] + $reach
          && [$rail_via yMin] < [$stripe_via yMax] + $reach} {
        odb::dbSBox_destroy $stripe_via
        incr dropped
        break
      }
    }
  }
  puts "$net_name: dropped $dropped memory strap vias beside rail stacks"
}

# Add three feed pins a rail on the northmost and southmost TopMetal2 straps
set pin_length [microns $::env(PDN_PIN_LENGTH)]
set pin_grid [microns 4.0]
set core [$block getCoreArea]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
        lappend boxes $sbox
      }
    }
  }
  if {[llength $boxes] == 0} {
    error "$net_name has no TopMetal2 strap"
  }
  set by_height [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  foreach strap [list [lindex $by_height 0] [lindex $by_height end]] {
    foreach fraction {0.1667 0.5 0.8333} {
      set centre [expr {round(([$core xMin] + $fraction * [$core dx]) / $pin_grid) * $pin_grid}]
      set x1 [expr {max([$strap xMin], $centre - $pin_length / 2)}]
      set x2 [expr {min([$strap xMax], $x1 + $pin_length)}]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$strap getTechLayer] $x1 [$strap yMin] $x2 [$strap yMax]
      $bpin setPlacementStatus FIRM
    }
  }
  puts [format "%s: %d TopMetal2 straps, feed pins at y %.2f and %.2f um" $net_name \
    [llength $boxes] [expr {[[lindex $by_height 0] yMin] / double($dbu)}] \
    [expr {[[lindex $by_height end] yMin] / double($dbu)}]]
}
