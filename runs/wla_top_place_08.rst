Top placement with free rows under the lanes
============================================

``make top-report`` in ``build/wla_top`` on commit ``4450ce9`` with the lane views of ``lane_route_04`` (the crossbar inputs still at 60% of the period outside the lane). Fences end 24 rows below the lanes, and the legalizer may move a cell 100 um across and 60 um up or down.

Global placement left 258 cells in the channels (was 1,205) and 55 over the lanes. Detailed placement failed on one repeater::

   [INFO DPL-0005] Max displacement: +/- 1851 sites horizontally, +/- 222 rows vertically.
   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   wire69056   at 647.53, 160.67 um, over lane 2

It sits on ``rel_tag[83]``, between the release register in the band and its pin on the north edge in the channel between lanes 1 and 2, 87 um above the band. The plan registers every port next to its pin, so the release registers now start in the channel's top rows, fixed through global placement, and go back to the legalizer before resizing.

Timing after placement resizing (``3_4_place_resized.odb``, ``flow/common/report_placed.tcl``, ``constraints/wla_top/func.sdc``, ideal clocks)::

   REPORT slow setup WNS -511.0 ps TNS -810177.1 ps, hold WNS 39.4 ps
   REPORT fast setup WNS -172.2 ps TNS -39413.1 ps, hold WNS -65.6 ps
   REPORT cells 68186 (no taps, no macros)
   REPORT flavour SL         0   0.0%

The worst path runs from source 0's send select to lane 3's ``xbi_data`` pins::

   64.1    64.1   send[1]$_DFF_P_/QN
  182.0   246.0   three buffers of the select's 265 loads
   40.1   286.1   source select (AO22x2)
  773.9  1060.0   eight BUFx6f over about 800 um of band
  147.2  1207.2   destination select and its buffer
 1245.0           arrival at u_lane3/xbi_data[155], required 734.0 (lane setup 190.8)

Three causes, each with its fix:

- The source's select had 265 loads and took 246 ps before the data moved. Four copies of the select now each drive a quarter of the bus (``rtl/wla_xbar_source.sv``). A bus register in the source, loaded with the granted entry, would start the crossing at a flop, but took the top from 50,197 to 54,713 cells against its ceiling of 51,000 (synthesis counts of both variants).
- The lane kept 40% of the period behind its ``xbi_*`` pins. The crossbar inputs now land on plain flops at the pins, and the lane's views give the outside 85% (``lane_route_06``).
- Placement estimates every wire with the platform's average resistance (0.0323 ohm/um), while the band's long nets are planned on M4 and M6 (0.0203 and 0.0119 ohm/um). That part is not changed: it awaits global routing of the top.

Not checked: congestion, the other modes, hold after a clock tree.
