# Top ECO detailed route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set block [ord::get_db_block]

# Clear the wires at the pins that earlier attempts could not reach
# detailed_route can stop with DRT-1231 at a pin whose net kept its wire,
# and it cannot be run again in the same session, so each attempt reads
# the repaired database afresh and routes the nets at those pins again
# from their guides. A pin that stops a second attempt takes every net of
# its cell with it.
set access_file $::env(RESULTS_DIR)/6_0_eco_access.txt
set failed_pins {}
if {[file exists $access_file]} {
  set handle [open $access_file]
  set failed_pins [split [string trim [read $handle]] "\n"]
  close $handle
}
file delete $::env(RESULTS_DIR)/6_0_eco_retry
set cleared 0
foreach name [lsort -unique $failed_pins] {
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "ECO route: no cell for pin $name"
  }
  if {[llength [lsearch -all -exact $failed_pins $name]] > 1} {
    set iterms [$inst getITerms]
  } else {
    set iterms [list [$inst findITerm [string range $name [expr {$split + 1}] end]]]
  }
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
}
puts "ECO route: [llength $failed_pins] pins from earlier attempts, $cleared wires removed"

# Keep guides on the clock nets and on the nets without a wire
# Routed signal nets lose theirs, so that track assignment starts from the
# changed nets. Clock nets keep theirs, so that a clock net that is ripped
# up stays on M4 and above. The top's trees carry no non-default rule, so
# the lane's step that takes it off has nothing to do here.
set unguided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getGuides]]} {
    $net clearGuides
    incr unguided
  }
}
puts "ECO route: guides removed from $unguided routed signal nets"

# Route in detail, and keep the pins that stop the router for the next attempt
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log {*}$::env(DETAILED_ROUTE_ARGS)]
proc route_detail {arguments} {
  utl::teeStringBegin
  set failed [catch {log_cmd detailed_route {*}$arguments} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {![llength $pins]} {
    error $message
  }
  set handle [open $::env(RESULTS_DIR)/6_0_eco_access.txt a]
  foreach {line name} $pins {
    puts $handle $name
    puts "ECO route: stopped at $name, its net is cleared for the next attempt"
  }
  close $handle
  close [open $::env(RESULTS_DIR)/6_0_eco_retry w]
  error "ECO route: DRT-1231 at [expr {[llength $pins] / 2}] pins"
}
route_detail $route_args

# Repair antennas on the new wires
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]} {
  repair_antennas
  route_detail $route_args
  check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
}

# Fill the rows again and connect the supplies
log_cmd filler_placement $::env(FILL_CELLS)
source flow/common/connect_supplies.tcl
check_placement
if {![design_is_routed]} {
  error "ECO route: the design has unrouted nets"
}

# Write the result as the variant's filled database
# The flow's final report then reads it, writes the parasitics of each
# corner and the netlist, and the layout step merges the lanes' GDS.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
