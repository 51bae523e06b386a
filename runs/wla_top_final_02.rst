Top final database of wla_top_route_03, and the project's own checks on it
==========================================================================

``make top-final WLA_THREADS=8`` at commit ``813d5c5`` (top flow inputs as ``6d71bd5``) on ``wla_top_route_03``: fill, the final report with parasitics extracted at each corner, and the layout merged with the lanes' GDS (``lane_route_25``). The stage took 11.8 minutes. This is the first final database of the current RTL. The picture is ``runs/wla_top_final.png`` (``make top-image-final``, 78,082 logic cells drawn).

From ``6_report.log``, on extracted parasitics, with no timing repair after the tree's own::

   FINAL slow: setup WNS -477.2 ps TNS -381821.0 ps, hold WNS -21.4 ps TNS -61.4 ps
   FINAL fast: setup WNS 94.3 ps TNS 0.0 ps, hold WNS -38.8 ps TNS -1375.9 ps

.. list-table::
   :header-rows: 1

   * - figure
     - tree (``wla_top_cts_13``)
     - global route (``wla_top_grt_21``)
     - this run, extracted
   * - setup WNS / TNS at SS (ps)
     - -182.9 / -127,230
     - -306.1 / -196,347
     - -477.2 / -381,821
   * - hold WNS at SS / FF (ps)
     - n/a / -23.1
     - -8.2 / -17.0
     - -21.4 / -38.8

Setup lost another 171 ps from the global route's estimate to the extracted wires; the worst paths are those of the global route, the crossbar's buses from the destination selects at the band's centre to the end lanes (eight repeaters of about 45 ps on the wire into lane 3) and the arbiter into the destination selects.

``make checks`` and ``make check-settle-SS check-pair-SS check-pair-FF CHECK_BUILD=build/checks_b`` on this database and ``lane_route_25``, 2 threads each, beside the top's sign-off run:

::

   check_slvt: pass, wla_lane SLVT share 0.00% of 52482 cells (at most 28%)
   check_slvt: pass, wla_top SLVT share 0.00% of 78082 cells (at most 28%)
   check_utilization: FAIL, wla_lane utilization 56.17% (target 53%, within 3 points)
   check_utilization: pass, wla_top utilization 56.36% (no target, reported only)
   check_skew: FAIL, core_clk skew 207.0 ps at SS (at most 100 ps)
   check_skew: FAIL, core_clk skew 145.4 ps at FF (at most 100 ps)
   check_flat_timing: FAIL, func SS setup WNS -477.2 ps, TNS -429146.2 ps, 4049 failing endpoints
   check_flat_timing: pass, shift SS setup WNS 1974.8 ps, TNS 0.0 ps, 0 failing endpoints
   check_flat_timing: FAIL, capture SS setup WNS -477.2 ps, TNS -225863.2 ps, 1837 failing endpoints
   check_flat_timing: FAIL, mbist SS setup WNS -477.2 ps, TNS -429146.2 ps, 4049 failing endpoints
   check_flat_timing: FAIL, func FF hold WNS -42.6 ps, TNS -4861.4 ps, 371 failing endpoints
   check_flat_timing: FAIL, shift FF hold WNS -38.8 ps, TNS -2504.4 ps, 229 failing endpoints
   check_flat_timing: pass, settle SS settle 62462 endpoints, worst slack 2844.7 ps at u_lane3/u_done/g_snapshot[9].u_gate/u_icg/SE (arrival 2470.1 ps), 0 failing
   FIGURE pair_slack_ps func SS cfg_clk_to_core_clk setup -153.1
   FIGURE pair_slack_ps func SS cfg_clk_to_core_clk hold 84.7
   FIGURE pair_slack_ps func SS core_clk_to_cfg_clk setup -146.6
   FIGURE pair_slack_ps func SS core_clk_to_cfg_clk hold 60.9
   check_flat_timing: FAIL, func SS pair cfg_clk may come -106.6 ps early and -113.1 ps late against core_clk, 40 ps stated

- Settle of the test enables: ``scan_en`` and ``test_mode`` reach all 62,462 scan-enable and clock-gate test-enable pins of both levels by 2,470.1 ps at SS, 2,844.7 ps inside one shift period (5 ns).
- Skew: the lanes' own trees span 95.7 ps at FF and 147.5 ps at SS, the top's registers 112.4 and 146.6 ps; all 61,444 register clock pins of ``core_clk`` spread 207.0 ps at SS (345.6 ps on ``wla_top_final_01``).
- cfg/core pair at SS: hold between the clocks has 84.7 ps (cfg to core) and 60.9 ps (core to cfg) beyond the 40 ps that the constraints carry, but setup fails both ways (-153.1 and -146.6 ps, from the register file's START_LSN and write data into the reservation's tail and the core CSR's enable, and from the core CSR into the register file's interrupt and read data), so the layout tolerates no skew at SS until setup is met. At FF setup between the clocks has 305.3 and 202.0 ps, but hold misses the 40 ps by 29.6 ps (cfg to core) and 16.7 ps (core to cfg), so the layout tolerates ``cfg_clk`` 10.4 ps early and 23.3 ps late at FF. Hold at FF: -38.8 ps in shift and capture (229 endpoints), -42.6 ps in func and mbist (371).
