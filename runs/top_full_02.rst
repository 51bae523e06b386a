Top sign-off on the first final database of the current RTL (partial)
=====================================================================

``make top-signoff WLA_THREADS=8`` (``signoff run signoff/wla_top.toml --out build/signoff/top_full -j 8``, signoff 1.6d) on ``wla_top_final_02`` (RTL and flow of ``6d71bd5``, lane views and GDS of ``lane_route_25``), beside the project's own checks on 2 and 4 threads and the lane's ECO route trial. The run started at 00:33 and was still in its layout checks (timing, power, IR, DRC, LVS, routing) when this record was written, 2 hours in; it ends with the stop, so the command's verdict is not on record. Its lines so far::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  structure    7 of 7 items passed, 132 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 1298 s
   PASS  bench        17 of 17 items passed, 1311 s
   PASS  coverage     3 of 3 items passed, 2429 s
   PASS  placement    4 of 4 items passed, 3779 s
   PASS  crossings    11 of 11 items passed, 3919 s
   OPEN  rtl          2 of 6 items passed, 4308 s
   FAIL  gatesim      0 of 24 items passed, 4403 s
   PASS  parasitics   3 of 3 items passed, 6104 s
   OPEN  electrical   0 of 25 items passed, 6105 s
   OPEN  slack        56 of 84 items passed, 6114 s
   PASS  corners      17 of 17 items passed, 6114 s
   PASS  grid         7 of 7 items passed, 6235 s
   PASS  mutants      2 of 2 items passed, 6463 s

- gatesim fails all 24 runs, on the synthesized and on the final netlist alike, and every run first misses on a register read: reads are answered with the previous read's data, and the first read of a run with SLVERR, for example ``cycle 112: read of 000 returned 10`` and then ``register 004 reads 57410001, expected 00000000`` in ``registers``. The same runs passed on ``top_full_01`` (RTL of ``35a9b1e``); since then the register port's ``csr_*ready``, ``csr_bvalid`` and ``csr_rvalid`` are each the AND of a register and the cfg reset synchronizer's output, where they were register outputs. The bench samples the port in an ``always @(posedge cfg_clk)`` block with blocking assignments; if the simulator evaluates that block after the gate that forms ``csr_rvalid`` has taken the new ``r_valid``, the bench takes a response one edge early with the old data, which is the pattern seen. This cause is inferred from the pattern and has not been shown by a run; the netlist's own equivalence with the synthesized netlist passes (equiv).
- rtl (the command's fault listed in signoff/pending since ``top_full_01``) again reports the 44 asynchronously reset registers as different, and with them the outputs ``csr_arready``, ``csr_awready``, ``csr_bvalid``, ``csr_irq`` and ``csr_rvalid`` first; with gatesim failing on the same ports, the row no longer claims the difference for the command alone.
- slack: setup -477.2 ps at SS on 3,654 of 32,779 endpoints (381.1 ns in all), from the arbiter's request mask into lane 2's destination selects; recovery -47.0 ps at ``g_lane_reset[3].u_copy``; outputs -61.5 ps on ``flush_tvalid`` from the core reset synchronizer; hold -21.4 ps at SS on one scan input of the flush gather.
- electrical: 2,167 pins over the slew limit at SS (worst 980 ps at ``clkbuf_0_tap_tck/A``) and 365 at TT, one pin 9.3 fF over its capacitance limit.
- mutants: passes (2 of 2 items) with the notes of the survivors.
