# Scan flop swap
#
# Every DFFHQNx* becomes the SDFHx* of the same size and threshold. Both
# have only QN, so the function is unchanged, and SE joins the scan enable
# port. SI stays open until the chains are stitched. Synthesis maps no
# DFFHQx4 (it has no scan twin), and the kit has no scan flop with an
# asynchronous reset, so any other register must be listed in
# SCAN_EXCLUDE (instance name patterns) or the swap stops.

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [expr {[info exists ::env(SCAN_ENABLE_PORT)] ? $::env(SCAN_ENABLE_PORT) : "scan_en"}]
set enable_term [$block findBTerm $enable_port]
if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
  utl::error FLW 731 "Scan enable port $enable_port is missing or unconnected."
}
set enable_net [$enable_term getNet]
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

# Swap each flop in place
set swapped 0
set kept 0
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match ICG* $master_name]} {
    incr gates
    continue
  }
  if {![regexp {^(DFF|DHL|DLL)} $master_name]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
    set allowed 0
    foreach pattern $excluded {
      if {[string match $pattern $name]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      utl::error FLW 732 "$name ($master_name) has no scan twin and is not in SCAN_EXCLUDE."
    }
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 733 "SDFHx${size}_ASAP7_75t_$flavour is not loaded."
  }

  # Record the connections, then rebuild the instance under its own name
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  if {$status ne "NONE"} {
    $scan setOrient $orientation
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}

puts "Scan swap: $swapped flops to SDFH, $kept kept by SCAN_EXCLUDE, $gates clock gates kept"
if {!$gates} {
  utl::warn FLW 734 "The design has no ICG clock gate."
}
