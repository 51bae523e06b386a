# Band cells held in place during global placement
#
# The crossbar, flush gather and centre units are placed freely. The
# crossbar's arbiter and holding FIFOs take requests from every lane and
# drive every destination, so placement gathers them at the middle of the
# strip, and no crossbar wire runs more than about half the strip.
#
# A few small groups are held where their wires must end, because the placer
# balances them against their other nets and lands them far off:
#   - each lane's MBIST broadcast register and reset copy, under the lane's
#     MBIST pins, as the plan registers that broadcast below each lane,
#   - the release port stage, in the channel's top rows at the rel_* pins,
#   - the band's release group registers, halfway along the release path.
# They are placed FIRM through global placement, and flow/wla_top/scan_stitch.tcl
# hands them back to the legalizer. Exclusive regions would take the rows
# around such small groups from every other cell.

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_dbu [ord::microns_to_dbu 0.27]
set site [ord::microns_to_dbu 0.054]

# Pack cells in rows from a top row downwards between two x limits (dbu),
# each taking its width divided by the fill
proc pack_cells {insts west east top {fill 1.0}} {
  set core [[ord::get_db_block] getCoreArea]
  set site [ord::microns_to_dbu 0.054]
  set row [ord::microns_to_dbu 0.27]
  set west [expr {[$core xMin] + (($west - [$core xMin] + $site - 1) / $site) * $site}]
  set y [expr {[$core yMin] + (($top - [$core yMin]) / $row - 1) * $row}]
  set x $west
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $east} {
      set x $west
      set y [expr {$y - $row}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + ((int($width / $fill) + $site - 1) / $site) * $site}]
  }
  return [expr {$top - $y}]
}

# Collect the held groups by instance name (the names escape brackets)
set copies {{} {} {} {}}
set fifo_copy {}
set port_cells {}
set group_cells {}
set select_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(?:u_mbist/g_copy|g_lane_reset)\\\[(\d)\\\]\.} $name -> lane] && $lane < 4} {
    lset copies $lane [concat [lindex $copies $lane] [list $inst]]
  } elseif {[string match {u_mbist/g_copy\\\[4\\\].*} $name]} {
    lappend fifo_copy $inst
  } elseif {[string match u_release_port/* $name]} {
    lappend port_cells $inst
  } elseif {[regexp {^u_control/u_release/group_(tag|valid)} $name]} {
    lappend group_cells $inst
  } elseif {[string match {u_control/u_release/tag_select*} $name]} {
    lappend select_cells $inst
  }
}

# Hold each lane's MBIST copy and reset copy under its MBIST pins
set copy_wests {}
foreach lane $lanes members $copies {
  if {[llength $members] < 20} {
    utl::error FLW 5 "[$lane getName]: only [llength $members] MBIST and reset copy cells found"
  }
  set west [[$lane getBBox] xMax]
  set east [[$lane getBBox] xMin]
  foreach iterm [$lane getITerms] {
    if {[string match mbist_* [[$iterm getMTerm] getName]]} {
      set west [expr {min($west, [[$iterm getBBox] xMin])}]
      set east [expr {max($east, [[$iterm getBBox] xMax])}]
    }
  }
  set east [expr {max($east, $west + [ord::microns_to_dbu 12.0])}]
  set depth [pack_cells $members $west $east [[$lane getBBox] yMin]]
  puts [format "Held cells: %-8s %3d MBIST and reset copy cells in %.2f um under its pins" \
    [$lane getName] [llength $members] [ord::dbu_to_microns $depth]]
  lappend copy_wests $west
}

# Hold the core reset synchronizer midway between the lanes' reset copies
# Left free, it stood by the reset pin at the west end, and its path to
# lane 3's copy ran 850 um in one cycle (-167.2 ps, wla_top_place_35). The
# pin's own path into it is asynchronous and has a whole cycle.
set sync_cells {}
foreach inst [$block getInsts] {
  if {[string match u_core_reset_sync/* [$inst getName]]} {
    lappend sync_cells $inst
  }
}
if {[llength $sync_cells] < 2} {
  utl::error FLW 13 "core reset synchronizer: only [llength $sync_cells] cells found"
}
set sync_x [expr {([lindex $copy_wests 0] + [lindex $copy_wests end]) / 2}]
set depth [pack_cells $sync_cells $sync_x [expr {$sync_x + [ord::microns_to_dbu 6.0]}] \
  [[[lindex $lanes 0] getBBox] yMin]]
puts [format "Held cells: %d core reset synchronizer cells at x %.2f um" \
  [llength $sync_cells] [ord::dbu_to_microns $sync_x]]

# Hold the release port stage at its pins
# The release pins stand on the north edge in the channel between lanes 1
# and 2, and each port is registered next to its pin. Left free, placement
# pulled the port registers down into the band, and the port nets' repeaters
# then stood on lane 2, 87 um from any row (wla_top_place_08).
set channel_west [expr {[[[lindex $lanes 1] getBBox] xMax] + [ord::microns_to_dbu 1.08]}]
set channel_east [expr {[[[lindex $lanes 2] getBBox] xMin] - [ord::microns_to_dbu 1.08]}]
if {[llength $port_cells] < 50} {
  utl::error FLW 6 "release port stage: only [llength $port_cells] cells found"
}
set depth [pack_cells $port_cells $channel_west $channel_east [$core yMax]]
puts [format "Held cells: %d release port cells in the channel's top %.2f um" \
  [llength $port_cells] [ord::dbu_to_microns $depth]]

# Hold the release group registers halfway between the commit FIFO and the port
# The commit FIFO stands at the east end and the port at the channel's north
# end, about 600 um apart, with one register stage between them. Left free,
# the group registers went 330 um east of the channel, and the path on to the
# port missed by 119.5 ps (wla_top_place_13). Put them under lane 2, about
# 300 um from either end. The tag select registers, which drive the
# group's 96 tag bits, stand with them: left free, they stood about 300 um
# away and the path through the select into group_tag missed by 177.8 ps
# (wla_top_place_44).
if {[llength $group_cells] != 100} {
  utl::error FLW 7 "release group registers: [llength $group_cells] cells found, 100 expected"
}
# Synthesis may merge selects of equal function: four of them differ
if {[llength $select_cells] < 4} {
  utl::error FLW 15 "release tag select registers: only [llength $select_cells] cells found"
}
set group_cells [concat $group_cells $select_cells]
set middle [expr {[[[lindex $lanes 2] getBBox] xMin] + [ord::microns_to_dbu 150.0]}]
set depth [pack_cells $group_cells [expr {$middle - [ord::microns_to_dbu 20.0]}] \
  [expr {$middle + [ord::microns_to_dbu 20.0]}] [[[lindex $lanes 2] getBBox] yMin]]
puts [format "Held cells: %d release group and %d tag select registers in %.2f um under lane 2" \
  [expr {[llength $group_cells] - [llength $select_cells]}] [llength $select_cells] [ord::dbu_to_microns $depth]]

# Hold the register file's handshake registers at the west pins
# Placement pulls the register file towards its read select, which gathers
# status from the centre. Left free, its output registers stood 500 to
# 600 um from their pins, and the reset gate behind r_valid missed the
# 940 ps output budget of csr_rvalid by 21.0 ps (wla_top_place_42). The read
# data register stays free: held at the pins as well, its select from the
# core's status missed by 113.1 ps after the tree, since that path has one
# core_clk period (wla_top_place_43).
set csr_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_regfile/(aw_ready|w_ready|b_valid|ar_ready|r_valid|irq|csr_bresp|csr_rresp)(\$|\\\[)} \
      [$inst getName]]} {
    lappend csr_cells $inst
  }
}
if {[llength $csr_cells] != 8} {
  utl::error FLW 14 "register file handshake registers: [llength $csr_cells] cells found, 8 expected"
}
set csr_top [expr {([$core yMin] + [[[lindex $lanes 0] getBBox] yMin]) / 2 + [ord::microns_to_dbu 8.0]}]
set depth [pack_cells $csr_cells [$core xMin] [expr {[$core xMin] + [ord::microns_to_dbu 12.0]}] $csr_top 0.5]
puts [format "Held cells: %d register file handshake registers in 12.00 x %.2f um at the west pins" \
  [llength $csr_cells] [ord::dbu_to_microns $depth]]

# Put a group of cells into an exclusive region centred on x (dbu)
# The region's width gives its members the fill asked for, at the height
# given in rows from the first row given. The two regions below keep the
# sizes of wla_top_place_20, in which the members filled 21% and 32% of them.
# Global placement also counted the keep-out above the commit-FIFO SRAMs
# inside every region then, and stopped with GPL-0301 once the taller band
# doubled that keep-out, so the floorplan no longer has one.
proc hold_in_region {name pattern centre first rows fill minimum} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [ord::microns_to_dbu 0.054]
  set row [ord::microns_to_dbu 0.27]
  set members {}
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp $pattern [$inst getName]]} {
      lappend members $inst
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  if {[llength $members] < $minimum} {
    utl::error FLW 8 "$name: only [llength $members] cells found"
  }
  set height [expr {$rows * 0.27}]
  set width [expr {$area / ($fill * $height)}]
  set x0 [expr {$centre - [ord::microns_to_dbu [expr {$width / 2}]]}]
  set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site) * $site}]
  set x1 [expr {$x0 + (([ord::microns_to_dbu $width] + $site - 1) / $site) * $site}]
  set y0 [expr {[$core yMin] + $first * $row}]
  set y1 [expr {$y0 + $rows * $row}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Held cells: %s, %d cells (%.0f um2) in a %.2f x %.2f um region from x %.2f y %.2f um" \
    $name [llength $members] $area $width $height [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
  return [list $x0 $y0 $x1 $y1]
}

set centre [expr {([[[lindex $lanes 1] getBBox] xMax] + [[[lindex $lanes 2] getBBox] xMin]) / 2}]

# Keep the tail loop together
# The reservation unit's tail register, prefix sum and seal decision form the
# two-cycle loop that the sealer closes. Left free, the reservation unit spread
# over 860 um towards the lanes' request pins, and the loop into the sealer
# missed by 245 ps (wla_top_place_13), 600 ps once the crossbar was placed
# freely (wla_top_place_14). Both units stand east of the crossbar, towards
# the commit FIFO that takes their commit entries, and above the flush gather
# at the south pins.
set loop_centre [expr {[[[lindex $lanes 2] getBBox] xMin] + [ord::microns_to_dbu 175.0]}]
hold_in_region tail_loop {^u_control/u_(reserve|sealer)/} $loop_centre 72 108 0.21 2000

# Keep the crossbar at the centre
# Left free, each holding FIFO stayed beside its lane, where its 265 input
# wires come from, and the arbiter spread between them over 420 um, so its
# own paths from the holding pointers to the credits missed by 482.7 ps
# (wla_top_place_15). The destinations' select registers join them, since the
# grant logic that sets them is too deep to drive 420 um of wire as well
# (-509.9 ps, wla_top_place_16), and the lanes' xbi_* wires then start at the
# centre. Spread over 334 um of a region above the tail loop, a bus from the
# east end to lane 0's pins still ran about 600 um (-352.5 ps,
# wla_top_place_17), so the region stands above the flush gather, 42.66 um
# (158 rows) high and under 200 um wide. The flush pins stand in 60 um at the
# middle of the south edge, and the gather's output registers and beat
# select need the 30 um of rows below the region: with 19 um there, they were
# pushed up to 150 um away and the egress ports missed by up to 991.5 ps
# (wla_top_place_18). The band's rows above the region are left to the wires
# that pass it on their way to the lanes' pins: with the region up to the
# lanes, global routing overflowed where it met lanes 1 and 2
# (wla_top_grt_02).
lassign [hold_in_region crossbar_centre {^u_datapath/u_xbar/(u_arbiter/|g_lane\\\[\d\\\]\.u_(source|dest)/|xbo_ack)} \
  $centre 108 158 0.32 5000] x0 y0 x1 y1

# Pack the arbiter into a block at the middle of that region
# Inside the region the arbiter still spread over 265 um between the four
# holding FIFOs, and its gates, 70 to 145 ps each with the wire, made 13
# levels 1,251 ps long (wla_top_place_16).
set arbiter_cells {}
foreach inst [$block getInsts] {
  if {[string match u_datapath/u_xbar/u_arbiter/* [$inst getName]]} {
    lappend arbiter_cells $inst
  }
}
# They take a quarter of the block's area, leaving room for repair buffers
# and wires. At half of a 30 um block, 4,165 of the 4,225 violations left
# after six rounds of detailed routing stood in that block (wla_top_route_01).
set block_width [ord::microns_to_dbu 60.0]
set depth [pack_cells $arbiter_cells [expr {$centre - $block_width / 2}] [expr {$centre + $block_width / 2}] \
  [expr {($y0 + $y1) / 2 + 24 * $row_dbu}] 0.25]
puts [format "Held cells: %d arbiter cells packed in 60.00 x %.2f um" [llength $arbiter_cells] [ord::dbu_to_microns $depth]]

# Hold the commit FIFO's input stage beside the FIFO
# The stage takes the granted entries on their way from the reservation unit,
# and the FIFO's rank and bank select behind it are about eight gates. Left
# free, the stage stood halfway, 250 um from that logic (-306.7 ps,
# wla_top_place_17).
set stage_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_control/u_commit_fifo/entry_(first|valid|tag|end)} [$inst getName]]} {
    lappend stage_cells $inst
  }
}
if {[llength $stage_cells] != 157} {
  utl::error FLW 9 "commit FIFO input stage: [llength $stage_cells] cells found, 157 expected"
}
set sram_west [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set sram_west [expr {min($sram_west, [[$inst getBBox] xMin])}]
  }
}
set depth [pack_cells $stage_cells [expr {$sram_west - [ord::microns_to_dbu 60.0]}] \
  [expr {$sram_west - [ord::microns_to_dbu 30.0]}] [expr {[$core yMin] + 180 * $row_dbu}] 0.5]
puts [format "Held cells: %d commit FIFO input stage cells in 30.00 x %.2f um beside the FIFO" \
  [llength $stage_cells] [ord::dbu_to_microns $depth]]

# Hold the commit FIFO's head registers beside the FIFO
# Each bank's head register feeds the FIFO's compare and the release's tag
# select. With the tag selects held beside the group registers, placement
# drew the head registers 330 um along the strip towards them, each bank's
# head clock gate was split into four or five copies at the taps, and their
# enables from the FIFO's control missed by 259.4 ps after the tree
# (wla_top_place_45). Held at the FIFO, only the tag bus crosses to the group.
set head_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_control/u_commit_fifo/g_bank\\\[\d\\\]\.head\\\[} [$inst getName]]} {
    lappend head_cells $inst
  }
}
if {[llength $head_cells] != 152} {
  utl::error FLW 16 "commit FIFO head registers: [llength $head_cells] cells found, 152 expected"
}
set depth [pack_cells $head_cells [expr {$sram_west - [ord::microns_to_dbu 30.0]}] \
  [expr {$sram_west + [ord::microns_to_dbu 30.0]}] [expr {[$core yMin] + 300 * $row_dbu}] 0.5]
puts [format "Held cells: %d commit FIFO head registers in 60.00 x %.2f um above the FIFO" \
  [llength $head_cells] [ord::dbu_to_microns $depth]]

# Hold the flush sequencer's registers beside the gather's control
# The gather frees a slot in the cycle its beat goes, and the sequencer issues
# into that slot in the same cycle, so the gather's lane and slot state, the
# release decode and the sequencer's issue logic form one cycle. Left free,
# the gather's control stood west of the crossbar region and the sequencer
# east of it, 186 um apart (-437.0 ps, wla_top_place_19). Both sets of
# registers go into one block west of the region, where the gather's control
# stood. The segment length queue and its clock gates join them, because both
# of the sequencer's pointers read it in the cycle that uses it: left free, it
# stood apart and the pointers' paths missed by 362.5 ps (wla_top_place_23).
# The read request registers stay free, since they only pass a stripe on to
# the lanes.
set flush_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_datapath/u_flush_seq/(?!flr_)} $name] ||
      [regexp {^u_datapath/u_flush_gather/(active|arrive_|beats_left|extra|first_beat|fresh|full|whole|issue_slot|read_slot|lane|offset|tail_open|units|next_start)} $name]} {
    lappend flush_cells $inst
  }
}
if {[llength $flush_cells] < 300 || [llength $flush_cells] > 400} {
  utl::error FLW 10 "flush control: [llength $flush_cells] registers found, 300 to 400 expected"
}
set depth [pack_cells $flush_cells [expr {$x0 - [ord::microns_to_dbu 45.0]}] \
  [expr {$x0 - [ord::microns_to_dbu 15.0]}] [expr {$y0 + [ord::microns_to_dbu 16.0]}] 0.5]
puts [format "Held cells: %d flush control registers in 30.00 x %.2f um west of the crossbar region" \
  [llength $flush_cells] [ord::dbu_to_microns $depth]]

# Hold the commit FIFO's MBIST copy beside its SRAMs
# Left free, its control logic stood apart from its own registers, and the
# path from the MBIST reset register crossed the strip twice (-1,392.8 ps,
# wla_top_place_21). Its broadcast registers take the controller's outputs
# from the west end in a cycle of their own.
if {[llength $fifo_copy] < 20} {
  utl::error FLW 11 "commit FIFO MBIST copy: only [llength $fifo_copy] cells found"
}
set depth [pack_cells $fifo_copy [expr {$sram_west - [ord::microns_to_dbu 28.0]}] \
  [expr {$sram_west - [ord::microns_to_dbu 2.0]}] [expr {[$core yMin] + 150 * $row_dbu}] 0.5]
puts [format "Held cells: %d commit FIFO MBIST copy cells in 26.00 x %.2f um beside the FIFO" \
  [llength $fifo_copy] [ord::dbu_to_microns $depth]]

# Hold the release's copy of the watermark between the scoreboard and the FIFO
# The copy takes the watermark from the scoreboard at the centre and feeds the
# compares at the bank heads beside the commit FIFO. Left free, it stood where
# its output ran west before it turned east to the compares (-60.4 ps,
# wla_top_place_28). It goes 200 um west of the FIFO's input stage.
set copy_cells {}
foreach inst [$block getInsts] {
  if {[string match u_control/u_watermark_copy/* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend copy_cells $inst
  }
}
if {[llength $copy_cells] < 10 || [llength $copy_cells] > 14} {
  utl::error FLW 12 "watermark copy: [llength $copy_cells] registers found, 10 to 14 expected"
}
set depth [pack_cells $copy_cells [expr {$sram_west - [ord::microns_to_dbu 230.0]}] \
  [expr {$sram_west - [ord::microns_to_dbu 200.0]}] [expr {[$core yMin] + 180 * $row_dbu}] 0.5]
puts [format "Held cells: %d watermark copy registers in 30.00 x %.2f um" \
  [llength $copy_cells] [ord::dbu_to_microns $depth]]
