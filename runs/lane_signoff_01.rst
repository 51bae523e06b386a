First full sign-off run of the routed lane
==========================================

``signoff run signoff/wla_lane.toml --out build/signoff/lane_full_01 -j 8`` on the routed database of ``lane_route_09`` (``6_final.odb``, ``6_final.gds``), with the constraints of commit ``2d8fe34`` (the crossbar inputs' 4.5% outside minimum). The run ended in 49 minutes with ``SIGNOFF FAIL``: 20 checks passed, and gatesim, rtl, routing (only its stale pending row), corners, clocks, electrical and record failed, with slack open.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or first failure
   * - lock, placement, size, structure, design
     - pass
     -
   * - grid
     - pass (472 s)
     -
   * - lvs
     - pass (560 s)
     - the kit has no LVS deck: metal and vias traced to the cells' pins; SRAMs taken as their LEF pins
   * - equiv, crossings
     - pass (1,101 s)
     - compared with ``scan_en`` and ``test_mode`` at 0
   * - bench
     - pass
     - tested through the top's bench at ``u_lane0`` to ``u_lane3``
   * - macros, parasitics, coverage, power
     - pass
     - SRAM power from Liberty and ``power.macro_mw``, an estimate
   * - routing
     - pass on all 7 items but the pending row, which nothing now fails under
     -
   * - slack
     - open
     - setup -80.1 ps at SS (``u_done`` pointer to ``first_target``, 159 of 24,579 endpoints); hold -17.4 ps at SS and -11.5 ps at FF on 10 crossbar inputs
   * - electrical
     - fail
     - slew over 200 ps on 390 pins at SS and 141 at FF, worst 389.5 ps, among them the SRAM clock gates' outputs (387.5 ps); ``scan_out[7:0]`` meet logic with no port buffer
   * - corners
     - fail
     - the TT corner is in no mode
   * - drc
     - pass
     - the deck ran on 76 of 378 windows; 40,663 markers in 12 rules that stock blocks also break are not judged
   * - mutants
     - pass
     - five survivors, listed in the report
   * - ir
     - pass
     - static, fed at the 650 VSS and 624 VDD landing points of the top's M7 straps; power 36.0 mW
   * - rtl
     - fail
     - 147 of 11,681 registers' next states and 824 of 1,112 SRAM inputs differ from the RTL, among them the SRAM clock gates and ``xbi_written``
   * - gatesim
     - fail
     - every run on the synthesized lane netlist stops on the top's assertion that the crossbar arbiter copies agree
   * - clocks
     - fail
     - port register skew 63.6 ps at SS against 47.15 ps (15 of 1,277 port registers, the packer's ``xbo_data``); clock slew not judged, since no mode is timed at a typical corner
   * - record
     - error
     - ``runs/signoff.csv`` has no row for the lane: the run must be repeated with ``--record``
   * - antenna, frozen, rebuilt, levels, goals, faults
     - not applicable
     -

The outside minimum on the crossbar inputs takes their hold miss from -60.7 ps (the flow's report on its old SDC) to -17.4 ps at SS and -11.5 ps at FF, on 10 endpoints, which hold cells can cover inside their setup window. Setup misses by 80.1 ps on 159 endpoints in the done tracker. The slew misses follow the SRAMs' clock gates (ICGx1 driving the macro's clock pin through the long pin channel) and long nets: the SRAM clock needs a buffer beside each macro pin, as the top's trunk already does. These go to an ECO on this database and to the next lane run, with the TT corner given to a mode or removed from the configuration.

The rtl and gatesim failures are the most serious: the equivalence check of the synthesized netlist passed, yet the lane's netlist misbehaves in the top's bench and its final state functions differ from the RTL at the SRAM clock gates, the SRAM inputs and the write reports. Whether this is a fault of the physical netlist (for example an inserted buffer on a wrong pin) or of the simulation (unknown values from the netlist's cells) was not traced before the session ended; it comes before any further layout work.
