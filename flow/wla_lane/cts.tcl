# Lane clock tree preparation

# Estimate clock wires on M5, where the tree is routed, not at the
# platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Check that each SRAM is clocked through a gate of its own
# The tree builder takes every clock gate for a macro sink, the SRAMs'
# gates too, and balances the gates on a tree of their own against the
# register tree, counting each gate's own delay.
set gated 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getMaster]
    }
  }
  if {[llength [$net getITerms]] != 2 || ![string match ICG* [[lindex $drivers 0] getName]]} {
    utl::error FLW 751 "SRAM [$inst getName] is not clocked through a gate of its own."
  }
  incr gated
}
puts "Clock tree: $gated SRAMs behind their own clock gates"
