Top placement with the release's tag selects held and the scan chains ended at their pins
=========================================================================================

Synthesis to detailed placement in a build of its own, from a snapshot of the working tree at ``b6ceb02`` with two flow changes: the release's tag select registers are held with its group registers under lane 2 (``flow/wla_top/held_cells.tcl``), and each scan chain ends on one of the register file's eight handshake registers, which are held at the west pins, matched to the ``scan_out`` pins in their order along the edge (``flow/wla_top/scan_stitch.tcl``). ``make top-report TOP_LANE_VIEW_STAGE= WLA_LANE_VIEWS=...`` on 4 threads, on the same lane views of ``lane_route_19`` as ``wla_top_place_43`` and ``wla_top_place_44``. Placed timing on ideal clocks::

   Held cells: 100 release group and 14 tag select registers in 1.08 um under lane 2
   Held cells: 8 register file handshake registers in 12.00 x 0.71 um at the west pins
   Scan chain 0: 1768 core_clk flops, lockup latch, 21 cfg_clk flops, ending on u_regfile/csr_rresp\[1\]$_SDFFE_PN0P_ 4.9 um from its pin
   Scan chain 7: 1769 core_clk flops, lockup latch, 20 cfg_clk flops, ending on u_regfile/csr_bresp\[1\]$_SDFFE_PN0P_ 12.6 um from its pin
   Port buffers: 846 placed at their pins, 462 of them from over 20 um away
       final | 0 | 3554 | 373 | 6 | 198 | +0.1% | -22.154 | -3931.5 | -210.1 | 1425 | u_control/u_commit_fifo/g_bypass\[1\].u_copy/q$_SDFF_PN0_/D
   REPORT slow setup WNS -20.5 ps TNS -130.5 ps, hold WNS 39.4 ps
   REPORT fast setup WNS 77.7 ps TNS 0.0 ps, hold WNS -81.5 ps
   u_control/u_commit_fifo/g_bypass[1].u_copy/q$_SDFF_PN0_/D       878.32  898.85  -20.53 (VIOLATED)
   csr_rdata[21] (output)                                          918.00  866.32   51.68 (MET)

Synthesis keeps 14 of the 16 tag select registers; the rest are merged with equal ones. The eight chains end 4.8 to 12.7 um from their pins. The release's group tags and the scan outputs, which missed by 177.8 and 89.5 ps in ``wla_top_place_44``, meet. The worst paths are now five commit FIFO registers (the bypass copies and ``buffer_count``) at -14.8 to -20.5 ps, TNS -130.5 ps. Hold at FF on ideal clocks (-81.5 ps) is repaired after the tree and is not a figure of this stage. The clock tree and global route continue on this placement.

Tree
----

``make top-global-route`` with the same arguments continued the build through the tree stage (60.9 minutes on 4 threads)::

   Clock trunk: u_control/u_commit_fifo/g_bank\[0\].u_head_gate/u_icg split into 5 gates, one a tap
   Clock trunk: u_control/u_commit_fifo/g_bank\[1\].u_head_gate/u_icg split into 5 gates, one a tap
   Clock trunk: u_control/u_commit_fifo/g_bank\[2\].u_head_gate/u_icg split into 4 gates, one a tap
   Clock trunk: u_control/u_commit_fifo/g_bank\[3\].u_head_gate/u_icg split into 4 gates, one a tap
   CTS slow before repair: setup WNS -576.0 ps, hold WNS -97.5 ps
          0* | ... | -386.464 | -30824.8 | -136617.5 | 2137 | u_control/u_commit_fifo/g_bank\[0\].u_head_gate/u_icg_copy1/ENA
   CTS slow after repair: setup WNS -259.4 ps TNS -36339.5 ps, hold WNS 20.6 ps
   CTS fast after repair: setup WNS 27.0 ps TNS 0.0 ps, hold WNS -28.5 ps

The tree is worse than that of ``wla_top_place_43`` (-113.1 ps). With the tag selects held under lane 2, placement drew the commit FIFO's head registers, which feed the group's tags, out along the strip towards them, so that each bank's head clock gate spread over more than two tap pitches and the tree stage split it into four or five copies at the taps. The copies' enables come from the FIFO's control at the east end, and the worst of them misses by 259.4 ps after the repair, which held at that value for over 100 moves. The global route was started and stopped, so this placement has no figure on global routes. The scan outputs and the group tags meet here; the head registers are to be held beside the FIFO in the next placement, so that the tag bus, not the gate enables, crosses the 300 um to the group.
