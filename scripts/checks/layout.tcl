# Layout for the checks

foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR DEF CORNER OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set: run the checks through scripts/checks/run.sh"
  }
}
set corner $::env(CORNER)

# Read the kit's views
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# Read one corner's libraries
# The flow names no typical views, so they are taken from the slow list, cell and memory views alike.
switch $corner {
  slow    { set libs $::env(SLOW_LIB_FILES) }
  fast    { set libs $::env(FAST_LIB_FILES) }
  typical {
    set libs {}
    foreach lib $::env(SLOW_LIB_FILES) {
      set typical [string map {slow_1p08V_125C typ_1p20V_25C} $lib]
      if {$typical eq $lib} {
        error "no typical view follows from $lib"
      }
      lappend libs $typical
    }
  }
  default { error "unknown corner $corner" }
}
foreach lib $libs {
  if {![file readable $lib]} {
    error "missing library $lib"
  }
  read_liberty $lib
}

# Read the layout
if {![file readable $::env(DEF)]} {
  error "missing layout $::env(DEF)"
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PLATFORM_DIR)/setRC.tcl

# Find signal wires
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Estimate or extract the wires
if {$routed} {
  if {![info exists ::env(RCX_RULES)] || ![file readable $::env(RCX_RULES)]} {
    error "the layout is routed, but RCX_RULES names no readable extraction rules"
  }
  # Pass the extraction through a SPEF, because the timer reads no wire load from the extraction alone
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  file mkdir $::env(OUT)
  set spef [file join $::env(OUT) $corner.spef]
  write_spef $spef
  read_spef $spef
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from the placement"
}
puts "Read $::env(DEF) at the $corner corner, with $wires"
