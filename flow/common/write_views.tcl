# Block views for the level above

# Load one corner's libraries, so that the view gets that corner's delays alone
if {[info exists ::env(PLATFORM_TCL)] && [file exists $::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
set corner $::env(VIEW_CORNER)
if {$corner eq "SS"} {
  set libraries $::env(SLOW_LIB_FILES)
} else {
  set libraries $::env(FAST_LIB_FILES)
}
foreach library $libraries {
  read_liberty $library
}

# Read the placed block and its functional constraints
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the timing view and, once, the abstract
file mkdir $::env(VIEW_DIR)
set block [ord::get_db_block]
write_timing_model -library_name [$block getName]_$corner $::env(VIEW_DIR)/[$block getName]_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/[$block getName].lef
}
