# Grid ECO of sse: every supply pin on TopMetal2 at its die edge
#
# The power grid script puts each rail's pins on the north and south TopMetal2 straps, so the
# inner rail's pins at an edge lie behind the outer rail's strap. This stage reads the routed
# database and changes only supply shapes on TopMetal1 and TopMetal2 and the vias between them:
#
#   - Each pin becomes a TopMetal2 stub from its die edge to the far side of its rail's strap.
#   - The inner rail's stub passes the outer strap through a gap cut in it, with the spacing
#     GRID_PIN_CLEARANCE to both cut ends. The gap lies beside one of the outer rail's TopMetal1
#     straps, and a TopMetal1 jumper from that strap under the gap rejoins the far strap end by a
#     TopVia2 array, so that the outer strap still carries current along the edge.
#   - The outer rail's pin lies GRID_PIN_PAIR east or west of the inner one, so that each pair
#     straddles one sixth, one half or five sixths of the core width.
#
# It logs every shape that it adds or removes and checks the result before writing it.

set design $::env(DESIGN_NAME)
set out $::env(GRID_DIR)
file mkdir $out
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}
proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}
proc box_text {box} {
  return [join [lmap value $box { microns $value }] " "]
}

set pin_width [um $::env(GRID_PIN_WIDTH)]
set clearance [um $::env(GRID_PIN_CLEARANCE)]
set pair_step [um $::env(GRID_PIN_PAIR)]
set fractions $::env(GRID_PIN_FRACTIONS)
set via_margin [um 1.0]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set tm1_space [$tm1 getSpacing]
set tm2_space [$tm2 getSpacing]
if {$clearance < $tm2_space} {
  error "GRID_PIN_CLEARANCE is under the TopMetal2 spacing"
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

set log [open $out/changes.txt w]
puts $log "# Grid ECO of $design: shapes removed and added, in um (x1 y1 x2 y2)"

# Boxes of a net's supply shapes
# Shapes on a layer, and vias that have a cut or an enclosure on it, as {x1 y1 x2 y2 sbox}.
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

# Whether two boxes come closer than a distance
proc near {a b distance} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 + $distance && $bx1 < $ax2 + $distance
                && $ay1 < $by2 + $distance && $by1 < $ay2 + $distance}]
}

# The other rail
proc other {net_name} {
  return [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
}

# The TopMetal2 strap of a net nearest an edge
proc edge_strap {net_name edge} {
  set straps [straps_on $net_name TopMetal2]
  if {[llength $straps] == 0} {
    error "$net_name has no TopMetal2 strap"
  }
  set sorted [lsort -integer -index 1 $straps]
  return [expr {$edge eq "south" ? [lindex $sorted 0] : [lindex $sorted end]}]
}

# Find the largest via from TopMetal1 to TopMetal2 that the grid uses and that fits a strap's width
proc strap_via {net_name height} {
  set best ""
  foreach box [shapes_on $net_name TopMetal2] {
    set sbox [lindex $box 4]
    if {![$sbox isVia]} {
      continue
    }
    set layers [via_layers $sbox]
    if {"TopMetal1" ni $layers || "TopVia2" ni $layers} {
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
    error "$net_name has no via from TopMetal1 to TopMetal2 within $height dbu"
  }
  return $best
}

# Remove the pins of both rails
set removed_pins 0
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    error "no supply port $net_name"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $log "remove pin $net_name [[$box getTechLayer] getName] [box_text [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
    }
    odb::dbBPin_destroy $bpin
    incr removed_pins
  }
}

# Plan each edge
# For each fraction of the core width, the inner rail's stub takes the gap beside the outer rail's
# TopMetal1 strap that brings the pair nearest the fraction, among the gaps whose jumper and stub
# keep their spacing to the other rail.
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
  set inner_net [other $outer_net]
  set outer [edge_strap $outer_net $edge]
  set inner [edge_strap $inner_net $edge]
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  set via [strap_via $outer_net [expr {$oy2 - $oy1}]]
  set via_width [lindex $via 2]
  set stub_y1 [expr {$edge eq "south" ? $edge_y : min($iy1, $oy1)}]
  set stub_y2 [expr {$edge eq "south" ? max($iy2, $oy2) : $edge_y}]
  set inner_stub_y [expr {$edge eq "south" ? [list $edge_y $iy2] : [list $iy1 $edge_y]}]
  set outer_stub_y [expr {$edge eq "south" ? [list $edge_y $oy2] : [list $oy1 $edge_y]}]

  # Shapes of the other rail that the jumper and the stubs must clear
  set outer_tm1 [shapes_on $outer_net TopMetal1]
  set inner_tm1 [shapes_on $inner_net TopMetal1]
  set inner_tm2 [shapes_on $inner_net TopMetal2]
  set outer_tm2 [shapes_on $outer_net TopMetal2]

  # Anchors: the outer rail's TopMetal1 straps that cross its edge strap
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
  foreach fraction $fractions {
    set target [expr {[$core xMin] + round($fraction * ([$core xMax] - [$core xMin]))}]
    set best ""
    foreach anchor $anchors {
      lassign $anchor tx1 tx2
      foreach side {east west} {
        # Stub, gap, jumper and the via that rejoins the far end of the strap
        if {$side eq "east"} {
          set gap_x1 $tx2
          set centre [expr {$gap_x1 + $clearance + $pin_width / 2}]
          set gap_x2 [expr {$centre + $pin_width / 2 + $clearance}]
          set via_x1 [expr {$gap_x2 + $via_margin}]
          set via_x2 [expr {$via_x1 + $via_width}]
          set jumper [list $tx1 $oy1 $via_x2 $oy2]
        } else {
          set gap_x2 $tx1
          set centre [expr {$gap_x2 - $clearance - $pin_width / 2}]
          set gap_x1 [expr {$centre - $pin_width / 2 - $clearance}]
          set via_x2 [expr {$gap_x1 - $via_margin}]
          set via_x1 [expr {$via_x2 - $via_width}]
          set jumper [list $via_x1 $oy1 $tx2 $oy2]
        }
        set via_box [list $via_x1 $oy1 $via_x2 $oy2]
        set stub [list [expr {$centre - $pin_width / 2}] [lindex $inner_stub_y 0] \
                       [expr {$centre + $pin_width / 2}] [lindex $inner_stub_y 1]]
        # The pair straddles the fraction
        set direction [expr {$centre < $target ? 1 : -1}]
        set outer_centre [expr {$centre + $direction * $pair_step}]
        set outer_stub [list [expr {$outer_centre - $pin_width / 2}] [lindex $outer_stub_y 0] \
                             [expr {$outer_centre + $pin_width / 2}] [lindex $outer_stub_y 1]]
        set cost [expr {abs(($centre + $outer_centre) / 2.0 - $target)}]
        if {$best ne "" && $cost >= [lindex $best 0]} {
          continue
        }
        # The gap and the via lie on the strap, away from its ends
        if {$via_x1 < $ox1 + $clearance || $via_x2 > $ox2 - $clearance
            || $gap_x1 < $ox1 + $via_width || $gap_x2 > $ox2 - $via_width} {
          continue
        }
        # The outer pin lies on the strap, clear of the gap and its via
        if {[lindex $outer_stub 0] < $ox1 || [lindex $outer_stub 2] > $ox2
            || [near $outer_stub [list $via_x1 $oy1 $via_x2 $oy2] $clearance]
            || [near $outer_stub [list $gap_x1 $oy1 $gap_x2 $oy2] $clearance]} {
          continue
        }
        set clear 1
        # The jumper keeps the TopMetal1 spacing to the inner rail
        foreach box $inner_tm1 {
          if {[near $jumper $box $tm1_space]} {
            set clear 0
            break
          }
        }
        # No shape of the outer rail on TopMetal2 but its edge strap meets the inner stub, and no
        # via of it lies in the gap, where it would be cut off
        foreach box $outer_tm2 {
          set sbox [lindex $box 4]
          if {![$sbox isVia] && $box eq $outer} {
            continue
          }
          if {[$sbox isVia] && [near [list $gap_x1 $oy1 $gap_x2 $oy2] $box 0]} {
            set clear 0
            break
          }
          if {[near $stub $box $clearance]} {
            set clear 0
            break
          }
        }
        # Neither stub meets a shape of the other rail on TopMetal2
        foreach box $inner_tm2 {
          if {[near $outer_stub $box $clearance]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set best [list $cost $centre $outer_centre $stub $outer_stub [list $gap_x1 $gap_x2] \
            $jumper $via_box]
        }
      }
    }
    if {$best eq ""} {
      error "no gap in the $outer_net strap on the $edge edge serves the fraction $fraction"
    }
    lappend edge_plans $best
    puts [format "%s edge, %.4f of the core: %s pin at %s um, %s pin at %s um" $edge $fraction \
      $inner_net [microns [lindex $best 1]] $outer_net [microns [lindex $best 2]]]
  }
  dict set plans $edge [list $outer_net $inner_net $outer $via $edge_plans]
}

# Make the changes
# Each rail gets one new special wire that holds every shape of the change.
set wires [dict create VDD [odb::dbSWire_create [$block findNet VDD] ROUTED] \
                       VSS [odb::dbSWire_create [$block findNet VSS] ROUTED]]
set added_shapes 0
set removed_shapes 0
proc add_shape {net_name layer box what} {
  set wire [dict get $::wires $net_name]
  odb::dbSBox_create $wire $layer {*}$box STRIPE
  puts $::log "add $what $net_name [$layer getName] [box_text $box]"
  incr ::added_shapes
}
proc add_via {net_name via box what} {
  set wire [dict get $::wires $net_name]
  lassign $box x1 y1 x2 y2
  odb::dbSBox_create $wire [lindex $via 1] [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
  puts $::log "add $what $net_name [lindex $via 0] [box_text $box]"
  incr ::added_shapes
}
proc add_pin {net_name box} {
  set bterm [$::block findBTerm $net_name]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $::tm2 {*}$box
  $bpin setPlacementStatus FIRM
  puts $::log "add pin $net_name TopMetal2 [box_text $box]"
}

set pin_table {}
set jumpers [dict create VDD {} VSS {}]
dict for {edge plan} $plans {
  lassign $plan outer_net inner_net outer via edge_plans
  lassign $outer ox1 oy1 ox2 oy2 strap_sbox
  # Cut the outer strap at the gaps
  puts $log "remove strap $outer_net TopMetal2 [box_text [list $ox1 $oy1 $ox2 $oy2]]"
  odb::dbSBox_destroy $strap_sbox
  incr removed_shapes
  set start $ox1
  foreach item [lsort -integer -index 1 $edge_plans] {
    lassign [lindex $item 5] gap_x1 gap_x2
    add_shape $outer_net $tm2 [list $start $oy1 $gap_x1 $oy2] "strap piece"
    set start $gap_x2
  }
  add_shape $outer_net $tm2 [list $start $oy1 $ox2 $oy2] "strap piece"
  foreach item $edge_plans {
    lassign $item cost centre outer_centre stub outer_stub gap jumper via_box
    add_shape $outer_net $tm1 $jumper "jumper"
    dict lappend jumpers $outer_net $jumper
    add_via $outer_net $via $via_box "jumper via"
    add_shape $inner_net $tm2 $stub "stub"
    add_shape $outer_net $tm2 $outer_stub "stub"
    add_pin $inner_net $stub
    add_pin $outer_net $outer_stub
    lappend pin_table [list $inner_net $edge $stub] [list $outer_net $edge $outer_stub]
  }
}

# Check the result
# Every pin touches its die edge, and its stub keeps the TopMetal2 spacing to the other rail; every
# new TopMetal1 shape keeps the TopMetal1 spacing to the other rail.
set faults {}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set count 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[lindex $pin 1] != [$die yMin] && [lindex $pin 3] != [$die yMax]} {
        lappend faults "$net_name pin [box_text $pin] touches no north or south die edge"
      }
      foreach other_box [shapes_on [other $net_name] TopMetal2] {
        if {[near $pin $other_box $tm2_space]} {
          lappend faults "$net_name pin [box_text $pin] comes within the spacing of [other $net_name] at [box_text [lrange $other_box 0 3]]"
        }
      }
      incr count
    }
  }
  if {$count != 6} {
    lappend faults "$net_name has $count pins, not 6"
  }
  foreach jumper [dict get $jumpers $net_name] {
    foreach other_box [shapes_on [other $net_name] TopMetal1] {
      if {[near $jumper $other_box $tm1_space]} {
        lappend faults "$net_name jumper [box_text $jumper] comes within the spacing of [other $net_name] at [box_text [lrange $other_box 0 3]]"
      }
    }
  }
}
close $log
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "grid ECO: $fault"
  }
  error "grid ECO: [llength $faults] faults in the new shapes"
}

# Write the database and the pin table
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
set summary [open $out/summary.txt w]
puts $summary "grid_pins_removed $removed_pins"
puts $summary "grid_shapes_removed $removed_shapes"
puts $summary "grid_shapes_added $added_shapes"
foreach row [lsort -index 0 $pin_table] {
  lassign $row net_name edge box
  puts $summary [format "pin %s %s x %s to %s, y %s to %s" $net_name $edge {*}[lmap value \
    [list [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]] { microns $value }]]
}
close $summary
puts "grid ECO: removed $removed_pins pins and $removed_shapes shapes, added $added_shapes shapes and 12 pins"
