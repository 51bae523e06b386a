Verification
============

The testbench ``tb/wla_tb.sv`` drives ``wla_top`` from its ports only and checks what :doc:`interface` specifies. Each of its eighteen runs is selected with ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``. The lane is tested where it stands, as ``dut.u_lane0`` to ``dut.u_lane3``. The SRAMs are simulated with the project's own models in ``tb/models/``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives and checks
   * - ``virus_workload``
     - All lanes at full rate with random payloads, every record a commit, flush always ready, acknowledgments out of order. Prints ``flush_bytes_per_cycle`` and gives the activity for power.
   * - ``odd32``
     - One 48-byte record, then 32-byte records on all lanes from an odd unit. Prints ``grants_per_cycle``. A second window moves the tail by two units first, so that the other two lanes split their records into single units, and must also reach 1.9 grants a cycle.
   * - ``ack_release``
     - Single commits with the storage engine otherwise idle. Prints ``ack_release_cycles``.
   * - ``lsn_wrap``
     - Traffic across the LSN wrap from a start LSN near 2^40.
   * - ``timer_long``
     - A timer seal followed by an 8 KB record, and the boundary-stripe case C1.
   * - ``ack_errors``
     - Early, duplicate and unknown acknowledgments, and acknowledgments in and after the cycle of a last beat.
   * - ``backpressure``
     - A full commit FIFO, random ``rel_ready`` and ``flush_tready``, ``tlast`` against the descriptor both ways, a cut length.
   * - ``registers``
     - Every register, strobes, SLVERR, read-before-write, commands on both cfg phases, counters and interrupts.
   * - ``mbist``
     - MBIST from the register file and from the TAP, IDCODE and BYPASS, MBIST refused while enabled.
   * - ``resets``
     - Each reset alone in mid-traffic, a core reset while a release waits with ``rel_ready`` low, the first access after each, all three at their minimum lengths, and resets in each cycle of a transfer between clocks.
   * - ``starve``
     - Lanes 0 to 2 stream 32-byte records, lane 3 an 8 KB one, with the buffer kept full.
   * - ``random_mix``
     - A random mix of all of the above traffic.
   * - ``reset_ports``
     - A core reset alone and a cfg reset alone, each falling between two clock edges in mid-traffic and with the AXI4-Lite bus idle. Every ready and valid of the reset's domain and ``csr_irq`` are low from the fall and in every cycle of the reset, and an access in the first cycle after each reset ends.
   * - ``enable_stop``
     - 1,000-byte records back to back with ``CTRL`` = 0 written mid-record, the descriptor taken at each cycle offset around the write. The record in progress finishes its input, is granted and logged, and the lane stops at its boundary.
   * - ``mbist_live``
     - ``COMMAND.MBIST`` with ``CTRL.ENABLE`` at 0 while segments wait for acknowledgment and tags wait in the FIFO, also from a start LSN of 2^17 or above and with sealed segments waiting on ``flush_tready``. Every record is flushed with its data and every tag released once in order, and MBIST runs and passes once the block has drained.
   * - ``release_far``
     - 40 commit records, each followed by an 8 KB record, acknowledged while ``rel_ready`` is low, then released; and a commit FIFO filled to 1,024 tags, after which the block goes on.
   * - ``tap_status``
     - ``MBIST_STATUS`` captured over the TAP while a run starts at each offset around the Capture-DR edge and while a core reset clears the result. Each capture reads the old result or done 0.
   * - ``short_among_long``
     - Each lane in turn sends 32-byte records for 3,000 cycles while the other three send records of up to 2 KB. Every record is logged where its grant puts it.

Lane testbench
--------------

The top's testbench cannot see the lane's ports, and its reservation always grants in the same phase of a round. The lane therefore has a testbench of its own, ``tb/wla_lane_tb.sv``, which drives one ``wla_lane`` at its ports and runs in the lane's sign-off as an extra bench (``signoff/wla_lane.toml``). It plays the top's part: it grants waiting requests in any cycle, at least two cycles apart, takes transfers by the ready rule of :doc:`partition`, and acknowledges every unit 3 to 40 cycles after it was taken, in sending order for each destination and position but in any order across them.

The check ``tb/wla_lane_check.sv`` follows the lane's ports as :doc:`partition` specifies them. It attributes the units of each transfer to records in grant order, using ``res_req_units``, and stops the run on any of these:

- a request of fewer than 2 or more than 512 units, more than six requests without a grant, a grant with no request waiting, or more than sixteen records granted and not done,
- a transfer that changes before it is taken, a mask that is not one unit or two adjacent units, or a unit sent to another stripe or position than its LSN gives,
- an acknowledgment on ``xbo_ack`` with no unit outstanding at that destination and position,
- ``res_done`` while a unit of the oldest record is not acknowledged, or more than 4 cycles after the acknowledgment of its last unit unless it follows the previous done pulse in the next cycle.

The bound of 4 cycles was measured. In all twelve runs of the top's testbench, with ten seeds, and in the ``traffic`` run, every done pulse came exactly 4 cycles after the last acknowledgment of its record, except one that followed the previous pulse in the next cycle (``virus_workload`` with seed 8).

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives and checks
   * - ``traffic``
     - Six steps of records of 0 to 16 or 0 to 600 bytes, grants at 20 to 95% a cycle, ready 50 to 100% high, acknowledgments within 40 and then 6 cycles. Every granted record must be done at the end. Then each destination and position in turn acknowledges slowly, and units arrive on ``xbi_*`` against credits with flush reads of the same rows, checked against a model of the write queues and SRAMs.
   * - ``mbist``
     - Writes and compares through the MBIST ports. Matching compares leave ``mbist_fail`` low, one failing compare sets all eight flags, later matching compares and reads keep them, and ``mbist_clear`` clears them.

Mutants
-------

The sign-off draw changes one operator, condition, constant or register of the RTL at a time, and a mutant is caught when a run fails or hangs. You run it with ``signoff run signoff/wla_top.toml --only lock,design,bench,mutants`` and the same command on ``signoff/wla_lane.toml``, whose draw counts the lane testbench as well. The lane's figures with the top's testbench alone bind at a release. These are the figures of the draws on the RTL of ``9b8bad2`` with the runs below:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
   * - Top
     - 28 of 30
     - 18 of 20
   * - Lane, with the lane testbench
     - 30 of 30
     - 20 of 20
   * - Lane, with the top's testbench alone
     - 22 of 30
     - 19 of 20

Before these runs the top's draw caught 27 of 30 and 17 of 20, and the lane's 28 of 30 and 19 of 20. Only the lane testbench catches faults that change the lane's timing alone, such as a framer grant pointer with bit 0 inverted (grants in the other phase of a round) or a done-tracker target that gives ``res_done`` late. These runs answer the survivors:

- ``short_among_long`` gives each lane in turn 32-byte records for 3,000 cycles while the other three send records of up to 2 KB. The long records often bring three sources into the destination lane that the short lane writes, and the crossbar then holds the short lane's source for five or six cycles. A framer that issues a header without the packer's credit (lane 1's ``header_issue``) overflows the packer's six slots there, and units land in the wrong places of the log.
- ``odd32`` measures the grant rate a second time after one record has moved the tail by two units, so that lanes 1 and 3 rather than 0 and 2 send their 32-byte records as two single-unit transfers. An arbiter that lowers source 1's ready after a cycle in which it takes and grants (``!(entries[0] && entries[1])`` in ``single`` stuck at 0) brings the rate down to 1.877 grants a cycle, below the run's 1.9.
- The lane testbench's ``traffic`` run goes on after its six steps. Each destination and position in turn acknowledges in 20 to 40 cycles while the others acknowledge within 6, for 500 cycles each, so records wait on their units at one position. A done-tracker snapshot bit stuck at 0 (``g_slice[2].at_next``, bit 10) then gives ``res_done`` for a record whose last unit there is not yet acknowledged.
- The same run then drives the lane's destination side for 3,000 cycles: units on ``xbi_*`` against seven credits per position, on rows 0 to 3 of both banks, and flush reads of the same rows at most every fourth cycle. A model of the write queues and the SRAMs predicts every ``xbi_written`` pulse with its source and every ``flr_data`` beat. It catches a bank write stuck at 1 in the SRAM chip enable (``u_bank.sram_ce``), which writes the entry at the read pointer of an empty queue, seven units old, over a newer unit of the same row, and the flush read's bank compare stuck at 1 (``u_bank.read_now``), which holds back a write to the other bank for a cycle.

Note that ``tap_status`` caught the arbiter's ready term in earlier draws only by chance. It captured less than six ``tap_tck`` cycles after a run had ended, where the interface allows the previous result. The run now captures on the seventh rising edge after it has seen the run end, and the second ``odd32`` window catches that mutant instead.

These survivors change nothing that the ports show:

- A commit-FIFO SRAM write enable stuck at 1 (``g_sram[2].select_we``) turns each refill read into a write, but the macro still returns the old word, and the row that it overwrites has just been read and is written again before its next read.
- Bit 8 of the flush sequencer's count of stripes left (``issued_remaining``) stuck at 0 never takes effect, because a segment spans at most 129 stripes.
- A done-tracker snapshot bit stuck at 1 in lane 1 (``g_slice[6].at_next``, bit 14) and the second compare stuck at 0 in lane 2 (``second_reached``) delay done pulses that follow one another by a cycle or two, so a flush read comes that much later. The interface sets no time from a write to its flush. The lane testbench catches both faults at the lane's ports, against the done bound of 4 cycles in :doc:`partition`.
- A wrong reset value in a crossbar destination register gives one valid pulse while the lane behind it is still held in reset, so the lane drops it.
- The first stage of the core reset synchronizer stuck at 1 releases the reset one cycle earlier. The specification does not fix the release latency.

The current draw holds a stuck read position and a stuck write position of the oldest-undone rings, and the last part of ``timer_long`` catches both. These survivors of earlier draws stay open, each for want of a run that reaches it: a flush sequencer headroom compare, a crossbar arbiter whose round-robin order ignores credits, a done pointer reset in lane 1 and a write-slot compare in lane 1's request queue. The fault ``tests/faults/broken_sram.patch`` breaks the SRAM model so that the ``mbist`` run must fail.

Own sign-off checks
-------------------

The ``signoff`` command does not measure the SLVT share, the utilization, clock skew across the hierarchy, timing of the flat design or unknown outputs after reset. Five scripts of the project cover these. ``make checks`` runs them all on the final databases and carries on past a miss, and ``make signoff`` runs them once every level is built. Each one prints its progress, a ``FIGURE`` line and a verdict, and exits non-zero on a miss. A missing input, a tool that stops, or a run that ends without its verdict also fails.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Passes when
   * - ``check-slvt``
     - ``scripts/check_slvt.py``
     - ``6_final.odb`` of each level
     - At most 28% of the level's logic cells are SLVT (``*_SL``).
   * - ``check-utilization``
     - ``scripts/check_utilization.py``
     - ``6_final.odb`` of each level
     - The lane is within 3 points of 53%. The top's figure is reported without a limit.
   * - ``check-skew``
     - ``scripts/check_flat.py skew``
     - Final netlist and SPEF of the top and the lane, at SS and at FF
     - ``core_clk`` arrivals spread by at most 100 ps in the functional mode.
   * - ``check-flat-timing``
     - ``scripts/check_flat.py setup`` and ``hold``
     - The same, with every mode's SDC of the top
     - Setup at SS and hold at FF have no negative slack in any mode.
   * - ``check-fourstate``
     - ``scripts/check_fourstate.py``
     - The RTL, and the top's synthesized netlist with the lane as RTL and as its synthesized netlist
     - No control output is X or Z after reset.

The SLVT share counts standard cells by the threshold suffix of their master. Fill, decap, tap and end-cap cells and macros are left out, and a master without a known suffix fails the check. Utilization is the area of the standard cells, taps and macros over the core area. Fill and decap cells are left out. The lane's band of 3 points is the one that the floorplan check holds the placed lane to.

Skew and flat timing run in OpenSTA on the whole hierarchy. The script reads the top's netlist and the lane's netlist, links ``wla_top``, finds every instance of ``wla_lane`` and reads the lane's SPEF into each copy with ``read_spef -path``. Once every netlist has its parasitics, a driver with a load and no parasitics fails the run. The SDC is read after ``clock_tree_built`` is set, so the port budgets count from the tree, and the clocks are propagated. Each level's own SDC derates its SRAMs, which have a typical view only, so the flat session derates every ``fakeram_256x128`` and ``fakeram_256x64`` by 10% each way.

The skew check takes the arrival of the rising ``core_clk`` edge at every register clock pin: the flops of the top and of all four lanes, and the SRAM clock pins. It reports each copy and the top apart and names the earliest and latest pin. Late and early arrivals are spread separately, so the derates do not add to the figure, and the larger of the two spreads is judged. The timing check opens one session for each mode and corner, because the SDC of one mode cannot be replaced in a session. It reports the ten worst endpoints and the worst path of each path group, WNS and TNS. Registers that no clock reaches in a mode are counted and printed, since their paths are not timed. On the synthesized top with four placed lanes (285,000 instances, 53,000 register clock pins) a session took about 1.5 minutes with ideal clocks and 4 minutes with propagated clocks on two threads.

The four-state simulation ``tb/fourstate/wla_fourstate_tb.sv`` holds every input at a known value from time zero, with ``rel_ready`` low so that the release port register must leave reset valid-low on its own, releases each reset after its minimum length, reads ``ID``, writes ``CTRL.ENABLE`` and reads ``STATUS``. From the release of the last reset it checks these outputs at every ``core_clk`` cycle for 400 cycles: ``rec<i>_tready``, ``flush_tvalid``, ``flush_tlast``, ``rel_valid``, ``csr_awready``, ``csr_wready``, ``csr_bvalid``, ``csr_arready``, ``csr_rvalid``, ``csr_irq`` and ``tap_tdo``. The buses that a valid qualifies (``flush_tdata``, ``flush_tkeep``, the segment fields, ``rel_tag``, ``csr_bresp``, ``csr_rdata``, ``csr_rresp``) and ``scan_out``, which carries data only in shift, are not checked. The RTL run uses the project's SRAM and clock-gate models. The netlist runs use the kit's cell models, with copies renamed for the LVT and SLVT cells in the build folder.

Each check is seen to fail on a bad input in ``tests/cases/checks/``. ``make check-selftest`` runs every script on its bad input and passes only when the script fails with its own miss line, not for another reason.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Script
     - Expected miss
   * - ``slvt_heavy.def`` (12 of 16 cells SLVT)
     - ``check_slvt.py``
     - SLVT share 75%
   * - ``utilization_dense.def`` (75% of the core)
     - ``check_utilization.py``
     - utilization 75%
   * - ``flat_bad.v`` and ``flat_bad.sdc`` (a block whose second copy gets its clock through eight buffers, a long path into the first copy)
     - ``check_flat.py`` skew, setup and hold
     - skew 180 ps at SS, setup WNS -853 ps at SS, hold WNS -75 ps at FF
   * - ``fourstate_release_no_reset.patch`` (the release port register loses its reset, so ``rel_valid`` stays unknown while ``rel_ready`` is low)
     - ``check_fourstate.py``
     - ``rel_valid[0]`` is X
   * - a missing database and a missing netlist
     - ``check_slvt.py``, ``check_flat.py``
     - the file is missing

You can point the checks at other databases with the variables in ``flow/checks.mk`` (for example ``CHECK_LANE_ODB``), and run ``scripts/check_flat.py`` on one level with ``--ideal-clocks`` before it has a clock tree. Skew needs propagated clocks and refuses that option.

Results so far
~~~~~~~~~~~~~~

No level is routed yet, so the checks have run only on the placed lane (``3_place.odb``, its netlist written by OpenROAD and its parasitics estimated from placement) and on the top's first synthesized netlist. These figures show that the scripts work at full size. They are not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Figure
     - Verdict
   * - SLVT share, lane
     - placed lane
     - 0% (13,464 LVT, 31,925 RVT)
     - pass
   * - SLVT share, top
     - synthesized top (``1_synth.odb``)
     - 30.62% (27,263 of 89,042 cells)
     - fail
   * - Utilization, lane
     - placed lane
     - 55.26% (6,627 um2 cells, 107 um2 taps, 11,236 um2 SRAM over 32,517 um2)
     - pass
   * - Setup at SS, four modes
     - synthesized top, four placed lanes, ideal clocks, no parasitics in the top
     - WNS +20.3 ps (functional, capture and MBIST), +3,755 ps in shift
     - pass
   * - Hold at FF, functional mode
     - the same
     - WNS -6.8 ps, 86 endpoints (register-file and flush inputs, not yet repaired)
     - fail
   * - Skew at SS
     - the same, clocks propagated with no tree
     - 4,463 ps
     - fail, as expected without a tree
   * - Four-state, RTL
     - RTL
     - Icarus 13 stops on ``rtl/wla_flush_gather.sv`` lines 96 to 98, a continuous assignment to one element of an unpacked array whose other elements are written in ``always_ff``
     - fail, cannot run
   * - Four-state, netlists
     - top synthesized, lane as RTL and as synthesized netlist
     - ``flush_tlast`` is X from the release of reset until the first flush beat, because its register has no reset
     - fail

Since then ``flush_tlast`` has a reset, and the RTL expressions that Icarus could not elaborate (in the gather, the reservation unit's seal sums and the lane's flush read chain) are written in forms that it can. All three four-state runs pass: on the RTL at commit ``dd69c92``, and on the synthesized top and both synthesized netlists from the runs of ``lane_route_06`` and ``wla_top_place_09``. The other figures in the table have not been measured again.
