Lane global placement, first run
================================

This run took the lane RTL as it then stood (29,296 cells, 6,798 flops, 51 clock gates)
through synthesis, floorplan and global placement on a 240.0 x 127.98 um die, with
``ASAP7_USE_VT = LVT RVT`` and 8 threads. Clocks are ideal and parasitics are estimated
from placement, so hold figures mean little yet. Areas in the run table are cells and
taps plus macros.

Cause
-----

The flow first read an implementation SDC that left ``scan_en`` and ``test_mode`` free
and gave them the band share of the period like any other input. The worst path then
ran from ``scan_en`` through seven buffers to the SE pin of every scan flop::

   565.8  565.8 v input external delay
     ...
     11   76.6 1040.0 v place10533/Y (BUFx5_ASAP7_75t_R)
          2.7 1042.7 v u_framer/frame_data[7]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
              -182.7   slack (VIOLATED)

``scan_en`` switches only at the shift period, so this path has no meaning at 943 ps, and
the timing-driven placer spent its effort on it.

Fix
---

The flow now reads ``constraints/wla_lane/func.sdc``, which holds both enables low. The
SI setup and hold checks of SDFH carry no condition on SE, so the scan paths keep their
hold repair once the chains are stitched. The implementation SDC was removed.

.. list-table::
   :header-rows: 1

   * - Constraints
     - WNS at SS
     - TNS at SS
     - Failing endpoints
   * - scan_en free
     - -182.7 ps
     - -773,944 ps
     - about 6,800
   * - functional
     - -88.4 ps
     - -141.0 ps
     - 2

The two endpoints left lie in ``wla_lane_done`` (see the second run).
Synthesis gave 31% SLVT cells with ``LVT RVT SLVT``, above the 28% limit, so the run used
LVT and RVT only (0% SLVT, 39% LVT).
