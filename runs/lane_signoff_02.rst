Sign-off of the routed lane
===========================

``signoff run signoff/wla_lane.toml --out build/signoff/lane_full_02 -j 8 --record`` on the database of ``lane_route_11`` (commit ``48d4625`` for the configuration and constraints), 44 minutes. The verdict was ``SIGNOFF FAIL``, but every failure was a pending row that nothing failed under any longer: the rtl, gatesim, corners and record rows are removed from ``signoff/pending``, and the verdict with the rows updated is open on slack, clocks and electrical only. The figures went into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - ``lane_signoff_01``
     - this run
   * - rtl
     - fail (merged array words)
     - pass (33 of 36,669 compare points on 20,000 random cycles)
   * - gatesim
     - fail (assertions before reset)
     - pass, 24 gate-level runs
   * - corners
     - fail (TT in no mode)
     - pass
   * - equiv, lvs, crossings, grid, drc, routing, mutants, coverage, bench, power
     - pass
     - pass
   * - IR drop at virus power, VDD / VSS (limit 0.7%)
     - pass
     - 0.539% / 0.298%, fed at the top's 624 M7 landing points a rail
   * - setup at SS
     - -80.1 ps, 159 endpoints
     - -40.1 ps, 90 of 24,579 endpoints (``u_done`` pointer to ``second_target``)
   * - hold at SS / FF / TT
     - -17.4 / -11.5 ps
     - -16.3 / -13.6 / -16.1 ps, 15 to 20 crossbar inputs (``xbi_row`` to ``incoming_row``)
   * - data slew over 200 ps at SS / FF / TT
     - 390 / 141 pins
     - 323 / 25 / 60 pins, worst 590.6 ps on the snapshot clock gates' SE pins (the ``scan_en`` tree)
   * - port buffers
     - ``scan_out[7:0]`` without
     - ``scan_out[7:0]`` without
   * - port register skew at SS
     - 63.6 ps on 15 registers
     - 47.4 ps on 5 registers (limit 47.15 ps)
   * - clock slew at TT (limit 60 ps)
     - not judged
     - 197.1 ps on 94 of 11,696 clock pins, the framer's gated grant registers

Power at SS on the virus workload is 36.07 mW, with the SRAMs counted from Liberty and ``power.macro_mw`` (an estimate). The remaining misses are the ECO stage's work: the ``scan_en`` tree into the snapshot gates (590 ps) and the framer's gated clocks need buffers, ``scan_out`` needs port buffers, the done tracker's setup and the crossbar inputs' hold need repair, and five port registers need their clock moved by 0.3 ps.
