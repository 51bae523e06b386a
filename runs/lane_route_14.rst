Lane clock tree traced on global routes, leaf splits and SRAM clocks reworked
============================================================================

``make lane-global-route WLA_THREADS=4`` in the build folder of ``lane_route_13``, on the flow of ``lane_route_13`` with the changes below (the flow of both runs lands in main with ``lane_route_16``). Placement was run again from the same global placement and came out identical to that of ``lane_route_13`` (same database checksum), so the two runs differ from the clock tree on. The clock tree took 8.3 minutes and global routing 47.2 minutes.

Why lane_route_13 lost setup and hold
-------------------------------------

The two global-route databases were compared register by register (the database of ``lane_route_12`` survived as a copy taken before ``lane_route_13`` ran). Clock arrivals are midway between early and late, at SS unless stated, as sign-off's mean uses them. On placement parasitics after the tree the two runs were alike: the mean register arrival was 435.7 and 432.8 ps, and every group of gated registers stood within 15 ps of it. On global routes the mean moved to 481.4 ps in ``lane_route_12`` and to 498.2 ps in ``lane_route_13`` (287.4 and 303.2 ps at FF), and the groups spread apart:

.. list-table::
   :header-rows: 1

   * - registers, mean offset from the mean arrival at SS (worst)
     - ``lane_route_12``
     - ``lane_route_13``
   * - done tracker snapshots (2,560)
     - -18.0 ps (+54.7)
     - +15.9 ps (+160.4)
   * - write queue entries (3,892)
     - +33.2 ps (+76.2)
     - +28.0 ps (+82.6)
   * - packer slots (852)
     - -14.5 ps (-19.3)
     - -49.3 ps (-62.8)
   * - ingress entries (1,160)
     - -37.9 ps (-44.2)
     - -51.9 ps (-58.8)
   * - crossbar input flops (560, ungated)
     - -8.2 ps (-28.1)
     - -16.5 ps (-46.0)

The snapshot registers moved most. Each snapshot tree has 160 sinks spread over the lane, and the clock-tree hook had given their far sinks 283 leaf buffers of their own, each hung on the input net of the sink's own leaf. That net's driver could stand far from the new buffer, so the trees' third-level nets grew to 80 to 120 um. On global routes they were partly on M2 and M3, and they had the slowest wires of the whole tree. In ``lane_route_13``, 28 of the 33 clock nets with over 30 ps of wire delay carried such leaves (22 of 26 in ``lane_route_12``)::

   net                                          wire delay  slew    HPWL      route M2/M3/M4/M5 (um)
   clknet_3_7_0_u_done/snapshot_clk[5] (r13)    153.1 ps    468.9   118.3 um  83/128/54/7
   clknet_3_7_0_u_done/snapshot_clk[5] (r12)     56.4 ps    173.5   116.7 um  0/0/117/73

Behind ``clock_leaf_85`` (placed 74 um from that net's driver), ``g_snapshot[5].value[96]`` was clocked at 438.9 ps after the tree and at 658.5 ps on global routes, 160 ps after the mean.

The SRAMs were not clocked much later against the mean. Their clock pins stood -72 to +17 ps from the mean, against -56 to +13 ps in ``lane_route_12``. The worst setup path, from the SRAM of bank 1, position 0 into ``u_bank/flr_data[115]``, lost 49.4 ps. Of that, 24.7 ps was the clock. The SRAM pin was reached 30.9 ps later, of which 20.7 ps came before its gate, on the macro tree's root net (the stage into ``delaybuf_26_core_clk`` took 99.5 ps against 79.0 ps), and 10.2 ps from the five BUFx2 and the ICGx8DC (206.2 ps against 196.0 ps for the ICGx1). The capture flop was 6.2 ps later. The other 24.8 ps was the read link's own data path, which the repair had buffered differently.

The budgets' reference is the register that stood nearest the mean when the tree's SDC was written, ``u_bank/read_row_first[5]``, 0.03 ps from it. It is an ungated register of the bank, and that group went from -0.8 to -24.3 ps of the mean on global routes while the mean itself moved with the late snapshot and queue branches, so the reference ended 33.8 ps (SS) and 29.0 ps (FF) before the mean. In ``lane_route_12`` the reference, a packer register, ended 20.7 and 17.1 ps before it. The port registers of the packer and the ingress moved early with their groups, 24 of them past 47.15 ps.

The snapshot registers capture ``sent_next``, which the ungated ``sent_count`` registers launch. With the capture clock late by up to 170 ps against the launch, hold at the start of the repair on global routes was -144.2 ps (``g_snapshot[5].value[89]``, against -45.3 ps in ``lane_route_12``). The late stage does not shrink at FF, because it is wire, while the data path does, so the hold cells were sized at FF and cost about twice their delay at SS. The worst snapshot setup path then carried three hold cells worth 359 ps at SS (HB4, BUFx2, HB4) and missed by 55.2 ps, although its own capture clock was late too (145.6 ps in the stage of ``clock_leaf_32``).

Changes
-------

- Far sinks of a clock leaf move to the nearest leaf of the same tree and depth when that leaf is within 25 um of all of them and keeps under 25 sinks. Otherwise they get a leaf buffer as before, hung on the input net of the nearest leaf of the same tree and depth instead of their own leaf's (``flow/wla_lane/cts_repair.tcl``).
- Each SRAM's gate is placed beside the macro's clock pin and sized from ICGx2 up until the pin's slew is under 50 ps at SS. All eight took ``ICGx6p67DC``. The BUFx2 delay buffers stay, now within half a buffer of the target, and the SRAMs of position 0 are left 30 ps earlier than the ICGx1 had clocked them, because their read data passes all four beat links.
- The global-route hook frees ``scan_en`` and ``test_mode`` from their case analysis for its slew repair, which otherwise passes over the test-enable nets.

Hanging the SRAMs' gates on the register tree was tried on the placed database with the clock-tree stage alone, in a scratch folder, and dropped. The gates were taken off the clock for the tree builder and hung on a register-tree net after it. Within 40 um of the SRAM row the register tree offers only leaf and fifth-level nets, which with the gate clocked the SRAMs 24 to 84 ps after the mean. With 60 um and each tap tried in turn, the SRAMs came 77 ps before to 93 ps after the mean, because the nets between those levels stand farther off. Without the SRAMs' gates the tree builder also balanced the other gates differently: the ungated registers ended about 35 ps after the mean, the port registers 39.5 ps off it, and FF hold after the stage's repair was -41.1 ps.

Lines from this run::

   Clock leaves: 177 far sinks moved to other leaves, 191 leaves added
   SRAM clock u_bank/g_bank[1].g_position[0].u_sram/u_ram/clk: ICGx6p67DC_ASAP7_75t_R, arrival 397.0 ps, was 434.8 ps, slew 47.3 ps
   CTS slow after repair: setup WNS 3.8 ps TNS 0.0 ps, hold WNS 10.0 ps
   CTS fast after repair: setup WNS 120.5 ps TNS 0.0 ps, hold WNS 2.2 ps
   [INFO FLW-0009] Clock core_clk slack -21.964
   GRT slow: budget reference u_bank/read_row_first[5]$_DFF_P_/CLK -33.6 ps from the mean
   GRT fast: budget reference u_bank/read_row_first[5]$_DFF_P_/CLK -27.4 ps from the mean
   GRT round 0: 67 pads, hold WNS -29.4 ps, setup WNS -64.8 ps
   GRT slow: input ports against the mean, hold 24.7 ps at incoming_data[2]$_DFF_P_/D, setup -48.3 ps at incoming_data[168]$_DFF_P_/D
   GRT fast: input ports against the mean, hold -2.0 ps at incoming_data[2]$_DFF_P_/D, setup 86.4 ps at incoming_data[182]$_DFF_P_/D
   GRT: test enables, worst slew 184.8 ps at u_done/g_snapshot[7].u_gate/u_icg/SE, 0 pins over 200 ps
   GRT: register clock pins, worst slew 91.4 ps at u_done/g_snapshot[8].value[74]$_DFF_P_/CLK, 3 pins over 60 ps
   GRT: 1277 port registers, worst -55.5 ps off the mean, 114 over 47.15 ps
   GRT slow: setup WNS -64.8 ps TNS -358.6 ps, hold WNS -8.9 ps TNS -8.9 ps
   GRT fast: setup WNS 113.9 ps TNS 0.0 ps, hold WNS -29.4 ps TNS -2223.0 ps

Result
------

The snapshot trees are tamer. The worst snapshot register stands 62.7 ps after the mean (160.4 ps before), 17 clock nets have over 30 ps of wire delay (33 before), and hold at the start of the repair on global routes was -57.4 ps (-144.2 ps before). The flow's repair ended at -22.0 ps of setup. The test enables meet 200 ps, and the SRAM clock pins are at 48.2 to 53.7 ps of slew at SS on global routes.

The tree's balance did not come back, though. The snapshot and queue branches still end 13.2 and 26.8 ps after the mean, the packer slots and ingress entries 46.9 and 45.4 ps before it, and 114 port registers miss the 47.15 ps limit (worst -55.5 ps). The worst setup path is now inside the register tree: from ``u_bank/read_bank``, on the half of the tree behind ``clkbuf_1_0_0_core_clk_regs``, into ``u_bank/flr_data[100]`` on the other half. The root net ``clknet_0_core_clk_regs`` joins buffers in two channels of the SRAM row, 39 um apart at y 69 um, and is routed round the row's north edge at y 126 to 130 um. It has 44.6 ps of wire and 138 ps of slew at the far buffer, whose stage took 97.0 ps against 39.4 ps on the near side, so the launch came 111 ps after the capture. The hook's second slew repair took setup from the flow's -22.0 ps to -64.8 ps. Of its 36 buffers, which carry the highest numbers in the database, 28 went onto the flush read link's long wires, without regard to timing. The worst path passes two of them (``wire11224`` and ``wire11223`` in ``g_beat[2].u_link``, 116 ps together), as it passed three BUFx4f on the same net in ``lane_route_13``.

.. list-table::
   :header-rows: 1

   * - figure, global route
     - ``lane_route_12``
     - ``lane_route_13``
     - this run
   * - setup WNS / TNS at SS
     - -28.5 / -57.5 ps
     - -77.8 / -1,740.8 ps
     - -64.8 / -358.6 ps
   * - setup WNS at the end of the flow's repair
     - -28.5 ps
     - -64.0 ps
     - -22.0 ps
   * - hold WNS at SS / FF
     - +17.0 / -13.1 ps
     - -6.4 / -27.4 ps
     - -8.9 / -29.4 ps
   * - input ports against the mean: hold at FF, setup at SS
     - +3.9 ps, -14.1 ps
     - +1.6 ps, -52.2 ps
     - -2.0 ps, -48.3 ps
   * - budget reference from the mean, SS / FF
     - -20.7 / -17.1 ps
     - -33.8 / -29.0 ps
     - -33.6 / -27.4 ps
   * - worst test-enable slew at SS (limit 200 ps)
     - 363.3 ps
     - 249.1 ps
     - 184.8 ps
   * - SRAM clock-pin slew at SS
     - 290 to 343 ps
     - 42 to 60 ps
     - 48 to 54 ps
   * - worst register clock-pin slew at SS
     - 50.0 ps (snapshot leaf)
     - 88.6 ps, 1 pin over 60 ps
     - 91.4 ps, 3 pins over 60 ps
   * - port registers (limit 47.15 ps)
     - 35.2 ps, none over
     - 50.8 ps, 24 over
     - 55.5 ps, 114 over
   * - hold at the start of the repair on global routes
     - -45.3 ps
     - -144.2 ps
     - -57.4 ps
   * - overflow
     - 0
     - 0
     - 0 (601,138 um of wire)
   * - design area
     - 19,977 um2
     - 19,995 um2
     - 19,957 um2 (56%)

Not checked
-----------

No detailed route, extraction or sign-off run was made, so every figure rests on global-route estimates. The register clock pins over 60 ps were not traced. The register-tree taps were judged on placement parasitics only. Why the root net of the register tree is routed over the SRAM row, and whether the clock nets that run on M2 and M3 do so from the first global route or from the incremental routes of the repairs, was not traced.
