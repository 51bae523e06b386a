Top placement of the reset gates, the MBIST refusal and the whole-LSN release
==============================================================================

Synthesis to detailed placement of the top in a build of its own (``make top-global-route TOP_LANE_VIEW_STAGE= WLA_LANE_VIEWS=...``, 4 threads), on the working tree after the RTL changes for the port resets, the MBIST refusal, the whole-LSN release and the TAP's status copy, and on views of the lane written from its clock-tree database of ``lane_route_18`` (one corner a session), since that lane was not routed. Placed timing was read with ``flow/common/report_placed.tcl`` on ideal clocks.

::

   49080 cells after synthesis (the lanes and SRAMs included)
   REPORT slow setup WNS -163.8 ps TNS -11934.9 ps, hold WNS 37.1 ps
   REPORT fast setup WNS -41.1 ps TNS -41.1 ps, hold WNS -6.1 ps
   REPORT cells 63225 (no taps, no macros)
   flush_tdata[92] (output)                          490.00  653.76 -163.76 (VIOLATED)
   u_control/u_commit_fifo/g_bank[3].head_durable .../D  877.26 1039.23 -161.97 (VIOLATED)
   scan_out[5] (output)                              497.80  608.29 -110.49 (VIOLATED)
   csr_arready (output)                              918.00  940.62  -22.62 (VIOLATED)
   g_lane_reset[3].u_copy/q$_DFF_PN0_/SETN           920.71  928.77   -8.06 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - path
     - cause
     - what follows
   * - SRAM read to the head buffer's durable flag
     - the whole-LSN compare (36 bits) follows the SRAM's access time in one cycle
     - the entry's upper bits are registered beside its slot and the compare's result is added to the slot's flag a cycle later; the bench keeps its figures, and the directed runs of far-behind tags release 1.67 tags a cycle against 1.74 before
   * - ``flush_tdata[92]`` and the scan outputs
     - 318.8 ps of wire from the output buffer to the pin; the egress register stood away from its pin
     - not traced; ``wla_top_place_40`` met timing on the same egress
   * - ``csr_arready``
     - the cfg synchronizer's output runs through seven buffers to the new port gate
     - the gate's input comes from the synchronizer at the west pins; not traced
   * - ``core_rst_n`` into lane 3's reset copy
     - about 1 mm of wire from the west pin in one period, against the recovery time
     - the copy now also clears asynchronously; not traced

The tree stage then stopped in the tree builder (signal 11 in ``forkRegisterClockNetwork``) on the test clock, whose net had gained a clock gate for the TAP's status copy, while the flow builds the test clock's tree for the ``tap_tck`` net alone. The copy now takes an enable instead, and the run starts again from synthesis. The lane views of a clock-tree database carry about 40 ps more insertion than routed ones, so the figures above are estimates for the next placement on routed lane views.

The second run, from synthesis with the registered compare and the TAP copy's enable (the RTL of ``2f53be4``), placed and built its tree (36.5 minutes), and was stopped in its global route to free the machine for CI::

   CTS slow before repair: setup WNS -934.3 ps, hold WNS -62.3 ps
   CTS slow after repair: setup WNS -348.9 ps TNS -126671.7 ps, hold WNS -8.5 ps
   CTS fast after repair: setup WNS -87.1 ps TNS -129.1 ps, hold WNS -77.3 ps
       final | 296 | 1838 | 56 | 1 | 54 | +0.0% | -348.985 | -33204.0 | -126463.2 | 2173 | u_control/u_commit_fifo/g_bank\[3\].head_durable$_SDFF_PN0_/D

The flag's compare still missed, now from the watermark's upper bits, which came straight from the scoreboard at the centre, about 450 um away, into the 36-bit compare. The compare now takes a register of the whole watermark beside the FIFO, one cycle old; an entry that became durable in that cycle lies within 128 KB below the watermark, where the compare on the kept bits finds it. The bench's runs and the directed runs of far-behind tags pass with the same figures. The egress's output wires (``flush_tdata``) were the worst path before the repair (-499.3 ps) and are not traced. No run has placed the RTL with this register yet.
