# Block views for the level above

# Load one corner's libraries, so that the view gets that corner's delays alone
if {[info exists ::env(PLATFORM_TCL)] && [file exists $::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
set corner $::env(VIEW_CORNER)
if {$corner eq "SS"} {
  set libraries $::env(SLOW_LIB_FILES)
} elseif {$corner eq "TT"} {
  # The kit names its corners in the file names: the typical files are the
  # slow ones with the tag changed (the SRAM view serves every corner)
  set libraries {}
  foreach library $::env(SLOW_LIB_FILES) {
    set typical [string map {_SS_ _TT_} $library]
    if {![file exists $typical]} {
      error "no typical library $typical"
    }
    lappend libraries $typical
  }
} else {
  set libraries $::env(FAST_LIB_FILES)
}
foreach library $libraries {
  read_liberty $library
}

# Read the routed block, its parasitics at this corner and the view constraints
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Propagate the clocks through the built tree, with extracted parasitics
# where the block is routed, else estimated from placement
set_propagated_clock [all_clocks]
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
report_clock_min_period
puts [format "VIEW %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Write the timing view and, once, the abstract
file mkdir $::env(VIEW_DIR)
set block [ord::get_db_block]
write_timing_model -library_name [$block getName]_$corner $::env(VIEW_DIR)/[$block getName]_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/[$block getName].lef
}
