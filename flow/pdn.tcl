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

# Draw the supply pins at the die edge
source flow/supply_pins.tcl

# Add via stacks where a rail runs far from the grid
# A TopMetal1 strap over a macro drops no stack to the rows beside it, and the first strap of a rail
# lies up to 75 um inside the core edge, so some rails meet the grid only far from their end. Each
# such column of rails gets a TopMetal1 piece with a stack on every rail that needs one, and a
# TopVia2 array on each TopMetal2 strap of its rail that it crosses. A strap that ends short of the
# piece is drawn on to it.
set rail_reach [microns $::env(PDN_RAIL_REACH)]
set piece_half [microns [expr {$::env(PDN_TM1_WIDTH) / 2.0}]]
set strap_half [microns [expr {$::env(PDN_TM2_WIDTH) / 2.0}]]
set rail_pitch [microns [expr {2 * 3.78}]]
set site [microns 0.48]
set core_x [[$block getCoreArea] xMin]

proc via_of {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  return $via
}

proc sbox_centre {sbox} {
  return [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
}

# Parts of a rail farther than the reach from every stack, as {x1 x2} pairs
proc far_parts {x1 x2 stacks reach} {
  set parts {}
  set from $x1
  foreach x [lsort -integer $stacks] {
    if {$x - $reach > $from} {
      lappend parts [list $from [expr {$x - $reach}]]
    }
    set from [expr {max($from, $x + $reach)}]
  }
  if {$from < $x2} {
    lappend parts [list $from $x2]
  }
  return $parts
}

# Lay out a piece at x over rails from y1 to y2: the piece, its TopVia2 boxes and strap extensions
# The piece takes every strap that lies within its rails, or else runs on to the nearest strap.
proc piece_at {x y1 y2 straps} {
  global piece_half
  set x1 [expr {$x - $piece_half}]
  set x2 [expr {$x + $piece_half}]
  set rows [dict create]
  foreach strap $straps {
    dict lappend rows [list [lindex $strap 1] [lindex $strap 3]] $strap
  }
  set taken [lmap row [dict keys $rows] {
    lassign $row sy1 sy2
    if {$sy1 < $y1 || $sy2 > $y2} {
      continue
    }
    set row
  }]
  if {[llength $taken] == 0} {
    set nearest ""
    foreach row [dict keys $rows] {
      lassign $row sy1 sy2
      set distance [expr {max($sy1 - $y2, $y1 - $sy2)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $row]
      }
    }
    set taken [list [lindex $nearest 1]]
    set y1 [expr {min($y1, [lindex $taken 0 0])}]
    set y2 [expr {max($y2, [lindex $taken 0 1])}]
  }
  set via_boxes {}
  set extensions {}
  foreach row $taken {
    lassign $row sy1 sy2
    set via_box [list $x1 $sy1 $x2 $sy2]
    lappend via_boxes $via_box
    set nearest ""
    foreach strap [dict get $rows $row] {
      lassign $strap sx1 _ sx2
      set distance [expr {max(0, $sx1 - $x2, $x1 - $sx2)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $sx1 $sx2]
      }
    }
    lassign $nearest distance sx1 sx2
    if {$sx1 > $x1 || $sx2 < $x2} {
      lappend extensions [list [expr {min($x1, $sx2)}] $sy1 [expr {max($x2, $sx1)}] $sy2]
    }
  }
  return [list [list $x1 $y1 $x2 $y2] $via_boxes $extensions]
}

# Whether a piece keeps the spacing to the other rail's shapes on its layers, and its TopMetal2
# boxes on TopMetal2
# The top metals keep the pins' clearance, the spacing recommended for wide lines.
proc piece_clear {piece top_boxes others} {
  foreach item $others {
    lassign $item layer box
    set space [$layer getSpacing]
    if {[string match TopMetal* [$layer getName]]} {
      set space [expr {max($space, $::pin_clearance)}]
    }
    if {[$layer getName] eq "TopMetal2"} {
      foreach top_box $top_boxes {
        if {[near $top_box $box $space]} {
          return 0
        }
      }
    } elseif {[near $piece $box $space]} {
      return 0
    }
  }
  return 1
}

set piece_count 0
set stack_count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # Find the rails, the stacks on them, the TopMetal2 straps (not the pins' stubs) and the widest
  # stack, which lies under a whole strap
  set rails {}
  set stacks [dict create]
  set straps {}
  set template ""
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer_name [[$sbox getTechLayer] getName]
        if {$layer_name eq "Metal1"} {
          lappend rails [list [lindex [sbox_centre $sbox] 1] [$sbox xMin] [$sbox xMax]]
        } elseif {$layer_name eq "TopMetal2" && [$sbox getDY] == 2 * $strap_half} {
          lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        continue
      }
      if {[[[via_of $sbox] getBottomLayer] getName] ne "Metal1"} {
        continue
      }
      lassign [sbox_centre $sbox] x y
      dict lappend stacks $y $x
      set width [expr {[$sbox xMax] - [$sbox xMin]}]
      if {$template eq "" || $width > $template_width} {
        set template [list $x $y]
        set template_width $width
      }
    }
  }
  if {$template eq ""} {
    error "$net_name has no stack on a rail"
  }
  set stack_vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [sbox_centre $sbox] eq $template} {
        set via [via_of $sbox]
        lappend stack_vias [list [[$via getBottomLayer] getRoutingLevel] $via]
      }
    }
  }
  set stack_vias [lmap item [lsort -integer -index 0 $stack_vias] { lindex $item 1 }]
  set stack_layers [lmap via $stack_vias { [$via getBottomLayer] getName }]
  if {$stack_layers ne {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    error "$net_name stack at $template runs through $stack_layers, not Metal1 to TopMetal1"
  }
  set top_via [lindex [strap_via $net_name [expr {2 * $piece_half}]] 1]

  # Gather the far parts into columns of neighbouring rails with the same part
  set parts {}
  foreach rail $rails {
    lassign $rail y x1 x2
    set rail_stacks {}
    if {[dict exists $stacks $y]} {
      foreach x [dict get $stacks $y] {
        if {$x >= $x1 && $x <= $x2} {
          lappend rail_stacks $x
        }
      }
    }
    foreach part [far_parts $x1 $x2 $rail_stacks $rail_reach] {
      lappend parts [list {*}$part $y $x1 $x2]
    }
  }
  set columns {}
  set column {}
  foreach part [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $parts]]] {
    set last [lindex $column end]
    if {$last ne "" && ([lrange $part 0 1] ne [lrange $last 0 1]
                        || [lindex $part 2] - [lindex $last 2] > $rail_pitch)} {
      lappend columns $column
      set column {}
    }
    lappend column $part
  }
  if {$column ne ""} {
    lappend columns $column
  }

  # Find the other rail's shapes that a piece must clear
  set others {}
  foreach swire [[$block findNet [other_rail $net_name]] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [via_of $sbox]
        set layers [lsort -unique [list [$via getBottomLayer] [$via getTopLayer]]]
      } else {
        set layers [list [$sbox getTechLayer]]
      }
      foreach layer $layers {
        if {[$layer getName] ne "Metal1"} {
          lappend others [list $layer [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
        }
      }
    }
  }

  # Cover each column with pieces at most twice the reach apart, each on the site nearest the middle
  # of its part that keeps clear of the other rail
  foreach column $columns {
    lassign [lindex $column 0] from to
    set low_x [tcl::mathfunc::max {*}[lmap part $column { lindex $part 3 }]]
    set high_x [tcl::mathfunc::min {*}[lmap part $column { lindex $part 4 }]]
    set ys [lmap part $column { lindex $part 2 }]
    set y1 [expr {[lindex $ys 0] - $rail_pitch / 4}]
    set y2 [expr {[lindex $ys end] + $rail_pitch / 4}]
    set count [expr {max(1, int(ceil(($to - $from) / (2.0 * $rail_reach))))}]
    set step [expr {($to - $from) / double($count)}]
    for {set index 0} {$index < $count} {incr index} {
      set part_from [expr {$from + $index * $step}]
      set part_to [expr {$part_from + $step}]
      set lowest [expr {max($part_to - $rail_reach, $low_x + $piece_half)}]
      set highest [expr {min($part_from + $rail_reach, $high_x - $piece_half)}]
      set middle [expr {$core_x + round((($part_from + $part_to) / 2.0 - $core_x) / $site) * $site}]
      set placed ""
      for {set offset 0} {$placed eq "" && ($middle - $offset * $site >= $lowest
                                             || $middle + $offset * $site <= $highest)} {incr offset} {
        set candidates [list [expr {$middle - $offset * $site}] [expr {$middle + $offset * $site}]]
        foreach x [lsort -unique $candidates] {
          if {$x < $lowest || $x > $highest || $placed ne ""} {
            continue
          }
          lassign [piece_at $x $y1 $y2 $straps] piece via_boxes extensions
          if {[piece_clear $piece [concat $via_boxes $extensions] $others]} {
            set placed [list $x $piece $via_boxes $extensions]
          }
        }
      }
      if {$placed eq ""} {
        error [format "%s: no clear place for a TopMetal1 piece over the rails at y %.2f to %.2f um" \
          $net_name [expr {[lindex $ys 0] / double($dbu)}] [expr {[lindex $ys end] / double($dbu)}]]
      }

      # Draw the piece, its stacks, its TopVia2 arrays and the strap extensions
      lassign $placed x piece via_boxes extensions
      set wire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $wire [$tech findLayer TopMetal1] {*}$piece STRIPE
      foreach y $ys {
        foreach via $stack_vias {
          odb::dbSBox_create $wire $via $x $y STRIPE
        }
      }
      foreach via_box $via_boxes {
        set via_y [expr {([lindex $via_box 1] + [lindex $via_box 3]) / 2}]
        odb::dbSBox_create $wire $top_via $x $via_y STRIPE
      }
      foreach extension $extensions {
        odb::dbSBox_create $wire $tm2 {*}$extension STRIPE
        lappend straps $extension
      }
      incr piece_count
      incr stack_count [llength $ys]
      lassign [lmap value $piece { expr {$value / double($dbu)} }] piece_x1 piece_y1 piece_x2 piece_y2
      set counts [format "%d stacks, %d TopVia2 arrays, %d strap extensions" [llength $ys] \
        [llength $via_boxes] [llength $extensions]]
      puts [format "%s: TopMetal1 piece at x %.2f to %.2f um, y %.2f to %.2f um, %s" $net_name \
        $piece_x1 $piece_x2 $piece_y1 $piece_y2 $counts]
    }
  }
}
puts "Rail stacks: $piece_count TopMetal1 pieces, $stack_count stacks"
