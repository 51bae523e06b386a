First full sign-off run of the routed top
=========================================

``signoff run signoff/wla_top.toml --out build/signoff/top_full_01 -j 8 --record`` on ``wla_top_final_01`` (flow of ``710b38f``, RTL of ``35a9b1e``, on the lane views and GDS of ``lane_route_11``), about 2.8 hours at 8 threads beside the ECO trial and a top flow. Every function and layout check ran. The RTL of ``3cc7c98`` landed while the run was in its layout checks; the checks that read the RTL (bench, coverage, mutants, gate-level, equivalence, rtl) had finished on the earlier RTL by then, and only the levels check saw the change.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or first miss
   * - lock, size, design, bench, coverage, mutants
     - pass
     - 63.43 B/cycle, 2.000 grants a cycle, 6 cycles; lines 99.5%, branches 96.7%; mutants 27 of 30 and 17 of 20
   * - equiv, gatesim
     - pass
     - final netlist against synthesis 6 of 6; 24 of 24 gate-level runs, MBIST on all 36 SRAMs among them
   * - rtl
     - fail
     - 773 of 783 outputs and 13,060 registers differ; 44 registers with an asynchronous reset differ in their reset
   * - structure
     - fail, then pass
     - six constant outputs and four unread inputs not listed bit by bit; passes with the settings fixed (``top_structure_02``)
   * - crossings, placement, macros, grid, corners, parasitics, exceptions, constrained, sdc, goals
     - pass
     -
   * - power, ir
     - pass
     - static IR drop 1.31% (VDD) and 1.30% (VSS) at 240 and 180 bump feed points, against 1.7%
   * - routing, drc, lvs
     - pass
     - routing failed only on the pending row ``wla_top:routing``, which nothing fails under any longer (row removed)
   * - slack
     - open
     - setup -555.8 ps at SS on 3,735 of 32,063 endpoints; hold -98.0 ps at SS, -86.3 ps at FF
   * - electrical
     - fail
     - 2,098 slew misses at SS, worst 1.067 ns against 0.32 ns
   * - clocks
     - fail
     - port register skew 59.5 ps against 47.15 ps on 159 of 691; clock slew at TT 85.3 ps against 60 ps on 11 pins
   * - levels
     - fail
     - the lane's own run fails and the RTL changed since
   * - faults
     - fail, then pass
     - the broken SRAM model failed the MBIST run (and every other run), but the setting named the item ``test=mbist`` instead of ``run/test=mbist``; passes with the name fixed (``top_faults_02``)

The setup, hold and slew misses come from the flow, which repairs nothing after the tree; the ECO repair for them did not finish its route (``wla_top_eco_02``). The rtl check's miss was not traced beyond its first points. The figures are in ``runs/signoff.csv`` and the IR maps in ``runs/top_ir_VDD.png`` and ``runs/top_ir_VSS.png``.

The power check counted the commit FIFO's four SRAMs at their Liberty power, 0.247 mW each at this activity. With each raised to the 1.4 mW that the specification's IR budget assumes (``macro_mw``), the top's power is 193.59 mW against 188.99 mW (``signoff run ... --only power --out build/signoff/top_power_02``). The IR drop was not run again with it.
