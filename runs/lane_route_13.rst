Lane test-enable and SRAM clock slews, and crossbar input hold at FF, to global route
=====================================================================================

``make lane-global-route WLA_THREADS=4`` in the build folder of ``lane_route_12``, on the tree of ``cba697b`` with the changes below. Setup and hold came out worse than in ``lane_route_12`` for causes not yet traced, so the changes were not taken into the flow. The enable trees are built at the scan stitch, so the run started again at detailed placement and stopped at global route as planned. Detailed placement and the clock tree took 20 minutes, global routing 33 minutes, 17 of them in the flow's timing repair.

Where the slews were
--------------------

The misses of ``lane_route_12`` were located on its global-route database, with its own parasitics, before anything was changed.

Every register clock pin over 60 ps at SS was an SRAM clock pin (8 of 11,820 pins, 290 to 343 ps). Each SRAM is clocked through a gate of its own, an ``ICGx1`` driving the 25 fF clock pin of the macro. The flow bars the ``ICG*`` cells, so no repair could size these gates up. The next worst clock pin was 50.0 ps, in a done-tracker snapshot leaf::

   CK 342.8 u_bank/g_bank[1].g_position[3].u_sram/u_ram/clk  driver .../u_clock_gate/u_icg (ICGx1_ASAP7_75t_R), 23.9 um
   CK 295.6 u_bank/g_bank[0].g_position[0].u_sram/u_ram/clk  driver .../u_clock_gate/u_icg (ICGx1_ASAP7_75t_R), 4.7 um
   CK  50.0 u_done/g_snapshot[2].value[157]$_DFF_P_/CLK      driver clkbuf_4_3__f_u_done/snapshot_clk[2] (BUFx12), 14 sinks

Seventeen test-enable pins were over 200 ps, in four groups of the first tree level. The first fed 11 clock-gate enables spread over 170 um (both SRAM gates of position 3, the gates of write queue 3 and two packer slot gates south of the SRAM row), from a BUFx4f whose own input was already at 279 ps. The next two each fed scan flops in the pin channels on both sides of SRAMs (for example the framer's grant registers at x 87 um and write queue 0 at x 44 um, with the SRAM of bank 1, position 0 between them), and a fourth group of clock-gate enables reached 201.4 ps::

   SE 363.3 u_packer/g_slot[2].u_gate/u_icg/SE    test_enable_0_0_7 (BUFx4f), 11 loads, 170.3 um box, input slew 278.8 ps
   SE 308.5 u_bank/g_queue[0].g_entry[1].value[30]/SE   scan_enable_0_333 (BUFx4f), 12 loads, 80.5 um box, input slew 276.3 ps
   SE 286.4 u_bank/read_row_first[3]/SE            scan_enable_0_906 (BUFx4f), 11 loads, 54.9 um box, input slew 41.3 ps

The groups are formed by halving the loads by count, which ignores the SRAMs between them. Their global routes run round the macros at two to three times the box size, and on M2 and M3 (46 and 36 mohm/um) that is enough for 300 ps. The flow's slew repair at global route runs before its timing repair and the hook's pads, and a second ``repair_design`` on the finished database still found 18 nets over the limit.

The crossbar input hold misses at FF are the paths that already carry a pad. The worst, ``incoming_src[1]``, stood at -13.1 ps at FF and +17.0 ps at SS behind an HB2 pad, with 55.5 ps of setup at SS, while the rule asked for 61.6 ps to add the smallest pad. The budgets' reference register stood 20.7 ps (SS) and 17.1 ps (FF) before the mean, so sign-off, which times the ports against a register at the mean, would read these paths 17 ps better for hold and 21 ps worse for setup. Timed against the mean, the worst crossbar input had 3.9 ps of hold at FF and the worst input setup was -14.1 ps on ``grant_lsn[34]``.

Changes
-------

- The enable tree splits a group across any macro that stands between its loads, before it halves by count, and the lane gives the first level a reach of 40 um (width plus height), doubled at each level above (``flow/common/enable_tree.tcl``, ``flow/common/scan_stitch.tcl``). The top calls the trees without a reach, so only the split across macros reaches it.
- The lane's clock-tree hook sizes each SRAM's gate to ``ICGx8DC`` and puts ``BUFx2`` delay buffers ahead of its clock input until the SRAM is clocked within 5 ps of its earlier arrival (``flow/wla_lane/cts_repair.tcl``). A trial on the old database showed why the arrival must stay: with ``ICGx3``, ``ICGx5`` or ``ICGx8DC`` alone, setup at SS went to -102.7, -120.3 and -142.3 ps (TNS to -60,745 ps) on the write paths into the SRAMs.
- The global-route hook repairs slews once more after the flow's timing repair, in an incremental route.
- The hold pads of the global-route hook are chosen by their delay at the corner that misses, from the Liberty delays of each pad at SS and FF (``flow/common/hold_pads.tcl``). Each path's hold and setup are first moved by the reference register's offset from the mean, so the pads answer the slack that sign-off will read, and a pad must leave the setup margin plus 10 ps on the path's setup slack at SS with its slower edge (36 to 109 ps at SS, against 26 to 73 ps in the old table). The hook also reports the input ports against the mean and names the worst test-enable and clock pins.
- Setting the budgets again in the global-route hook was tried and dropped. It replaces input delays that carry a reference pin, which the sign-off SDC helpers refuse because OpenSTA crashes after it.

Lines from this run::

   Enable tree scan_en: level 0, 1008 BUFx4f_ASAP7_75t_R
   Enable tree scan_en: 11813 loads, 5 levels, 5 left on the net
   Enable tree test_en: 83 loads, 2 levels, 6 left on the net
   SRAM clock u_bank/g_bank[1].g_position[3].u_sram/u_ram/clk: arrival 442.6 ps, was 437.3 ps, slew 65.0 ps
   SRAM clocks: 8 gates sized to ICGx8DC_ASAP7_75t_R, 41 delay buffers
   CTS slow before repair: setup WNS -2.9 ps, hold WNS -90.7 ps
   CTS slow after repair: setup WNS 3.8 ps TNS 0.0 ps, hold WNS 10.0 ps
   CTS fast after repair: setup WNS 120.5 ps TNS 0.0 ps, hold WNS 2.2 ps
   Total          2706182        858601           31.73%             0 /  0 /  0
   GRT slow: budget reference u_bank/read_row_first[5]$_DFF_P_/CLK -33.8 ps from the mean
   GRT fast: budget reference u_bank/read_row_first[5]$_DFF_P_/CLK -29.0 ps from the mean
   GRT round 0: 65 pads, hold WNS -27.4 ps, setup WNS -77.8 ps
   GRT slow: input ports against the mean, hold 27.3 ps at incoming_data[109]$_DFF_P_/D, setup -52.2 ps at incoming_data[187]$_DFF_P_/D
   GRT fast: input ports against the mean, hold 1.6 ps at incoming_data[109]$_DFF_P_/D, setup 83.2 ps at incoming_data[187]$_DFF_P_/D
   GRT: test enables, worst slew 249.1 ps at u_done/g_snapshot[2].u_gate/u_icg/SE, 3 pins over 200 ps
   GRT: register clock pins, worst slew 88.6 ps at u_done/g_snapshot[3].value[72]$_DFF_P_/CLK, 1 pins over 60 ps
   GRT: 1277 port registers, worst -50.8 ps off the mean, 24 over 47.15 ps
   GRT slow: setup WNS -77.8 ps TNS -1740.8 ps, hold WNS -6.4 ps TNS -11.1 ps
   GRT fast: setup WNS 112.1 ps TNS 0.0 ps, hold WNS -27.4 ps TNS -1902.1 ps

The slews are much reduced. No SRAM clock pin is over 60 ps at SS any more, and the one clock pin left is a done-tracker snapshot register at 88.6 ps. Three test-enable pins remain over 200 ps, on the done tracker's snapshot gates.

Timing is worse than in ``lane_route_12``, and the run does not close the misses it was meant to. The flow's setup repair at global route started from -365.5 ps on the flush read link (``u_bank/flr_data``, from the SRAMs), against -304.8 ps before, and the hook ended at -77.8 ps, then the done tracker's snapshots at -55.2 ps. Hold repair started from -144.2 ps on the snapshot registers, against -45.3 ps, and ended at -33.4 ps on ``incoming_row[7]`` after 393 hold buffers. The budget reference of this tree stands 33.8 ps (SS) and 29.0 ps (FF) before the mean, against 20.7 and 17.1 ps, so the flow's hold repair padded the crossbar inputs for about 29 ps that sign-off will not ask for. Against the mean, hold at FF is met on every input port (+1.6 ps), but setup at SS misses by 52.2 ps on ``incoming_data[187]``. The hook's rounds placed 65 pads and left 133 paths under 20 ps because their setup could not take a pad. The port registers also miss now (24 over 47.15 ps, worst -50.8 ps). Whether the SRAM delay buffers, which keep the arrival on placement parasitics, clock the SRAMs later on global routes, and why the snapshot registers lose setup and hold, was not traced.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure, global route
     - ``lane_route_12``
     - this run
   * - setup WNS / TNS at SS
     - -28.5 / -57.5 ps
     - -77.8 / -1,740.8 ps
   * - hold WNS at SS / FF
     - +17.0 / -13.1 ps
     - -6.4 / -27.4 ps (TNS -11.1 / -1,902.1 ps)
   * - setup WNS at FF
     - 116.3 ps
     - 112.1 ps
   * - budget reference from the mean, SS / FF
     - -20.7 / -17.1 ps
     - -33.8 / -29.0 ps
   * - input ports against the mean: hold at FF, setup at SS
     - +3.9 ps, -14.1 ps (probe)
     - +1.6 ps, -52.2 ps
   * - worst test-enable slew at SS (limit 200 ps)
     - 363.3 ps, 17 pins over
     - 249.1 ps, 3 pins over
   * - worst register clock-pin slew at SS
     - 342.8 ps (SRAM), 8 pins over 60 ps
     - 88.6 ps (snapshot register), 1 pin over 60 ps
   * - port register worst offset (limit 47.15 ps)
     - 35.2 ps, none over
     - 50.8 ps, 24 over
   * - overflow
     - 0
     - 0 (607,486 um of wire, against 587,060 um)
   * - design area
     - 19,977 um2 (56%)
     - 19,995 um2 (56%)

Not checked
-----------

No detailed route, extraction or sign-off run was made, so every figure rests on global-route estimates, and the hold and setup against the mean assume that sign-off picks its reference near the mean on the routed tree. The causes of the worse setup and hold were not traced, so it is not known which of the three changes (enable trees, SRAM clock gates, or the placement that followed them) brought them. The slews are read at SS, not at TT where sign-off holds clock pins to 60 ps. The top's enable trees were not rebuilt with the split across macros. The ``clock_delay`` buffers of the port-register step had been looked up by the name given to ``insert_buffer``, which never matched, and now take its return value, but no gate needed one in this run, so that path is still unexercised.
