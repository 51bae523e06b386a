Top placement with lane fences, first attempts
==============================================

``make top-report`` in ``build/wla_top`` with the lane views of ``lane_route_04`` (the grown lane's clock tree, 1,088.0 x 214.38 um outline), on commit ``b8c7688`` and the two runs that followed it. Each lane got an exclusive fence along the top of the band holding its crossbar source, destination and arbiter copy, its flush gather slots, its MBIST register and reset copy (``flow/wla_top/fences.tcl``), about 4,700 cells a lane.

First attempt, fences of 40 rows made in the floorplan: global placement stopped at once::

   [INFO GPL-0015] Region area:                  2804.988 um^2
   [INFO GPL-0017] Fixed instances area:         2798.412 um^2
   [ERROR GPL-0301] Utilization 6396.558 % exceeds 100%.

Global placement counts every fixed area of the design, here the keep-out over the commit-FIFO SRAMs (2,806 um2), as lying inside each region. The fences were made 64 rows tall (about 4,450 um2) and moved into the global placement hook, so that the floorplan stage, whose power grid takes 11.6 minutes, no longer reruns for them.

Second attempt: timing-driven placement stopped while it rebuffered the port buffer of ``scan_en`` (12,657 loads)::

   [CRITICAL RSZ-2008] buffering pin input284/Y: wire step options empty

``scan_en`` is now kept from global placement's repair and released to placement resizing, which buffered it without trouble.

Third attempt: global placement and resizing ran; detailed placement failed on 59 cells. Most were repeaters that global placement had left over lanes 1 and 2, on nets between cells in the channels and the band, and 22 inverters of the reservation unit just under lane 3, inside its fence but in no fence of their own. Both had to move by more than the legalizer's 100 rows. A fourth attempt with hard placement blockages over the three channels diverged (``GPL-0305``), because the blockages, too, counted inside every region (7,786 um2 against 4,452 um2 of region).

Fixes that followed: the fences end 24 rows below the lanes, so that cells of no fence can be legalized right under the lanes, and detailed placement may move a cell up to 100 um across and 60 um up or down (``DETAIL_PLACEMENT_ARGS``).
