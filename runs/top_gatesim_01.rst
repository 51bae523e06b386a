Gate-level runs of the top on its synthesized netlist: cause of the failing register reads, and the bench's input delay
=======================================================================================================================

Runs on the top's synthesized netlist of the RTL of ``54083a9`` (``make top-synth`` against the placed lane's views, ``build/wla_lane/abstract_placed``), with ``signoff run`` (1.6d) restricted to ``gatesim`` by a configuration outside the repository that names only ``files.synth``, so the final-netlist item fails for want of ``files.odb`` and says so. Four threads, beside the lane flow.

``gs_synth``: the bench of ``545a139``
--------------------------------------

Every test group fails from all four starts (three random and all ones) on its first register reads, as in ``top_full_02``::

   fail synth/test=registers,enable_stop: fails from seed1, seed2, seed3, ones:
     BENCH FAIL: cycle 112: read of 000 returned 10

The run of ``registers,enable_stop`` from seed 1 was repeated with a copy of the bench outside the repository that prints, with ``$strobe`` at every clock edge, the AXI4-Lite read signals and the netlist's register-file flip-flops ``u_regfile.ar_ready``, ``ar_full``, ``r_valid`` and ``csr_rresp[1]`` (inverted, since the netlist stores the complement)::

   98.6480 SAMPLE arvalid 0 arready 1 rvalid 0
   100.5360 SAMPLE arvalid 1 arready 1 rvalid 0
   100.5360 arvalid -> 1 (cfg 1 core 1)
   100.5360 STROBE cfg 1 core 1 | arvalid 1 araddr 000 | ready 1 full 1 rvalid 0 | rresp_n 1
   102.4240 STROBE cfg 1 core 1 | arvalid 0 araddr 000 | ready 0 full 0 rvalid 1 | rresp_n 0
   104.3120 SAMPLE arvalid 0 arready 0 rvalid 1

``csr_read`` drives ``csr_arvalid`` and ``csr_araddr`` with nonblocking assignments in the time step of the ``cfg_clk`` edge at 100.536 ns that resumed it. At that same edge the netlist's ``ar_full`` took the new ``arvalid`` (full 1 right after the edge), while ``ar_word``, which the same handshake enables, kept its old value. The response then came one edge early with the old word's answer: SLVERR for the first read, and each later read the data of the read before it. The netlist does not answer late; the bench changed an input in the same time step as the edge that samples it, and the zero-delay netlist let two flip-flops on one edge take different values of it. The RTL's registers took the input at the following edge, so the RTL runs passed.

``gs_synth2``: the bench of ``14a6669``
---------------------------------------

The DUT's inputs pass a 100 ps continuous-assignment delay (clocks and the three resets connect directly). Result::

   ERROR gatesim      12 of 13 items passed, 720 s
           error final/build: the configuration has no files.odb (the routed database; files.def serves too)

All 12 test groups pass on the synthesized netlist from all four starts, ``mbist`` among them (48 runs). The final netlist of this RTL does not exist yet: the top has not been laid out on it, so its gate-level runs are not shown.

``signoff run signoff/wla_top.toml --only lock,design,bench -j 3`` on the same sources passes: bench 17 of 17, 63.43 B/cycle, 2.000 grants a cycle and 6 cycles from acknowledgment to release (``bench_top2``).
