Top placement with the registered watermark: port buffers and the register file away from their pins
=====================================================================================================

Synthesis to the clock tree of the top in a build of its own, from a snapshot of the tree of ``e333eea`` (the registered watermark of ``42a447f``), with ``make top-global-route TOP_LANE_VIEW_STAGE= WLA_LANE_VIEWS=...`` on 4 threads and the lane's clock-tree views of ``lane_route_18``. Placed timing was read with ``make top-report`` on ideal clocks.

The first run's placement repair started from -748.7 ps at ``flush_tdata[90]``, and was stopped::

          0* |   0 |   0 |   0 |  0 |  0 | +0.0% | -748.712 | -23822.1 | -76898.4 | 2430 | flush_tdata[90]
   PIN flush_tdata[90] 587.856 0.0
     output788 BUFx2_ASAP7_75t_R 1036.181 48.614
       <- u_datapath/u_flush_gather/flush_tdata\[90\]$_DFF_P_ SDFHx1_ASAP7_75t_L 635.758 27.513

The egress register stood 48 um from its pin, but timing-driven global placement had left the port buffer between them 450 um east, beside the commit FIFO, although its only nets are the register's output and the pin. Of the 758 port buffers, 56 stood more than 100 um from their pins (41 of them on ``rel_tag``, 10 on ``flush_tdata``). The buffer of each port's own net now goes to its pin before placement resizing (``flow/wla_top/port_buffers.tcl``), and the legalizer spreads them. The second run from detailed placement moved 846 buffers, 460 of them by more than 20 um::

   Port buffers: 846 placed at their pins, 460 of them from over 20 um away
   REPORT slow setup WNS -89.7 ps TNS -659.0 ps, hold WNS 39.8 ps
   REPORT fast setup WNS 80.1 ps TNS 0.0 ps, hold WNS -4.8 ps
   csr_rvalid (output)                                     918.00  939.05  -21.05 (VIOLATED)
   u_control/u_commit_fifo/g_sram[0].u_sram/u_ram/wd_in[50] 865.00  954.75  -89.75 (VIOLATED)
   scan_out[7] (output)                                    497.80  576.38  -78.58 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - path
     - cause
     - what follows
   * - ``durable_upper[20]`` in the scoreboard into the commit FIFO's SRAM write data
     - the new entries take their upper end bits from the scoreboard's watermark, 450 um away (340 ps of buffers), through the 22-bit increment
     - the restore takes the registered watermark of the cycle before beside the FIFO (``9b8bad2``)
   * - ``csr_rvalid`` and the other AXI4-Lite outputs
     - the register file's output registers stood 500 to 600 um from the west pins (centroid of the register file at x 467 um), and the reset gate's output ran 430 ps to the pin
     - the 40 output registers are held at the west pins through global placement (``flow/wla_top/held_cells.tcl``)
   * - ``scan_out[5]``, ``scan_out[7]``
     - each chain ends on the register file's cfg_clk flops, far from the west pins
     - the held output registers move the chain ends nearer the pins; not traced further

The tree stage then built the top's tree in 38.5 minutes::

   CTS slow before repair: setup WNS -630.2 ps, hold WNS -66.1 ps
   CTS slow after repair: setup WNS -142.7 ps TNS -10802.6 ps, hold WNS -8.6 ps
   CTS fast after repair: setup WNS 96.6 ps TNS 0.0 ps, hold WNS -77.0 ps
       final | 0 | 1104 | 0 | +0.1% | -77.000 | -31729.723 | u_lane1/rec_tdata[67]

The worst setup is the FIFO's write path above. Hold at FF misses by 77.0 ps on the record ports, whose nets run from the top's pins straight into the lanes, against the lane views of ``lane_route_18``. The run was stopped in its global route, since the next run (``wla_top_place_43``) starts from synthesis with the three changes and the lane views of ``lane_route_19``.

The synthesized top had 49,537 cells, the lanes and SRAMs counted as one cell each (its synthesis report). Synthesis took 3.4 minutes, the floorplan 14.7, global placement 20.3, detailed placement 12.0 and the tree 38.5.
