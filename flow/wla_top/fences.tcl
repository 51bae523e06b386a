# Fences that hold each lane's band logic under its lane
#
# The plan spreads the crossbar and the flush gather under their lanes. Left
# free, timing-driven placement pulled them into the middle third of the strip,
# and resizing put the repeaters of the flush links on top of lane 2, which
# detailed placement could not legalize (wla_top_place_06). Each lane therefore
# gets an exclusive fence along the top of the band, right under its south
# pins, holding the logic that serves that lane alone:
#   - the crossbar's source, destination and arbiter copy of the lane,
#   - the lane's MBIST broadcast register and its reset copy.
# The flush gather's slots stay free and go to the egress at the centre. Held
# under their lanes, they sent whole 512-bit stripes to the beat select there,
# 2,428 of the 4,234 nets across the band's centre (wla_top_grt_01), while
# from the centre only the lanes' 128-bit links cross.
# The lower band stays free for the centre units and the long nets' repeaters,
# and so do 24 rows (6.48 um) right under the lanes, where the buffers of nets
# to lane pins are legalized. Cells of no fence that land inside one have to
# leave it, and detailed placement moves a cell by at most 100 rows
# (wla_top_place_07: 59 cells failed, most of them just under the lanes).
#
# Sizing: the members take about 430 um2 a lane at global placement and
# 970 um2 after resizing (wla_top_place_06). Global placement also counts the
# four commit-FIFO SRAMs (2,798 um2) as fixed area inside every region, and
# stops with GPL-0301 when a fence leaves no room beside that. A fence of the
# lane's width less 2.16 um at each end and 64 rows (17.28 um) holds about
# 4,450 um2, which leaves 1,650 um2 for the members by that count. Lane 3's
# fence ends 2.16 um west of the SRAM keep-out at the east end and gets more
# rows for the same area.

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height 0.27
set fence_rows 64
set fence_margin 2.16
set free_rows 24

# Members of lane l's fence, by instance name (the names escape brackets)
proc fence_lane {name} {
  foreach pattern {
    {^u_datapath/u_xbar/g_lane\\\[(\d)\\\]\.u_(source|dest|arbiter)/}
    {^u_mbist/g_copy\\\[(\d)\\\]\.}
    {^g_lane_reset\\\[(\d)\\\]\.}
  } {
    if {[regexp $pattern $name -> lane] && $lane < 4} {
      return $lane
    }
  }
  return -1
}

# The SRAM keep-out's west edge
set keep_out_west [$core xMax]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] < $keep_out_west} {
    set keep_out_west [$box xMin]
  }
}

set groups {}
foreach lane $lanes {
  set box [$lane getBBox]
  set x0 [expr {[$box xMin] + [ord::microns_to_dbu $fence_margin]}]
  set x1 [expr {[$box xMax] - [ord::microns_to_dbu $fence_margin]}]
  if {$x1 > $keep_out_west - [ord::microns_to_dbu $fence_margin]} {
    set x1 [expr {$keep_out_west - [ord::microns_to_dbu $fence_margin]}]
  }
  # A narrower fence gets more rows, for the same area as a full one
  set full [expr {[$box getDX] - 2 * [ord::microns_to_dbu $fence_margin]}]
  set rows [expr {int(ceil($fence_rows * double($full) / ($x1 - $x0)))}]
  # Snap to the placement grid: the rows start at the core's south edge
  set y1 [expr {[$box yMin] - [ord::microns_to_dbu [expr {1.08 + $free_rows * $row_height}]]}]
  set y0 [expr {$y1 - [ord::microns_to_dbu [expr {$rows * $row_height}]]}]
  set site [ord::microns_to_dbu 0.054]
  set x0 [expr {[$core xMin] + (($x0 - [$core xMin] + $site - 1) / $site) * $site}]
  set x1 [expr {[$core xMin] + (($x1 - [$core xMin]) / $site) * $site}]
  set name "[$lane getName]_band"
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType EXCLUSIVE
  lappend groups [odb::dbGroup_create $region $name]
}

set counts {0 0 0 0}
foreach inst [$block getInsts] {
  set lane [fence_lane [$inst getName]]
  if {$lane >= 0} {
    [lindex $groups $lane] addInst $inst
    lset counts $lane [expr {[lindex $counts $lane] + 1}]
  }
}
foreach group $groups count $counts {
  if {$count < 1000} {
    utl::error FLW 5 "fence [$group getName] holds only $count cells"
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  puts [format "Fence %-14s %5d cells in %.2f x %.2f um" [$group getName] $count \
    [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
}


# Hold the release port stage at its pins
# The release pins stand on the north edge in the channel between lanes 1
# and 2, and each port is registered next to its pin. Left free, placement
# pulled the port registers down into the band, and the port nets' repeaters
# then stood on lane 2, 87 um from any row (wla_top_place_08). The port
# stage's cells are packed into the channel's top rows and stay fixed
# through global placement; flow/wla_top/scan_stitch.tcl hands them back to
# the legalizer. A fence can't serve here, because global placement counts
# the commit-FIFO SRAMs' area inside every region, more than the channel has.
set channel_west [expr {[[[lindex $lanes 1] getBBox] xMax] + [ord::microns_to_dbu 1.08]}]
set channel_east [expr {[[[lindex $lanes 2] getBBox] xMin] - [ord::microns_to_dbu 1.08]}]
set site [ord::microns_to_dbu 0.054]
set channel_west [expr {[$core xMin] + (($channel_west - [$core xMin] + $site - 1) / $site) * $site}]
set row_dbu [ord::microns_to_dbu $row_height]
set x $channel_west
set y [expr {[$core yMax] - $row_dbu}]
set held 0
set port_cells {}
foreach inst [$block getInsts] {
  if {[string match u_release_port/* [$inst getName]]} {
    lappend port_cells [list [$inst getName] $inst]
  }
}
foreach entry [lsort -index 0 $port_cells] {
  set inst [lindex $entry 1]
  set width [[$inst getMaster] getWidth]
  if {$x + $width > $channel_east} {
    set x $channel_west
    set y [expr {$y - $row_dbu}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width}]
  incr held
}
if {$held < 50} {
  utl::error FLW 6 "release port stage: only $held cells found"
}
puts [format "Release port stage: %d cells held in the channel's top %.2f um" $held \
  [ord::dbu_to_microns [expr {[$core yMax] - $y}]]]
