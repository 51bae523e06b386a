# ECO detailed route of a level (lane or top), one attempt
#
# The ECO's repair stage leaves 6_0_eco.odb: the routed database with the
# wires of every net whose pins changed removed and those nets routed
# globally. This script routes them in detail, fills the rows and writes
# 6_1_fill.odb, from which the flow's own final steps make the views.
#
# The make rule runs up to four attempts, each in a new session on the
# repaired database, since detailed_route cannot be run again in a session
# that it stopped in. An attempt that cannot finish names the nets to clear
# for the next one in 6_0_eco_clear.txt and leaves 6_0_eco_retry:
# - the nets at a pin without an access point (DRT-1231), where the router
#   stops; a pin that stops a second attempt takes every net of its cell;
# - the nets of each violation left after ECO_ROUTE_END_ITER passes. The
#   router reroutes only nets that have guides, and a routed net that kept
#   its wire has lost its guides below, so a short between a new net and
#   such a wire can only be mended by moving the new net, which stalled at
#   26 M2 shorts beside new cells (lane_eco_04). A cleared net has no wire
#   and keeps its guides, so the next attempt routes both nets again.
#
# ECO_ROUTE_END_ITER (environment) sets the passes of one attempt.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set block [ord::get_db_block]

set clear_file $::env(RESULTS_DIR)/6_0_eco_clear.txt
set retry_file $::env(RESULTS_DIR)/6_0_eco_retry
file delete $retry_file

# Find a net by the name that the router reports
# Routing reports escape the brackets of names that carry a hierarchy.
proc eco_find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# Clear the nets that earlier attempts named
# Each line is "pin NAME" or "net NAME".
set entries {}
if {[file exists $clear_file]} {
  set handle [open $clear_file]
  set entries [split [string trim [read $handle]] "\n"]
  close $handle
}
set pins {}
set nets {}
foreach entry $entries {
  lassign $entry kind name
  if {$kind eq "pin"} {
    lappend pins $name
  } elseif {$kind eq "net"} {
    lappend nets $name
  } else {
    error "ECO route: unknown entry '$entry' in $clear_file"
  }
}
set cleared 0
proc eco_clear {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}
foreach name [lsort -unique $pins] {
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "ECO route: no cell for pin $name"
  }
  if {[llength [lsearch -all -exact $pins $name]] > 1} {
    set iterms [$inst getITerms]
  } else {
    set iterms [list [$inst findITerm [string range $name [expr {$split + 1}] end]]]
  }
  foreach iterm $iterms {
    incr cleared [eco_clear [$iterm getNet]]
  }
}
foreach name [lsort -unique $nets] {
  set net [eco_find_net $block $name]
  if {$net eq "NULL"} {
    error "ECO route: no net $name"
  }
  incr cleared [eco_clear $net]
}
puts "ECO route: [llength [lsort -unique $pins]] pins and [llength [lsort -unique $nets]] nets\
  from earlier attempts, $cleared wires removed"

# Keep guides on the clock nets and on the nets without a wire
# The routed database keeps the global route's guides of every net. Routed
# signal nets lose theirs, so that track assignment starts from the changed
# nets and the clock nets (107,020 guides in lane_eco_01). Clock nets keep
# theirs, so that a clock net that is ripped up stays on its layers.
set unguided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getSigType] eq "SIGNAL" && \
      [$net getNonDefaultRule] eq "NULL" && [llength [$net getGuides]]} {
    $net clearGuides
    incr unguided
  }
}
puts "ECO route: guides removed from $unguided routed signal nets"

# Take the tree's spacing rule off the clock nets
# In a new session the router judged the routed clock wiring against the
# lane tree's double-spacing rule, and 684 spacing violations on clock nets
# that the ECO had not touched stayed through seven passes (lane_eco_01).
# Sign-off judges the technology's own rules, which that wiring meets. The
# top's trees carry no such rule.
set relaxed 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
puts "ECO route: spacing rule taken off $relaxed nets"

# The passes of one attempt replace the flow's count
set end_iter $::env(ECO_ROUTE_END_ITER)
set arguments {}
set skip 0
foreach word $::env(DETAILED_ROUTE_ARGS) {
  if {$skip} {
    set skip 0
  } elseif {$word eq "-droute_end_iter"} {
    set skip 1
  } else {
    lappend arguments $word
  }
}
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
set route_args [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $end_iter {*}$arguments]

proc eco_request {lines reason} {
  set handle [open $::env(RESULTS_DIR)/6_0_eco_clear.txt a]
  foreach line $lines {
    puts $handle $line
  }
  close $handle
  close [open $::env(RESULTS_DIR)/6_0_eco_retry w]
  error "ECO route: $reason"
}

# Route in detail; name the pins that stop the router, and the nets of the
# violations that are left
proc route_detail {arguments drc_report} {
  file delete $drc_report
  utl::teeStringBegin
  set failed [catch {log_cmd detailed_route {*}$arguments} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![llength $pins]} {
      error $message
    }
    set lines {}
    foreach {line name} $pins {
      lappend lines [list pin $name]
      puts "ECO route: stopped at $name, its net is cleared for the next attempt"
    }
    eco_request $lines "DRT-1231 at [llength $lines] pins"
  }
  # The report of the last pass lists the violations left, if any
  set lines {}
  set count 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^violation type:} $line]} {
        incr count
      } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        foreach source $sources {
          if {[regexp {^net:(.+)$} $source -> name]} {
            lappend lines [list net $name]
          }
        }
      }
    }
    close $handle
  }
  if {$count && ![llength $lines]} {
    error "ECO route: $count violations left on no net"
  } elseif {$count} {
    puts "ECO route: $count violations left, their nets are cleared for the next attempt"
    eco_request [lsort -unique $lines] "$count violations left after the route"
  }
}
route_detail $route_args $drc_report

# Repair antennas on the new wires
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]} {
  repair_antennas
  route_detail $route_args $drc_report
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
# corner and the netlist, and the top's layout step merges the lanes' GDS.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
