# Supply connection check

set block [ord::get_db_block]

# Find the supply nets
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies [$net getName]
  }
}
if {![llength $supplies]} {
  utl::error FLW 721 "The design has no supply net."
}

# Count supply pins left without a net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$floating} {
  utl::error FLW 722 "$floating supply pins are not connected."
}

# Check that every supply net reaches each of its pins
foreach supply $supplies {
  check_power_grid -net $supply -error_file $::env(REPORTS_DIR)/supply_$supply.rpt
  puts "Supply $supply: grid connected"
}
