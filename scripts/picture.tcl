# Layout picture

# Read the kit's views and the layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Draw cells, macros, blockages and regions, without tracks and wires
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(HIGHLIGHT)]} {
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    foreach pattern $::env(HIGHLIGHT) {
      select -type Inst -name $pattern -highlight 0
    }
    gui::clear_selections
  }
  if {[info exists ::env(HIGHLIGHT_NETS)]} {
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    foreach name $::env(HIGHLIGHT_NETS) {
      select -type Net -name $name -highlight 1
    }
    gui::clear_selections
  }
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 1200.0}] $::env(IMAGE)
}
gui::show $view false
if {![file exists $::env(IMAGE)]} {
  error "no picture was written"
}
puts "Wrote $::env(IMAGE)"
