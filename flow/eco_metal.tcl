# Metal-only change of sse

set start_time [clock seconds]
set design_input $::env(ECO_START_DB)
set timing_modes $::env(TIMING_MODES)
set timing_corners {slow fast}
set clock_tree_built 1
set parasitics global_routing
source flow/setup.tcl
source flow/report.tcl
set out $::env(ECO_METAL_DIR)
set change_file $::env(ECO_CHANGE)

# Read the spare masters by function
set spare_masters {}
foreach item $::env(SPARE_CELLS) {
  lassign [split $item :] function master_name
  dict set spare_masters $function $master_name
}
if {[dict size $spare_masters] == 0} {
  error "SPARE_CELLS names no spare cell"
}
set tie_masters [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]

# Read the change list
set new_nets {}
set gates {}
set cuts {}
set handle [open $change_file]
set number 0
foreach line [split [read $handle] "\n"] {
  incr number
  set where "$change_file:$number"
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {[llength $words] == 0} {
    continue
  }
  switch -- [lindex $words 0] {
    net {
      if {[llength $words] < 2} {
        error "$where: net needs at least one name"
      }
      foreach name [lrange $words 1 end] {
        if {[$block findNet $name] ne "NULL" || $name in $new_nets} {
          error "$where: net $name exists already"
        }
        lappend new_nets $name
      }
    }
    gate {
      lassign $words - label function
      if {[llength $words] < 4} {
        error "$where: gate needs a label, a function and PIN=NET pairs"
      }
      if {![dict exists $spare_masters $function]} {
        error "$where: unknown function $function, SPARE_CELLS has [dict keys $spare_masters]"
      }
      if {[lsearch -exact -index 0 $gates $label] >= 0} {
        error "$where: gate $label is named twice"
      }
      set pins {}
      set chosen ""
      foreach pair [lrange $words 3 end] {
        if {![regexp {^([^=]+)=(.+)$} $pair -> pin net]} {
          error "$where: $pair is not PIN=NET or at=SPARE"
        }
        if {$pin eq "at"} {
          set chosen $net
          continue
        }
        if {[dict exists $pins $pin]} {
          error "$where: pin $pin of $label is named twice"
        }
        dict set pins $pin $net
      }
      if {[dict size $pins] == 0} {
        error "$where: gate $label joins no net"
      }
      lappend gates [list $label $function $pins $where $chosen]
    }
    cut {
      if {[llength $words] != 4} {
        error "$where: cut needs NET INSTANCE/PIN NEW_NET"
      }
      lappend cuts [list {*}[lrange $words 1 3] $where]
    }
    default {
      error "$where: unknown item [lindex $words 0], expected net, gate or cut"
    }
  }
}
close $handle
if {[llength $gates] + [llength $cuts] == 0} {
  error "$change_file changes nothing"
}

# Check that every net the change names exists or is new
proc check_net {name where} {
  if {$name in $::new_nets} {
    return
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "$where: no net $name, and the change does not name it new"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    error "$where: $name is a supply net"
  }
}

# Check the cuts
set cut_pins {}
foreach cut $cuts {
  lassign $cut old_name pin_name new_name where
  check_net $old_name $where
  check_net $new_name $where
  if {$old_name in $new_nets} {
    error "$where: $old_name is new, so no pin can be cut from it"
  }
  if {$old_name eq $new_name} {
    error "$where: $pin_name would stay on $old_name"
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 $slash-1]]
  if {$slash < 1 || $inst eq "NULL"} {
    error "$where: no instance for $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name $slash+1 end]]
  if {$iterm eq "NULL"} {
    error "$where: no pin $pin_name"
  }
  if {![$iterm isInputSignal]} {
    error "$where: $pin_name is not a load pin"
  }
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old_name} {
    error "$where: $pin_name is not on $old_name"
  }
  if {[dict exists $cut_pins $pin_name]} {
    error "$where: $pin_name is cut twice"
  }
  dict set cut_pins $pin_name [list $iterm $new_name]
}

# Tie nets: driven by tie cells alone
proc is_tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      return 0
    }
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[[[$iterm getInst] getMaster] getName] ni $::tie_masters} {
        return 0
      }
      incr drivers
    }
  }
  return [expr {$drivers > 0}]
}

# Pins of a spare that hold no signal: inputs on tie nets, outputs on no net or alone on theirs
proc open_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set open [expr {$net eq "NULL" || [is_tie_net $net]}]
    } else {
      set open [expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}]
    }
    if {$open} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# Find the spares of each function
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_(.+)_[0-9]+$} [$inst getName] -> function]} {
    continue
  }
  if {![dict exists $spare_masters $function]} {
    error "spare [$inst getName] has function $function, which SPARE_CELLS lacks"
  }
  if {[[$inst getMaster] getName] ne [dict get $spare_masters $function]} {
    error "spare [$inst getName] is a [[$inst getMaster] getName], not a [dict get $spare_masters $function]"
  }
  dict lappend spares $function $inst
}

# Find the pins a spare of each function holds open
# Flop spares keep their clock, reset and scan pins wired, so the pins that the change may take are
# those that some spare of the function holds open, and a spare is free when it holds all of them.
set spare_pins {}
dict for {function insts} $spares {
  set pins {}
  foreach inst $insts {
    set pins [lsort -unique [concat $pins [open_pins $inst]]]
  }
  dict set spare_pins $function $pins
}
proc is_free {inst function} {
  set open [open_pins $inst]
  foreach pin [dict get $::spare_pins $function] {
    if {$pin ni $open} {
      return 0
    }
  }
  return 1
}
set free_count {}
dict for {function insts} $spares {
  set free 0
  foreach inst $insts {
    incr free [is_free $inst $function]
  }
  dict set free_count $function $free
  puts "Spares: $free of [llength $insts] $function free, pins [dict get $spare_pins $function]"
}

# Check the gates' pins, nets and chosen spares
foreach gate $gates {
  lassign $gate label function pins where chosen
  if {![dict exists $spares $function]} {
    error "$where: the layout has no $function spare"
  }
  if {$chosen ne ""} {
    set inst [$block findInst $chosen]
    if {$inst eq "NULL" || $inst ni [dict get $spares $function]} {
      error "$where: $chosen is not a $function spare"
    }
    if {![is_free $inst $function]} {
      error "$where: spare $chosen is in use"
    }
  }
  set master [[ord::get_db] findMaster [dict get $spare_masters $function]]
  dict for {pin name} $pins {
    if {[$master findMTerm $pin] eq "NULL"} {
      error "$where: [$master getName] has no pin $pin"
    }
    if {$pin ni [dict get $spare_pins $function]} {
      error "$where: pin $pin of a $function spare stays as it is wired, the change may use\
        [dict get $spare_pins $function]"
    }
    check_net $name $where
  }
}

# Centre of a pin, or of its cell if it has no shape
proc pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# Pick the nearest free spare for each gate, or the one that the change names
# A gate's place is the mean of the pins it joins: those on its nets now, the pins cut onto them
# and the spares picked for earlier gates. Tie nets are left out of the mean.
set used {}
set picks {}
foreach gate $gates {
  lassign $gate label function pins where chosen
  set points {}
  foreach name [lsort -unique [dict values $pins]] {
    set net [$block findNet $name]
    if {[is_tie_net $net]} {
      continue
    }
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        lappend points [pin_centre $iterm]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    dict for {pin_name cut} $cut_pins {
      if {[lindex $cut 1] eq $name} {
        lappend points [pin_centre [lindex $cut 0]]
      }
    }
    dict for {other pick} $picks {
      if {$name in [dict values [dict get $pick pins]]} {
        lappend points [cell_centre [dict get $pick inst]]
      }
    }
  }
  if {[llength $points] == 0 && $chosen ne ""} {
    lappend points [cell_centre [$block findInst $chosen]]
  }
  if {[llength $points] == 0} {
    error "$where: gate $label joins no placed pin, so it has no place"
  }
  set mean_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]

  set best ""
  foreach inst [dict get $spares $function] {
    if {$inst in $used || ![is_free $inst $function]} {
      continue
    }
    if {$chosen ne "" && [$inst getName] ne $chosen} {
      continue
    }
    lassign [cell_centre $inst] x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  if {$best eq ""} {
    error "$where: no free $function spare is left for gate $label"
  }
  lassign $best inst distance
  lappend used $inst
  dict set picks $label [dict create inst $inst function $function pins $pins \
    distance $distance mean [list $mean_x $mean_y]]
  puts "Gate $label: [$inst getName], [microns $distance] um from the mean of [llength $points] pins"
}

# Master, place, orientation and status of every instance, fill too
proc cell_state {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

# Length, shape count and box of every signal net's wire
proc wire_state {} {
  set wires {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      set box [$wire getBBox]
      dict set wires [$net getName] [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax]]
    }
  }
  return $wires
}

# Worst setup and hold slack of each corner, over the modes
proc corner_slacks {} {
  set slacks {}
  foreach corner $::timing_corners {
    set setup {}
    set hold {}
    foreach mode $::timing_modes {
      lappend setup [sta::worst_slack -max -scene ${mode}_$corner]
      lappend hold [sta::worst_slack -min -scene ${mode}_$corner]
    }
    dict set slacks $corner [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
  }
  return $slacks
}

# Worst slack of the paths through a net in the main mode, setup and hold at each corner
proc net_slacks {name} {
  set slacks {}
  foreach corner $::timing_corners {
    foreach path {max min} {
      with_output_to_variable text [list report_checks -through [get_nets $name] -path_delay $path \
        -scenes ${::main_mode}_$corner -format end]
      set slack none
      regexp {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text -> slack
      lappend slacks $slack
    }
  }
  return $slacks
}

proc print_net_slacks {label names} {
  foreach name $names {
    puts [format "Slack %s %s: slow setup %s hold %s, fast setup %s hold %s ns" $label $name \
      {*}[net_slacks $name]]
  }
}

# Note the layout
set cells_before [cell_state]
set wires_before [wire_state]
set fanout_before [sta::max_fanout_violation_count]

# Time the start on extracted wires
set named_nets {}
foreach gate $gates {
  lappend named_nets {*}[dict values [lindex $gate 2]]
}
foreach cut $cuts {
  lappend named_nets [lindex $cut 0] [lindex $cut 2]
}
set named_nets [lsort -unique [lmap name $named_nets {
  if {[is_tie_net [$block findNet $name]]} continue
  set name
}]]
read_extraction $out
set slacks_before [corner_slacks]
set net_slacks_before {}
foreach name $named_nets {
  if {$name ni $new_nets} {
    dict set net_slacks_before $name [net_slacks $name]
  }
}
print_net_slacks before [dict keys $net_slacks_before]

# Move a pin onto a net, noting both nets
set changed_nets {}
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    dict set ::changed_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed_nets [$net getName] 1
}

# Release the cells and nets that the change rewires
# The database refuses to rewire a dont_touch cell, and spares carry it, so the flag comes off
# here and goes back once the change stands.
set touched {}
dict for {label pick} $picks {
  set inst [dict get $pick inst]
  lappend touched $inst
  dict for {pin name} [dict get $pick pins] {
    lappend touched [[$inst findITerm $pin] getNet] [$block findNet $name]
  }
}
dict for {pin_name cut} $cut_pins {
  set iterm [lindex $cut 0]
  lappend touched [$iterm getInst] [$iterm getNet] [$block findNet [lindex $cut 1]]
}
set released {}
foreach object [lsort -unique $touched] {
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend released $object
  }
}

# Make the change
tool_hook eco_metal
global_route -start_incremental
foreach name $new_nets {
  odb::dbNet_create $block $name
}
set emptied {}
dict for {label pick} $picks {
  set inst [dict get $pick inst]
  dict for {pin name} [dict get $pick pins] {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    dict set picks $label was $pin [expr {$old eq "NULL" ? "open" : [$old getName]}]
    move_pin $iterm [$block findNet $name]
    if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] == 0} {
      lappend emptied [$old getName]
      dict unset changed_nets [$old getName]
      odb::dbNet_destroy $old
    }
  }
}
dict for {pin_name cut} $cut_pins {
  move_pin [lindex $cut 0] [$block findNet [lindex $cut 1]]
}
foreach object $released {
  $object setDoNotTouch 1
}

# Check that each changed net has one driver, and each new net a load too
foreach name [lsort -unique [concat [dict keys $changed_nets] $new_nets]] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    incr drivers [$iterm isOutputSignal]
    incr loads [$iterm isInputSignal]
  }
  foreach bterm [$net getBTerms] {
    incr drivers [expr {[$bterm getIoType] eq "INPUT"}]
    incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
  }
  if {$drivers > 1} {
    error "net $name has $drivers drivers after the change"
  }
  if {$loads > 0 && $drivers == 0} {
    error "net $name has loads but no driver after the change"
  }
  if {$name in $new_nets && $loads == 0} {
    error "new net $name has no load"
  }
  if {$loads == 0} {
    puts "Net $name drives nothing after the change"
  }
}

# Route the changed nets again
foreach name [dict keys $changed_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1 {*}[tool_options detailed_route]
global_connect

# Root of a shape's group, in the caller's array parent
proc root {name} {
  upvar parent parent
  while {$parent($name) ne $name} {
    set name $parent($name)
  }
  return $name
}

# Pins of a net that its wire leaves apart from the first
# The router counts rule violations but not opens, so each rerouted net's pins are joined here
# through the shapes of its wire. A via stands for its box on both of its metal layers, and the
# shapes are sorted into 5 um buckets so that only neighbours are compared.
proc unjoined_pins {net} {
  set shapes {}
  set pins {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    set node 0
    while {[$iterator next $shape]} {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list "wire $node" [[$via getBottomLayer] getNumber] {*}$box]
        lappend shapes [list "wire $node" [[$via getTopLayer] getNumber] {*}$box]
      } else {
        lappend shapes [list "wire $node" [[$shape getTechLayer] getNumber] {*}$box]
      }
      incr node
    }
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lappend pins $name
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list $name [$layer getNumber] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [$bterm getName] [[$box getTechLayer] getNumber] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax]]
      }
    }
  }

  # Join touching shapes of one layer
  set step [expr {5 * $::dbu}]
  array set parent {}
  foreach shape $shapes {
    set parent([lindex $shape 0]) [lindex $shape 0]
  }
  array set buckets {}
  foreach shape $shapes {
    lassign $shape name layer x1 y1 x2 y2
    for {set i [expr {$x1 / $step}]} {$i <= $x2 / $step} {incr i} {
      for {set j [expr {$y1 / $step}]} {$j <= $y2 / $step} {incr j} {
        lappend buckets($layer,$i,$j) $shape
      }
    }
  }
  foreach key [array names buckets] {
    set members $buckets($key)
    set count [llength $members]
    for {set a 0} {$a < $count} {incr a} {
      lassign [lindex $members $a] name_a - ax1 ay1 ax2 ay2
      for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
        lassign [lindex $members $b] name_b - bx1 by1 bx2 by2
        if {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
          set root_a [root $name_a]
          set root_b [root $name_b]
          if {$root_a ne $root_b} {
            set parent($root_a) $root_b
          }
        }
      }
    }
  }
  if {[llength $pins] < 2} {
    return {}
  }
  foreach pin $pins {
    if {![info exists parent($pin)]} {
      set parent($pin) $pin
    }
  }
  set first [root [lindex $pins 0]]
  return [lmap pin [lrange $pins 1 end] {
    if {[root $pin] eq $first} continue
    set pin
  }]
}

# Check the result
# Besides the changed nets, the router may have moved others out of their way.
set failures {}
set violations 0
set report [open $out/drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report
if {$violations > 0} {
  lappend failures "the router left $violations violations ($out/drc.rpt)"
}

set wires_after [wire_state]
set rewired {}
dict for {name wire} $wires_before {
  if {![dict exists $changed_nets $name] && [dict exists $wires_after $name]
      && [dict get $wires_after $name] ne $wire} {
    lappend rewired $name
  }
}
set open_nets 0
foreach name [concat [dict keys $changed_nets] $rewired] {
  set apart [unjoined_pins [$block findNet $name]]
  if {[llength $apart] > 0} {
    incr open_nets
    lappend failures "net $name is open at [join [lrange $apart 0 4] {, }]"
  }
}

set fanout_after [sta::max_fanout_violation_count]
if {$fanout_after > $fanout_before} {
  with_output_to_variable text {report_check_types -max_fanout -violators}
  puts $text
  lappend failures "the change raises the pins over their fanout limit from $fanout_before to $fanout_after"
}

check_antennas -report_file $out/antennas.txt
set antenna_violations [ant::antenna_violation_count]
if {$antenna_violations > 0} {
  lappend failures "$antenna_violations antenna violations ($out/antennas.txt)"
}

set cells_after [cell_state]
set placement_changes 0
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend failures "instance $name is gone"
    incr placement_changes
  } elseif {[dict get $cells_after $name] ne $state} {
    lappend failures "instance $name was [join $state], is [join [dict get $cells_after $name]]"
    incr placement_changes
  }
}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend failures "instance $name is new"
    incr placement_changes
  }
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "ECO metal: $failure"
  }
  error "the metal-only change failed [llength $failures] checks"
}
puts "ECO metal: no router violation, no open net, no antenna violation, no instance moved"

# Write results
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v

# Report timing on extracted wires
read_extraction $out
write_reports $out
set slacks_after [corner_slacks]
print_net_slacks after $named_nets

# List the changes
set log [open $out/changes.txt w]
puts $log "# change $change_file"
dict for {label pick} $picks {
  set inst [dict get $pick inst]
  lassign [cell_centre $inst] x y
  set farthest 0
  foreach name [lsort -unique [dict values [dict get $pick pins]]] {
    set net [$block findNet $name]
    if {[is_tie_net $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [pin_centre $iterm] pin_x pin_y
      set farthest [expr {max($farthest, abs($pin_x - $x) + abs($pin_y - $y))}]
    }
  }
  puts $log [format "gate %s %s %s at %s %s um, %s um from its pins' mean, %s um to its farthest pin" $label \
    [dict get $pick function] [$inst getName] [microns $x] [microns $y] [microns [dict get $pick distance]] \
    [microns $farthest]]
  dict for {pin name} [dict get $pick pins] {
    puts $log "  $pin [dict get $pick was $pin] -> $name"
  }
}
foreach cut $cuts {
  lassign $cut old_name pin_name new_name
  puts $log "cut $pin_name $old_name -> $new_name"
}
foreach name $new_nets {
  puts $log "new $name"
}
foreach name $emptied {
  puts $log "deleted $name"
}
foreach name [lsort [dict keys $changed_nets]] {
  puts $log "rerouted $name"
}
foreach name $rewired {
  puts $log "rewired $name"
}
foreach name $named_nets {
  set before [expr {[dict exists $net_slacks_before $name] ? [dict get $net_slacks_before $name] : "- - - -"}]
  puts $log [format "slack %s before %s after %s (ns: slow setup, hold, fast setup, hold)" $name \
    [join $before] [join [net_slacks $name]]]
}
close $log

# List the spares that the change took, for the spare check
set used [open $out/used_spares.txt w]
dict for {label pick} $picks {
  puts $used "[[dict get $pick inst] getName] $label"
}
close $used

# Add the change to the summary
set summary [open $out/summary.txt a]
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antenna_violations"
puts $summary "eco_metal_open_nets $open_nets"
puts $summary "eco_metal_cells_moved $placement_changes"
puts $summary "eco_metal_gates [dict size $picks]"
puts $summary "eco_metal_cuts [llength $cuts]"
puts $summary "eco_metal_nets_new [llength $new_nets]"
puts $summary "eco_metal_nets_rerouted [dict size $changed_nets]"
puts $summary "eco_metal_nets_rewired [llength $rewired]"
dict for {function insts} $spares {
  set left [dict get $free_count $function]
  foreach pick [dict values $picks] {
    if {[dict get $pick function] eq $function} {
      incr left -1
    }
  }
  puts $summary "eco_metal_spares_free_$function $left"
}
foreach {label slacks} [list before $slacks_before after $slacks_after] {
  dict for {corner pair} $slacks {
    puts $summary [format "eco_metal_%s_%s_setup_slack_ns %.3f" $label $corner [lindex $pair 0]]
    puts $summary [format "eco_metal_%s_%s_hold_slack_ns %.3f" $label $corner [lindex $pair 1]]
  }
}
puts $summary "eco_metal_runtime_s [expr {[clock seconds] - $start_time}]"
close $summary
puts "ECO metal: [dict size $picks] spares used, [llength $cuts] pins cut,\
  [dict size $changed_nets] nets rerouted, [llength $rewired] others rewired"
