# Supply pins at the die edge

set pin_width [microns $::env(GRID_PIN_WIDTH)]
set pin_clearance [microns $::env(GRID_PIN_CLEARANCE)]
set pin_pair [microns $::env(GRID_PIN_PAIR)]
set via_margin [microns 1.0]
set tech [ord::get_db_tech]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set tm1_space [$tm1 getSpacing]
set tm2_space [$tm2 getSpacing]
if {$pin_clearance < $tm2_space} {
  error "GRID_PIN_CLEARANCE is under the TopMetal2 spacing"
}
set die [$block getDieArea]
set core [$block getCoreArea]

proc um_text {box} {
  return [join [lmap value $box { format %.3f [expr {$value / double($::dbu)}] }] " "]
}

# Boxes of a net's supply shapes
# Shapes on a layer, and vias with a cut or an enclosure on it, as {x1 y1 x2 y2 sbox}.
proc via_layers {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  set layers {}
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL"} {
      lappend layers [$layer getName]
    }
  }
  return [lsort -unique $layers]
}

proc shapes_on {net_name layer_name} {
  set boxes {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        if {$layer_name ni [via_layers $sbox]} {
          continue
        }
      } elseif {[[$sbox getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $sbox]
    }
  }
  return $boxes
}

proc straps_on {net_name layer_name} {
  lmap box [shapes_on $net_name $layer_name] {
    if {[[lindex $box 4] isVia]} continue
    set box
  }
}

proc near {a b distance} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 + $distance && $bx1 < $ax2 + $distance
                && $ay1 < $by2 + $distance && $by1 < $ay2 + $distance}]
}

proc other_rail {net_name} {
  return [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
}

proc edge_strap {net_name edge} {
  set straps [lsort -integer -index 1 [straps_on $net_name TopMetal2]]
  if {[llength $straps] == 0} {
    error "$net_name has no TopMetal2 strap"
  }
  return [expr {$edge eq "south" ? [lindex $straps 0] : [lindex $straps end]}]
}

# Find the largest TopVia2 array of the grid that fits a strap's height
proc strap_via {net_name height} {
  set best ""
  foreach box [shapes_on $net_name TopMetal2] {
    set sbox [lindex $box 4]
    if {![$sbox isVia] || "TopVia2" ni [via_layers $sbox]} {
      continue
    }
    set width [expr {[$sbox xMax] - [$sbox xMin]}]
    set via_height [expr {[$sbox yMax] - [$sbox yMin]}]
    if {$via_height > $height} {
      continue
    }
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} {
      set via [$sbox getTechVia]
    }
    set name [$via getName]
    set area [expr {$width * $via_height}]
    if {$best eq "" || $area > [lindex $best 4]
        || ($area == [lindex $best 4] && [string compare $name [lindex $best 0]] < 0)} {
      set best [list $name $via $width $via_height $area]
    }
  }
  if {$best eq ""} {
    error "$net_name has no TopVia2 array within $height dbu"
  }
  return $best
}

# Plan each edge
# The outer rail's strap is the one nearer the edge. For each fraction of the core width, the inner
# rail's stub takes the gap beside one of the outer rail's TopMetal1 straps that brings the pair
# nearest the fraction, among the gaps whose jumper and stubs keep their spacing to the other rail.
set plans {}
foreach edge {south north} {
  set vdd_strap [edge_strap VDD $edge]
  set vss_strap [edge_strap VSS $edge]
  if {$edge eq "south"} {
    set outer_net [expr {[lindex $vdd_strap 1] < [lindex $vss_strap 1] ? "VDD" : "VSS"}]
    set edge_y [$die yMin]
  } else {
    set outer_net [expr {[lindex $vdd_strap 3] > [lindex $vss_strap 3] ? "VDD" : "VSS"}]
    set edge_y [$die yMax]
  }
  set inner_net [other_rail $outer_net]
  set outer [edge_strap $outer_net $edge]
  set inner [edge_strap $inner_net $edge]
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  set via [strap_via $outer_net [expr {$oy2 - $oy1}]]
  set via_width [lindex $via 2]
  set inner_stub_y [expr {$edge eq "south" ? [list $edge_y $iy2] : [list $iy1 $edge_y]}]
  set outer_stub_y [expr {$edge eq "south" ? [list $edge_y $oy2] : [list $oy1 $edge_y]}]

  set outer_tm1 [shapes_on $outer_net TopMetal1]
  set inner_tm1 [shapes_on $inner_net TopMetal1]
  set inner_tm2 [shapes_on $inner_net TopMetal2]
  set outer_tm2 [shapes_on $outer_net TopMetal2]

  # Take as anchors the outer rail's TopMetal1 straps that cross its edge strap
  set anchors {}
  foreach box $outer_tm1 {
    lassign $box tx1 ty1 tx2 ty2 sbox
    if {[$sbox isVia] || $ty1 > $oy1 || $ty2 < $oy2} {
      continue
    }
    lappend anchors [list $tx1 $tx2]
  }
  set anchors [lsort -unique -integer -index 0 $anchors]

  set edge_plans {}
  foreach fraction $::env(GRID_PIN_FRACTIONS) {
    set target [expr {[$core xMin] + round($fraction * ([$core xMax] - [$core xMin]))}]
    set best ""
    foreach anchor $anchors {
      lassign $anchor tx1 tx2
      foreach side {east west} {
        # Lay out the stub, the gap, the jumper and the via that rejoins the far end of the strap
        if {$side eq "east"} {
          set gap_x1 $tx2
          set centre [expr {$gap_x1 + $pin_clearance + $pin_width / 2}]
          set gap_x2 [expr {$centre + $pin_width / 2 + $pin_clearance}]
          set via_x1 [expr {$gap_x2 + $via_margin}]
          set via_x2 [expr {$via_x1 + $via_width}]
          set jumper [list $tx1 $oy1 $via_x2 $oy2]
        } else {
          set gap_x2 $tx1
          set centre [expr {$gap_x2 - $pin_clearance - $pin_width / 2}]
          set gap_x1 [expr {$centre - $pin_width / 2 - $pin_clearance}]
          set via_x2 [expr {$gap_x1 - $via_margin}]
          set via_x1 [expr {$via_x2 - $via_width}]
          set jumper [list $via_x1 $oy1 $tx2 $oy2]
        }
        set via_box [list $via_x1 $oy1 $via_x2 $oy2]
        set gap_box [list $gap_x1 $oy1 $gap_x2 $oy2]
        set stub [list [expr {$centre - $pin_width / 2}] [lindex $inner_stub_y 0] \
                       [expr {$centre + $pin_width / 2}] [lindex $inner_stub_y 1]]
        set direction [expr {$centre < $target ? 1 : -1}]
        set outer_centre [expr {$centre + $direction * $pin_pair}]
        set outer_stub [list [expr {$outer_centre - $pin_width / 2}] [lindex $outer_stub_y 0] \
                             [expr {$outer_centre + $pin_width / 2}] [lindex $outer_stub_y 1]]
        set cost [expr {abs(($centre + $outer_centre) / 2.0 - $target)}]
        if {$best ne "" && $cost >= [lindex $best 0]} {
          continue
        }

        # Keep the gap and the via on the strap, away from its ends
        if {$via_x1 < $ox1 + $pin_clearance || $via_x2 > $ox2 - $pin_clearance
            || $gap_x1 < $ox1 + $via_width || $gap_x2 > $ox2 - $via_width} {
          continue
        }

        # Keep the outer pin on the strap, clear of the gap and its via
        if {[lindex $outer_stub 0] < $ox1 || [lindex $outer_stub 2] > $ox2
            || [near $outer_stub $via_box $pin_clearance]
            || [near $outer_stub $gap_box $pin_clearance]} {
          continue
        }

        # Keep the jumper to the TopMetal1 spacing from the inner rail
        set clear 1
        foreach box $inner_tm1 {
          if {[near $jumper $box $tm1_space]} {
            set clear 0
            break
          }
        }

        # Keep the inner stub off the outer rail's TopMetal2, and the gap free of its vias
        foreach box $outer_tm2 {
          set sbox [lindex $box 4]
          if {![$sbox isVia] && $box eq $outer} {
            continue
          }
          if {([$sbox isVia] && [near $gap_box $box 0]) || [near $stub $box $pin_clearance]} {
            set clear 0
            break
          }
        }

        # Keep the outer stub off the inner rail's TopMetal2
        foreach box $inner_tm2 {
          if {[near $outer_stub $box $pin_clearance]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set best [list $cost $centre $outer_centre $stub $outer_stub $gap_box $jumper $via_box]
        }
      }
    }
    if {$best eq ""} {
      error "no gap in the $outer_net strap on the $edge edge serves the fraction $fraction"
    }
    lappend edge_plans $best
  }
  dict set plans $edge [list $outer_net $inner_net $outer $via $edge_plans]
}

# Make one special wire a rail for the pins' shapes
set pin_wires [dict create VDD [odb::dbSWire_create [$block findNet VDD] ROUTED] \
                           VSS [odb::dbSWire_create [$block findNet VSS] ROUTED]]
set pin_log [open $out/supply_pins.txt w]
puts $pin_log "# Supply pins of $design: shapes removed and added, in um (x1 y1 x2 y2)"

proc add_pin_shape {net_name layer box what} {
  odb::dbSBox_create [dict get $::pin_wires $net_name] $layer {*}$box STRIPE
  puts $::pin_log "add $what $net_name [$layer getName] [um_text $box]"
}

proc add_pin {net_name box} {
  set net [$::block findNet $net_name]
  set bterm [$::block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $::tm2 {*}$box
  $bpin setPlacementStatus FIRM
  puts $::pin_log "add pin $net_name TopMetal2 [um_text $box]"
}

# Cut the outer strap at the gaps, and draw jumpers, stubs and pins
set pin_table {}
set jumpers [dict create VDD {} VSS {}]
dict for {edge plan} $plans {
  lassign $plan outer_net inner_net outer via edge_plans
  lassign $outer ox1 oy1 ox2 oy2 strap_sbox
  puts $pin_log "remove strap $outer_net TopMetal2 [um_text [list $ox1 $oy1 $ox2 $oy2]]"
  odb::dbSBox_destroy $strap_sbox
  set start $ox1
  foreach item [lsort -integer -index 1 $edge_plans] {
    lassign [lindex $item 5] gap_x1 gap_y1 gap_x2
    add_pin_shape $outer_net $tm2 [list $start $oy1 $gap_x1 $oy2] "strap piece"
    set start $gap_x2
  }
  add_pin_shape $outer_net $tm2 [list $start $oy1 $ox2 $oy2] "strap piece"
  foreach item $edge_plans {
    lassign $item cost centre outer_centre stub outer_stub gap jumper via_box
    add_pin_shape $outer_net $tm1 $jumper "jumper"
    dict lappend jumpers $outer_net $jumper
    lassign $via_box x1 y1 x2 y2
    odb::dbSBox_create [dict get $pin_wires $outer_net] [lindex $via 1] [expr {($x1 + $x2) / 2}] \
      [expr {($y1 + $y2) / 2}] STRIPE
    puts $pin_log "add jumper via $outer_net [lindex $via 0] [um_text $via_box]"
    add_pin_shape $inner_net $tm2 $stub "stub"
    add_pin_shape $outer_net $tm2 $outer_stub "stub"
    add_pin $inner_net $stub
    add_pin $outer_net $outer_stub
    lappend pin_table [list $inner_net $edge $stub] [list $outer_net $edge $outer_stub]
  }
}

# Check the pins
# Every pin touches its die edge and keeps the TopMetal2 spacing to the other rail, and every jumper
# the TopMetal1 spacing.
set faults {}
foreach net_name {VDD VSS} {
  set other [other_rail $net_name]
  set count 0
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[lindex $pin 1] != [$die yMin] && [lindex $pin 3] != [$die yMax]} {
        lappend faults "$net_name pin [um_text $pin] touches no north or south die edge"
      }
      foreach other_box [shapes_on $other TopMetal2] {
        if {[near $pin $other_box $tm2_space]} {
          set at [um_text [lrange $other_box 0 3]]
          lappend faults "$net_name pin [um_text $pin] within the spacing of $other at $at"
        }
      }
      incr count
    }
  }
  if {$count != 6} {
    lappend faults "$net_name has $count pins, not 6"
  }
  foreach jumper [dict get $jumpers $net_name] {
    foreach other_box [shapes_on $other TopMetal1] {
      if {[near $jumper $other_box $tm1_space]} {
        set at [um_text [lrange $other_box 0 3]]
        lappend faults "$net_name jumper [um_text $jumper] within the spacing of $other at $at"
      }
    }
  }
}
close $pin_log
foreach fault $faults {
  puts "supply pins: $fault"
}
if {[llength $faults] > 0} {
  error "supply pins: [llength $faults] faults"
}

foreach row [lsort -index 0 $pin_table] {
  lassign $row net_name edge box
  lassign [split [um_text $box]] x1 y1 x2 y2
  puts "Supply pin $net_name $edge: x $x1 to $x2, y $y1 to $y2 um"
}
