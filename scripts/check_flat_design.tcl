# Flat design for the checks across the hierarchy

# Read the corner's libraries
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
puts "flat: [llength $::env(FLAT_LIBERTY)] libraries read for corner $::env(FLAT_CORNER)"

# Read every level's netlist and link the top
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if {![link_design $::env(FLAT_TOP)]} {
  puts "flat: FAIL, $::env(FLAT_TOP) does not link"
  exit 1
}
puts "flat: $::env(FLAT_TOP) linked, [llength [get_cells -hierarchical *]] instances"

# Find the copies of each hardened block
# A block must be linked from its own netlist, never from a Liberty view, so that its
# registers and clock tree are timed.
set block_copies {}
foreach {module spef} $::env(FLAT_BLOCKS) {
  set copies [get_cells -hierarchical -filter "ref_name == $module"]
  if {![llength $copies]} {
    puts "flat: FAIL, no instance of $module in $::env(FLAT_TOP)"
    exit 1
  }
  foreach copy $copies {
    if {[get_property $copy is_hierarchical] != 1} {
      puts "flat: FAIL, [get_full_name $copy] is linked to a library cell, not to the netlist of $module"
      exit 1
    }
    lappend block_copies [get_full_name $copy] $spef
  }
  puts "flat: $module has [llength $copies] copies: [lmap copy $copies {get_full_name $copy}]"
}

# Read the parasitics, the top's own and one set for each copy of a block
set spef_count 0
set spef_wanted [expr {1 + [llength $block_copies] / 2}]
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  incr spef_count
  puts "flat: $::env(FLAT_TOP_SPEF) read for $::env(FLAT_TOP)"
}
foreach {copy spef} $block_copies {
  if {$spef eq "-"} continue
  read_spef -path $copy $spef
  incr spef_count
  puts "flat: $spef read for $copy"
}

# Every driver with a load must be annotated once every level has its parasitics
if {$spef_count == $spef_wanted} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  set floating 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    if {[llength [get_ports -quiet [list $name]]]} {
      set net [get_nets -quiet [list $name]]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet [list $name]]]
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend unannotated $name
    } else {
      incr floating
    }
  }
  if {$floating} {
    puts "flat: note, $floating drivers without a load have no parasitics"
  }
  if {[llength $unannotated]} {
    puts "flat: FAIL, [llength $unannotated] drivers have no parasitics, first [lrange $unannotated 0 4]"
    exit 1
  }
} else {
  puts "flat: note, parasitics for $spef_count of $spef_wanted netlist copies, wires are ideal in the rest"
}

# Read the mode's constraints
# The tree is built, so the port budgets count from the mean arrival at the registers.
if {$::env(FLAT_IDEAL) eq "1"} {
  puts "flat: note, clocks are ideal"
} else {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_IDEAL) ne "1"} {
  set_propagated_clock [all_clocks]
}
puts "flat: $::env(FLAT_SDC) read, clocks [lmap clock [all_clocks] {get_name $clock}]"

# Derate macros that have a typical view only
# Each level's SDC derates only its own SRAMs, so the flat session gives every such macro 10% each way.
foreach cell $::env(FLAT_TYPICAL_ONLY) {
  set library_cells [get_lib_cells -quiet */$cell]
  if {![llength $library_cells]} {
    puts "flat: FAIL, no library cell $cell to derate"
    exit 1
  }
  set_timing_derate -early -cell_delay 0.90 $library_cells
  set_timing_derate -late -cell_delay 1.10 $library_cells
  puts "flat: $cell derated by 10% each way"
}
