# Timing view of one mode at one corner

set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out $::env(VIEWS_DIR)
set_thread_count $::env(NUM_CORES)
read_db $::env(VIEWS_DB)

# Load this corner alone, because with several loaded the model takes the slowest clock arrival
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_spef $out/spef/${design}_$corner.spef

# Read the mode's constraints without a driver on the clock ports
# A driving cell on a clock port would be counted into every arc of the model.
set clock_tree_built 1
read_sdc $out/work/${mode}_model.sdc

file mkdir $out/lib
set name ${design}_${mode}_$corner
write_timing_model -library_name $name -cell_name $design $out/lib/$name.lib
puts "views: wrote $out/lib/$name.lib"
