RTL-to-netlist check of the top: the difference traced to the register mapping's polarity
========================================================================================

``signoff run`` (1.6d) restricted to ``rtl``, with configurations outside the repository that point ``files.odb`` at a database written from a netlist, on two threads beside the lane flow. The top's netlist is the synthesized netlist of the RTL of ``54083a9`` (``make top-synth`` against the placed lane's views).

The check on the synthesized netlist (``rtl_synth``)
----------------------------------------------------

``files.odb`` = the flow's ``1_synth.odb``::

   FAIL  rtl          2 of 6 items passed, 287 s
         fail outputs: 773 of 783 outputs differ from the RTL: csr_arready, csr_awready, csr_bvalid, csr_irq, csr_rvalid and 768 more
         fail registers: 13236 of 13948 registers' next states differ from the RTL: u_cfg_reset_sync.meta, u_cfg_reset_sync.rst_out_n, ...
         fail resets: 47 of 13937 registers' resets and sets differ from the RTL: u_cfg_reset_sync.meta, u_cfg_reset_sync.rst_out_n, u_core_reset_sync.meta, u_core_reset_sync.rst_out_n, u_flush_port_reset.q and 42 more
         fail macros: 2860 of 3616 macro inputs differ from the RTL

The same picture as ``top_full_02`` on the final netlist, now with the three new reset copies among the 47 registers that reset asynchronously. The ten outputs that agree are the four ``rec<i>_tready``, which come from the lanes, and six constant bits (``flush_length[3:0]``, ``csr_bresp[0]``, ``csr_rresp[0]``); every output with a top register behind it differs. The gate-level runs on the same netlist pass (``top_gatesim_01``).

The asynchronously reset registers rewritten (``rtl_mod``)
----------------------------------------------------------

A copy of the netlist in which each of the 47 ``DFFASRHQNx1`` registers stores its value the other way round (D through an inverter, an inverter behind QN, the reset on ``RESETN`` and the set on ``SETN``), the same function by the kit's Liberty::

   FAIL  rtl          3 of 6 items passed, 267 s
         fail outputs: 772 of 783 outputs differ from the RTL
         fail registers: 13278 of 13960 registers' next states differ from the RTL

The resets item now passes and ``tap_tdo``, behind the TAP's registers (all of them reset asynchronously, so all rewritten), now agrees; the rest still differs. The asynchronous resets are therefore not the cause of the mass difference: the rewritten registers agree once their stored value is inverted, and the untouched plain registers still differ. A copy with the 47 registers made plain flops with a synchronous reset (``rtl_mod2``) gives 773 of 783 again.

One register (``tiny``, outside the repository)
-----------------------------------------------

A design of one register ``r <= d`` with ``y = r & s & rst_n``, written as netlists by hand, read into a database with the kit's LEFs, and checked with the same command:

- A, the top's mapping (``flow/common/dff_map.v``): ``INVx1`` into D of ``DFFHQNx1``, QN is ``r``. **fails**: ``registers' next states differ: r``, ``outputs differ: y``.
- B, the stock mapping that the lane uses: D is ``d``, an ``INVx1`` behind QN gives ``r``. **passes** (5 of 5).
- C, as A with ``SDFHx1`` (SE and SI tied low), and D, as A with the RVT cell: fail as A.
- E, two registers (``r1 <= d``, ``r2 <= r1 ^ r2``) in the mapping of A: both registers differ.

The kit's Liberty gives these cells ``ff (IQN,IQNN) { next_state : "!D"; }`` and ``QN : "IQN"``, so QN takes the inverse of D at the clock, and A and B are the same function. The kit's own Verilog models agree: in Icarus, with ``asap7sc7p5t_SEQ_RVT_TT_220101.v``, A and B both give ``r`` = 1 after the edge that takes ``d`` = 1 and 0 after the one that takes ``d`` = 0.

Cause
-----

The check reads a register held in one of the kit's QN-only flip-flops as the complement of what the kit's Liberty and Verilog models give whenever the inversion is ahead of D, as the top's register mapping places it for every register, and it passes the same register with the inverter behind QN, as the lane's stock mapping places it. Every top register is mapped so; the check therefore sees each top register inverted against the RTL, and with them the asynchronous registers' resets and every output with a register behind it. This is a fault of the command, not of the netlist: the gate-level runs, whose cells come from the same Liberty, pass on this netlist, and the final netlist matched the synthesized one in ``equiv`` (``top_full_02``).
