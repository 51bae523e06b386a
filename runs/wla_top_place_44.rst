Top placement with only the register file's handshake registers held
=====================================================================

Synthesis to detailed placement in a build of its own, as ``wla_top_place_43`` but with the register file's read data register free again and only its eight handshake registers (``aw_ready``, ``w_ready``, ``b_valid``, ``ar_ready``, ``r_valid``, ``irq``, ``csr_bresp``, ``csr_rresp``) held at the west pins. ``make top-report`` on 4 threads, on the same lane views of ``lane_route_19``. Placed timing on ideal clocks::

   Held cells: 8 register file handshake registers in 12.00 x 0.71 um at the west pins
   Port buffers: 846 placed at their pins, 421 of them from over 20 um away
       final | 0 | 3805 | 411 | 10 | 167 | +0.1% | -97.465 | -4018.3 | -258.3 | 791 | scan_out[7]
   REPORT slow setup WNS -177.8 ps TNS -415.5 ps, hold WNS 39.6 ps
   REPORT fast setup WNS 74.6 ps TNS 0.0 ps, hold WNS -71.5 ps
   u_control/u_release/group_tag[35]$_DFF_P_/D                     892.17 1069.99 -177.82 (VIOLATED)
   scan_out[7] (output)                                            497.80  587.27  -89.47 (VIOLATED)
   csr_rdata[13] (output port clocked by cfg_clk)                                     40.2 (MET)

.. list-table::
   :header-rows: 1

   * - path
     - ``wla_top_place_43`` (40 held)
     - this run (8 held)
   * - ``csr_rdata`` output (ps)
     - met
     - +40.2
   * - read select into ``csr_rdata`` after the tree (ps)
     - -113.1
     - not built
   * - release group register ``group_tag`` (ps)
     - met
     - -177.8
   * - ``scan_out`` (ps)
     - met
     - -89.5

The read data register, free, stood near the centre again, and its output path to the west pins keeps 40.2 ps. The two misses are new in this placement. The release's tag select stood about 300 um from the group registers, which are held under lane 2, so its path through the select and about 430 ps of wire missed by 177.8 ps. The scan chains end on the register file's ``cfg_clk`` flops, which stand away from the west pins again. Both follow from where global placement puts free cells of the band, which moved with this small change of the held groups: in ``wla_top_place_43`` the same paths met. The flow keeps the eight held registers, and the next placement is to hold the release's tag select beside its group registers and end each scan chain on a flop held at its pin. No tree was built on this placement.
