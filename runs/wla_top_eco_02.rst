Top ECO on the routed top (stopped in its incremental global route)
===================================================================

``make -o lane-views-final top-eco`` at commit ``710b38f`` on ``wla_top_final_01``, at 8 threads beside the top's sign-off run. The repair part read the final database with its extracted SPEF at SS and FF and ran as in the trial ``wla_top_eco_01``. The incremental global route of the changed nets had not ended after 93 minutes, with no message after its start, and was stopped. No detailed route, database or GDS was written.

From ``6_0_eco.log``, with the kept nets on extracted parasitics and the touched nets on the placement estimate::

   ECO start slow: setup WNS -555.8 ps TNS -506283.4 ps, hold WNS -98.0 ps TNS -8951.3 ps
   ECO start fast: setup WNS -91.3 ps TNS -261.5 ps, hold WNS -86.3 ps TNS -15237.4 ps
   ECO start: 2098 slew and 0 capacitance violations
   ECO setup slow: setup WNS -244.0 ps TNS -253125.7 ps
   ECO hold slow: setup WNS -243.9 ps TNS -253058.1 ps, hold WNS 11.4 ps TNS 0.0 ps
   ECO hold fast: setup WNS 0.0 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
   ECO legalized: 30 slew and 0 capacitance violations
   ECO cells: 5745 placed, largest move 8.3 um, largest buffer detour 25.9 um, 0 of 2827 new buffers over a limit
   ECO: 5745 cells new, removed or resized (0 removed), 9563 nets changed, 6736 wires removed

.. list-table::
   :header-rows: 1

   * - figure
     - routed top (``wla_top_final_01``)
     - after the repair, before routing
   * - setup WNS / TNS at SS
     - -555.8 / -506,283 ps
     - -243.9 / -253,058 ps
   * - hold WNS at SS / FF
     - -98.0 / -86.3 ps
     - +11.4 / +10.0 ps
   * - slew violations (Liberty, SS)
     - 2,098
     - 30

The repair would close hold and nearly all slew misses, and halve setup, if its nets route as estimated. The incremental global route of 6,736 removed wires did not finish, while in ``wla_top_eco_01`` (on a global-route database) the same step ended. Why it stalls on the detailed-routed database was not traced. A route of the touched nets that starts from their guides only, or a smaller change per round, is the next thing to try.
