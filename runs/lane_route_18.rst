Lane from synthesis with the record port's reset gate: global route stopped
=============================================================================

``make lane-views-placed lane-views-final WLA_THREADS=8`` in the main build on ``2cb7483``, which gates ``rec_tready`` with the lane's reset input and gives ``rst_sync_n`` its own input share. Every stage reran from synthesis, beside the bench runs of the RTL changes on the same machine.

::

   CTS slow before repair: setup WNS -151.2 ps, hold WNS -73.1 ps
   CTS slow after repair: setup WNS 10.7 ps TNS 0.0 ps, hold WNS 10.2 ps
   CTS fast after repair: setup WNS 82.2 ps TNS 0.0 ps, hold WNS 8.4 ps
   [INFO GRT-0303] Global routing runtime = 00:52:03           (0 overflow)
       final |  48 |  480 |  77 |  5 |  20 | +0.0% | -111.683 | ... | 17 | u_framer/g_grant\[6\].u_gate/u_icg/ENA
   [INFO RSZ-0032] Inserted 886 hold buffers.
   GRT slow: budget reference u_done/g_snapshot[12].value[36]$_DFF_P_/CLK -58.7 ps from the mean
   GRT: 21 clock nets with early port registers delayed
          0* |   0 |    0 |   0 |  0 |   0 | +0.0% | -278.367 | ... | 2517 | u_framer/g_grant\[6\].u_gate/u_icg/ENA
   Signal 11 received
   Elapsed time: 2:05:19[h:]min:sec. ... Peak memory: 2370388KB.

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
   * - synthesis, floorplan, global placement, detailed placement
     - 1.4, 2.2, 8.9, 2.5
   * - clock tree
     - 6.6
   * - global route (stopped)
     - 125

The tree met setup and hold at both corners. The global route left no overflow, but took 52 minutes against 35 in ``lane_route_17``, with the bench runs of the RTL changes on the same cores. Its first setup repair stopped at -111.7 ps on the enable of one of the framer's grant clock gates, and the hold repair then added 886 buffers. The hook's second setup repair, after the port registers' clock buffers and the slew repair, started from -278.4 ps at the same gate enable and the tool crashed (signal 11), so the stage wrote no database.

A diagnostic run of the same stage (the hook stopped after the port register clock buffers, with the database saved before and after them) repeated every figure exactly, and its report after the flow's repair already gave a clock slack of -403.1 ps. The worst path after the port clock buffers::

   Startpoint: u_packer/credits[2]$_SDFF_PN1_
   Endpoint: u_framer/g_grant[6].u_gate/u_icg (rising clock gating-check end-point clocked by core_clk)
     2   17.9   81.0   32.3   32.3 ^ core_clk (in)
     1    3.6   16.5   42.0   74.3 ^ delaybuf_27_core_clk/Y (BUFx12_ASAP7_75t_L)
     ...  (five delay buffers)
     1   36.7   17.6   29.1  219.2 ^ clkbuf_regs_0_core_clk/Y (BUFx12_ASAP7_75t_L)
     2   33.7   44.9  211.7  431.0 ^ clkbuf_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
     2    9.6   28.6  125.4  556.4 ^ clkbuf_1_1_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
     ...
                21.4    1.8  728.0 ^ u_packer/credits[2]$_SDFF_PN1_/CLK (SDFHx1_ASAP7_75t_L)
                            1500.0   data arrival time
                12.7    0.4 1299.5 ^ u_framer/g_grant[6].u_gate/u_icg/CLK (ICGx1_ASAP7_75t_R)
                            -278.4   slack (VIOLATED)

The register tree reaches the packer's credit register at 728 ps, while the branch of the framer's clock gates reaches the gate at 356 ps. Of that, 212 ps and 125 ps are the first two stages of the register tree after its root, each a BUFx12 driving about 34 fF and 10 fF, so nearly all of it is the global route's wire between them, and the tree had met setup on placement estimates. Sixteen framer gate enables, the packer's transfer gate and the done tracker's snapshots fail the same way. The cause is in the routes of the register tree's upper nets (their layers and length), not in the framer's logic or the hold buffers. The next run is to read those nets' layers and length on the saved database and give the tree's upper nets the lane's clock layers before the repair.

The lane is not routed on this RTL, and the views in ``build/wla_lane/abstract`` are not written.
