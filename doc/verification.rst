Verification
============

The testbench ``tb/wla_tb.sv`` drives ``wla_top`` from its ports only and checks what :doc:`interface` specifies. Each of its twelve runs is selected with ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``. The lane is tested where it stands, as ``dut.u_lane0`` to ``dut.u_lane3``. The SRAMs are simulated with the project's own models in ``tb/models/``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives and checks
   * - ``virus_workload``
     - All lanes at full rate with random payloads, every record a commit, flush always ready, acknowledgments out of order. Prints ``flush_bytes_per_cycle`` and gives the activity for power.
   * - ``odd32``
     - One 48-byte record, then 32-byte records on all lanes from an odd unit. Prints ``grants_per_cycle``.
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
     - Each reset alone in mid-traffic, the first access after each, all three at their minimum lengths, and resets in each cycle of a transfer between clocks.
   * - ``starve``
     - Lanes 0 to 2 stream 32-byte records, lane 3 an 8 KB one, with the buffer kept full.
   * - ``random_mix``
     - A random mix of all of the above traffic.

Mutants
-------

At the top the sign-off draw catches 25 of 30 mutants and 17 of 20 in control logic, one short of the bar for all mutants. The lane's draw leaves three survivors. The survivors below change nothing that the specification makes visible at the ports:

- A wrong reset value in a crossbar destination register gives one valid pulse while the lane behind it is still held in reset, so the lane drops it.
- A commit-FIFO SRAM write enable stuck at 1 turns each refill read into a write. The macro still returns the old word, and the word it clears has already been read.
- The first stage of the core reset synchronizer stuck at 1 releases the reset one cycle earlier. The specification does not fix the release latency.
- An extra write in a lane bank writes the last unit again with the same data, and an extra read of the other bank during a flush only delays writes by a cycle.

These stay open, each for want of a test:

- ``csr_arready`` stuck at 1. A second read address offered while a read response waits for ``rready`` would show it, and the bench never offers one.
- A stuck read or write position in the oldest-undone rings. It moves the oldest undone LSN only when a lane has many records granted and not done and the flush waits on that record, which no run sets up.
- A framer that ignores the packer's credit (the crossbar takes two transfers per destination, so the bench never holds the credit at zero long enough), a done pointer reset in lane 1, a write-slot compare in lane 1's request queue, and the lane's MBIST fail-flag logic, which only shows with a failing SRAM. The fault ``tests/faults/broken_sram.patch`` breaks the SRAM model so that the ``mbist`` run must fail.
