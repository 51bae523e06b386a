Top from synthesis with the FIFO's registered restore, port buffers at their pins and the register file's outputs held
=======================================================================================================================

Synthesis to global route of the top in a build of its own, from a snapshot of the working tree with ``9b8bad2`` (the commit FIFO restores its entries' upper end bits from the registered watermark), the port buffers moved to their pins, and the register file's 40 output registers held at the west pins through global placement. ``make top-global-route TOP_LANE_VIEW_STAGE= WLA_LANE_VIEWS=...`` on 4 threads, on views of the lane written from its clock-tree database of ``lane_route_19`` (one corner a session), whose tree runs in four slices and reaches the lane's registers about 130 ps later than before. Placed timing was read with ``make top-report`` on ideal clocks.

::

   Held cells: 40 register file output registers in 12.00 x 2.87 um at the west pins
   Port buffers: 846 placed at their pins, 334 of them from over 20 um away
       final | 0 | 3808 | 390 | 10 | 207 | +0.1% | -17.362 | -3839.8 | -47.8 | 921 | u_control/u_commit_fifo/g_bank\[3\].head_durable$_SDFF_PN0_/D
   REPORT slow setup WNS -10.8 ps TNS -10.8 ps, hold WNS 39.7 ps
   REPORT fast setup WNS 28.5 ps TNS 0.0 ps, hold WNS -70.2 ps
   u_control/u_commit_fifo/g_bank[3].head_durable$_SDFF_PN0_/D   876.83  887.65  -10.82 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - placement
     - setup WNS at SS (ps)
     - TNS (ps)
     - worst endpoint
   * - ``wla_top_place_41``
     - -163.8
     - -11,935
     - ``flush_tdata[92]``
   * - ``wla_top_place_42``, port buffers at their pins
     - -89.7
     - -659
     - commit FIFO SRAM write data
   * - this run
     - -10.8
     - -10.8
     - one head-buffer durable flag

The egress outputs, the AXI4-Lite outputs, the scan outputs and the FIFO's write data all meet at placement. The tree stage took 60.9 minutes, against 38.5 in ``wla_top_place_42``, and balanced the top's registers to 821.3 ps at SS against 691.9 ps, the lane's later middle::

   Clock tree: balance round 5, target 821.3 ps at SS, 5 pads
   CTS slow before repair: setup WNS -444.3 ps, hold WNS -92.2 ps
   CTS slow after repair: setup WNS -113.1 ps TNS -3179.5 ps, hold WNS 10.6 ps
   CTS fast after repair: setup WNS 8.6 ps TNS 0.0 ps, hold WNS -26.1 ps
       final | 882 | 2575 | 256 | 0 | 121 | -0.0% | -113.057 | -9275.7 | -2561.9 | 359 | u_regfile/csr_rdata\[2\]$_SDFFE_PN0P_/D
       final |   0 | 1430 |   0 | +0.1% | -26.063 | -4970.995 | u_lane0/rec_tdata[34]

The worst setup after the tree is the register file's read select into ``csr_rdata``, now held at the west pins. The select gathers the core's status from the centre, about 600 um away, and the path from a ``core_clk`` register to a ``cfg_clk`` register has one core period. Only the handshake registers, whose reset gates set the output paths, are now held, and the read data register goes free again (``wla_top_place_44``). The hold repair at FF stopped at -26.1 ps on the record ports, whose nets run from the top's pins straight into the lanes, as in ``wla_top_cts_12`` (22 to 24 ps), Earlier in the same repair the worst was -33.1 ps at the core's cfg phase register ``phase_seen``, the crossing that carries the 48 ps of hold uncertainty between the two clocks, and it is not the worst at the repair's end.

The global route after the tree ended with no overflow in 19.6 minutes (36.2 for the stage), and the flow repairs nothing after it, as the top's ECO stage takes that repair::

   Total         22746095       4366743           19.20%             0 /  0 /  0
   GRT slow: setup WNS -265.8 ps TNS -81969.1 ps, hold WNS -14.9 ps TNS -76.5 ps
   GRT fast: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -32.6 ps TNS -315.6 ps
   u_lane0/xbi_data[377] (wla_lane)                       1666.58 1932.35 -265.78 (VIOLATED)
   u_regfile/csr_rdata[2]$_SDFFE_PN0P_/D                  2552.29 2758.30 -206.01 (VIOLATED)
   g_lane_reset[3].u_copy/q$_DFF_PN0_/SETN                 946.77  965.46  -18.69 (VIOLATED)
   scan_out[2] (output)                                    578.46  545.82  -32.63 (VIOLATED)

The crossbar's data bus from the holding FIFOs at the centre into lane 0, about 420 um, sets the worst setup on global routes, as in ``wla_top_grt_11`` (-335.1 ps), where a route that gives the least-slack nets their layers by resistance read -67.8 ps but left overflow. The read select into ``csr_rdata`` follows from the held register above, the core reset into lane 3's reset copy has 1 mm of wire in one period for its recovery check, and hold at FF misses on two scan outputs and the flush gather's scan inputs. These runs were on the lane's clock-tree views, and no detailed route was started.
