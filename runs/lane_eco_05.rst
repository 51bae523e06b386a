Lane ECO on lane_route_25 in the main build, with the retrying ECO route
=======================================================================

``make lane-eco-repair WLA_THREADS=8`` at commit ``1259b57``, then ``make -o lane-eco-repair lane-eco WLA_THREADS=3`` beside the top's detailed route, final stage and sign-off, with the route's processes marked to be ended first under memory pressure (OOM score 1000).

The repair (13.1 minutes) gave the same result as ``lane_eco_04``::

   ECO cells: 1307 placed, largest move 9.8 um, 0 buffers over the wire or load limit
   ECO: 1307 cells new, removed or resized, 2613 nets changed, 1518 wires removed

The detailed route (``flow/eco_route.tcl``, 16 passes an attempt at the time):

- Attempt 1 stopped in its first pass with DRT-1231 at ``u_done/g_snapshot\[10\].value\[130\]$_DFF_P_/SE`` (no access point), and named that pin for the next attempt.
- Attempt 2 cleared that net and went from 9,348 violations to 246, 106, 41, 33 and 33; in the sixth pass the router held 29.5 GB and the kernel ended it for memory beside the top's sign-off run. The stage failed after 177.6 minutes.
- Attempt 3 was started by hand in the same build on 4 threads, with the 57 nets of the 33 violations of attempt 2's fifth pass added to the clear list (as the stage does at the end of an attempt), and 8 passes (``ECO_ROUTE_END_ITER``); it cleared 29 wires (the other 28 nets were new and had none). It was still in its first pass when this record was written, and ends with the stop.

The violations left in attempt 2's fifth pass were, as in ``lane_eco_04``, short M2 overlaps beside new cells. In ``lane_eco_04`` 46 of the 51 nets named in them were checked in the repaired database: each short paired a changed net (no wire, with guides) with a routed net that kept its wire and, in the route's session, had lost its guides, which is why the router could not mend them. The stage now clears the nets of such violations for its next attempt, and hands them on after eight passes, since the violations stood at 33 from the fourth pass while memory grew. No routed ECO database; no sign-off.
