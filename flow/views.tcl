# Hand-off views of the final layout

set design $::env(DESIGN_NAME)
set out $::env(VIEWS_DIR)
set work $out/work
set_thread_count $::env(NUM_CORES)
read_db $::env(VIEWS_DB)

# Write the netlists
write_verilog $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_pg.v

# Write the abstract
# It blocks every used layer over the whole die, the pins included, so a script cuts it open there.
write_abstract_lef -bloat_occupied_layers $work/$design.lef

# Extract the routed wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $work/$design.spef

# Scale the capacitance for each corner
# The kit has one set of extraction rules, at nominal. Each corner scales its capacitance by the
# spread of the kit's other rule sets, as sign-off does.
set handle [open $work/$design.spef]
set text [read $handle]
close $handle
file mkdir $out/spef
foreach {corner scale} $::env(VIEW_CAP_SCALE) {
  set scaled $text
  if {[regsub {\n\*C_UNIT 1 PF\n} $scaled "\n*C_UNIT $scale PF\n" scaled] != 1} {
    error "no C_UNIT line in $work/$design.spef"
  }
  set handle [open $out/spef/${design}_$corner.spef w]
  puts -nonewline $handle $scaled
  close $handle
  puts "views: wrote $out/spef/${design}_$corner.spef, capacitance times $scale"
}
