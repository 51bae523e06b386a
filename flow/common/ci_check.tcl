# Placed design check, one mode

# Load the libraries and the placed database
if {[info exists ::env(PLATFORM_TCL)] && [file exists $::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

# Read the constraints, which must raise no warning
puts "CHECK sdc begin"
read_sdc $::env(CHECK_SDC)
puts "CHECK sdc end"

# List the scan inputs that wait for chain stitching
puts "CHECK open begin"
foreach inst [[ord::get_db_block] getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in ne "NULL" && [$scan_in getNet] eq "NULL"} {
    puts "[$inst getName]/SI"
  }
}
puts "CHECK open end"

# List unclocked registers, ports without delays and unconstrained endpoints
puts "CHECK setup begin"
check_setup -verbose
puts "CHECK setup end"

# Check macros and supplies once
if {$::env(CHECK_LAYOUT)} {
  source flow/common/macro_legal.tcl
  check_macro_placement
  source flow/common/check_supply.tcl
}
puts "CHECK done"
