Lane sign-off on the lane routed with the record port's reset copy
==================================================================

``make lane-signoff WLA_THREADS=8`` (``signoff run signoff/wla_lane.toml --out build/signoff/lane_full -j 8``, signoff 1.6d) on the final database of ``lane_route_26`` (commit ``a03e775``, RTL of ``54083a9``), beside the top's flow on 4 threads. 49 minutes. Verdict::

   SIGNOFF FAIL wla_lane (not signed off): 24 passed; failed: clocks, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Passed: lock, placement, size, structure, design, equiv, lvs (traced; the kit has no deck), parasitics, corners, grid, macros, coverage (100% lines and branches), crossings, bench, rtl, routing, exceptions, constrained, sdc, gatesim (24 of 24, MBIST among them), power (36.7 mW), drc, mutants (100% and 100% with the lane's own testbench; 73.3% and 95.0% by the top's bench alone, ``mut_lane``), ir (0.40%).

Failed, and what was done about it:

- clocks passes its 14 checks; it fails only because the pending row ``wla_lane:clocks`` has nothing left under it (``lane_signoff_04`` had two clock pins at 61.5 ps at TT). The row is removed.
- record: ``wire_length_um`` 498,994 against 509,811 recorded from ``lane_signoff_04``, beyond its 2% tolerance. The lane's rows of ``runs/signoff.csv`` now hold this run's figures.

Open (pending rows):

- slack: setup -71.6 ps at SS in func, capture and mbist on 93 of 24,820 endpoints, from ``u_packer/sent_valid`` into ``u_done/g_snapshot[6].value[79]``, 2.306 ns in all; hold -9.1 ps at SS, -19.1 ps at FF and -15.4 ps at TT on ``xbi_data[258]`` into ``incoming_data[258]``, and -15.3 ps at FF in shift from ``scan_in[0]``. ``rec_tready`` is no longer among the misses. Setup is worse than in ``lane_signoff_04`` (-58.5 ps) and ``lane_signoff_03`` (-24.3 ps); hold is better (-24.1 ps worst before).
- electrical: slew over 200 ps on 55 pins at SS and 11 at TT, worst 336.4 ps at ``clkbuf_0_u_done/snapshot_clk[9]/A`` (161 at SS before), and a new item: 7 ``scan_out`` ports meet logic with no buffer or pad between them.
