Lane global routing on the grown die
====================================

``make lane-views lane-global-route`` at 8 threads in ``build/wla_lane``, on commit ``2f14d38``: the lane of ``lane_place_05`` (262.0 x 139.32 um, 53% utilization) through its clock tree, the three timing views and global routing.

The clock tree and its repair, from the stage's own lines::

   CTS slow before repair: setup WNS -271.7 ps, hold WNS -88.4 ps
   [INFO RSZ-0032] Inserted 1078 hold buffers.
   CTS slow after repair: setup WNS -131.0 ps TNS -2993.5 ps, hold WNS 18.5 ps
   CTS fast after repair: setup WNS 52.5 ps TNS 0.0 ps, hold WNS -3.3 ps

The register clock pins arrive at 425 to 525 ps at SS, and the SRAMs at 433 to 453 ps, so the SRAMs are on the register tree's timing. The clock gates, which the tree builder takes for macro sinks, arrive at 218 to 382 ps, ahead of the registers that they feed by the depth of their own branch. The worst setup paths run from ``xbi_valid`` into the enable of a write-queue entry's clock gate (``u_bank/g_queue[0].g_entry[2].u_gate/u_icg/ENA``, -131 ps): the port's budget counts from the registers' mean arrival, and the gate is clocked 190 ps earlier. The input needs a lane register at its pin, as the plan has it.

Global routing was stopped in its 25th extra iteration. The report of the 20th (``congestion-20.rpt``), summed into 20 um squares, held the overflow in the horizontal layers just below the SRAM row (the row stands from y = 25.9 to 109.9 um)::

   y \ x      40    60    80   100   120   140   160   180   200
     40       60   105    12    22    70    26    28   490   308
     20     3249  2940  3950  5958 13070  6167  4165  5492   279
      0       36   276   247     7    62    39    37    80   177

The south strip is 24.8 um high and carries every horizontal wire of the south half, since the SRAMs block M2 and M4 over half the width. Two groups of wires ran along it for most of the lane's width:

- all 1,024 SRAM read-data wires, to one 8:1 flush-read mux near the flush port in the east half of the south edge,
- the 560 crossbar input wires, from their pins in the east half to the write queues of all four positions, which stand in the four pin channels.

The fix, for the next run, removes both without a floorplan change. The crossbar input pins of each position now stand right under that position's pin channel (``flow/wla_lane/pins.tcl``), and the flush read is an AND-OR chain along the row, west to east (``rtl/wla_lane_bank.sv``), so 128 wires pass each SRAM pair instead of up to 1,024 converging in one place. An RTL assertion checks that the flush read steps never overlap, which makes the chain equal to the select by position; the top's bench passes with it (``signoff run signoff/wla_top.toml --only lock,design,bench``, 63.39 B/cycle, 2.000 grants, 5 cycles).

Not reached: detailed routing, the final database and sign-off.
