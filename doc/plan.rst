Nontronite-WLA design plan
==========================

Nontronite-WLA assembles the write-ahead log of a database offload accelerator. Four lanes take records from the host DMA complex, frame each one with a header and a CRC32C trailer, and write it into a 128 KB circular log buffer at an LSN that the top grants. The top closes the log into segments of up to 8 KB, streams each sealed segment to the storage engine, and releases a commit tag once the storage engine has acknowledged every segment up to that record. The block is built in ASAP7 for 1.06 GHz as four hardened lane partitions and a top level.

This plan is the specification of the block. What is seen at the ports and registers is in :doc:`interface`, the lane boundary in :doc:`partition`, and the protocol model in :doc:`protocol_model`.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - Macros
   * - Lane partition
     - ``wla_lane``
     - ``u_lane0`` to ``u_lane3``
     - 22,000 each
     - 8 x ``fakeram_256x128``
   * - Top
     - ``wla_top``
     - one
     - 17,000 to 21,000 own
     - 4 x ``fakeram_256x64``, 4 x ``wla_lane``

The locked ceilings are 44,000 cells for the lane and 34,000 for the top, judged at 1.5 times. The size parameter is ``WQ_DEPTH``, the number of stripes of write queue in a lane beyond the units that the crossbar holds in flight, 1 to 4 with 2 planned. It is the default of the lane's parameter and part of the crossbar's credit count, both taken from ``wla_pkg``, and the top never overrides it because the lane is hardened. A deeper queue absorbs more bank conflicts between flush reads and writes. It does not raise the peak rate, which the crossbar and the banks set.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Use
   * - ``core_clk``
     - ``core_clk``
     - 0.943 ns
     - Datapath and MBIST, both levels
   * - ``cfg_clk``
     - ``cfg_clk``
     - 1.886 ns
     - AXI4-Lite and the register file
   * - ``tck``
     - ``tap_tck``
     - 20 ns
     - TAP

``cfg_clk`` is ``core_clk`` divided by two outside the block. Its rising edges coincide with every other rising edge of ``core_clk``, so paths between the two are timed as synchronous and their insertion delays must be balanced. The constraints allow 40 ps of skew between the two pins either way as uncertainty on these paths. The core side learns the cfg phase from a toggle flop on ``cfg_clk``, and takes each register command exactly once on the first core edge of a cfg cycle. ``tck`` is asynchronous. Its crossings use two-flop synchronizers (``wla_sync``) and a request and acknowledge handshake.

Each domain has its own active-low reset, asserted asynchronously and released on its own clock: ``core_rst_n``, ``cfg_rst_n`` and ``tap_trst_n``. The top synchronizes ``core_rst_n`` and hands it to the lanes as ``rst_sync_n``. Each lane and each top unit takes the synchronized reset through a distribution register of its own, and each lane's MBIST broadcast register shares the lane's. The lanes' registers are cleared asynchronously by ``core_rst_n`` as well, so each lane closes ``rec_tready`` at the reset's fall, and they stay off the scan chains like the synchronizers. The commit FIFO and its MBIST broadcast register stand at the east end, beyond one cycle's reach from the synchronizer at the west pins, so they take the control unit's register through one more. They leave reset a cycle after the rest of the core, which no port can see, because the FIFO's first entry follows the first grant after ``CTRL.ENABLE``. Datapath flops use synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset. The ports that accept transfers (``rec<i>_tready``, ``flush_tvalid``, ``rel_valid``, and on the cfg side the AXI4-Lite readies, valids and ``csr_irq``) pass one gate with the asynchronously asserted reset after their registers. On the core side that reset comes from a copy beside the port's pins, which its reset clears: each lane's ``u_port_reset``, cleared by ``rst_sync_n``, and the top's ``u_flush_port_reset`` and ``u_release_port/u_port_reset``, cleared by ``core_rst_n``, so no port path starts at the synchronizer or crosses the lane. The cfg side takes the cfg synchronizer's output, which stands beside the register pins at the west end. :doc:`interface` gives the minimum length of each reset and what a reset of one domain alone does.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``, ``cfg_clk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 0.943 ns, 1.886 ns
     - 0
     - 0
   * - ``shift``
     - 5 ns each
     - 1
     - 1
   * - ``capture``
     - 0.943 ns, 1.886 ns
     - 0
     - 1
   * - ``mbist``
     - 0.943 ns, 1.886 ns
     - 0
     - 0

Clock gates are ASAP7 ``ICGx1`` cells behind ``wla_clock_gate``. Their test enable is ``scan_en | test_mode``, so every gated register is clocked in shift and capture.

Log layout
----------

An LSN is a 40-bit byte address. Every record starts on a 16-byte unit, and LSN bits select where each unit lives in the buffer.

.. list-table::
   :header-rows: 1

   * - LSN bits
     - Meaning
   * - [5:4]
     - Unit within a 64-byte stripe, which is the SRAM position within a bank
   * - [7:6]
     - Lane that owns the stripe
   * - [8]
     - Bank within that lane
   * - [16:9]
     - SRAM row

Consecutive stripes rotate over the four lanes, and each lane alternates banks every fourth stripe. A bank is four 128-bit SRAMs side by side, so one stripe is one row of one bank, and a write of any subset of units uses only those SRAMs.

The LSN wraps after 2^40 bytes, about 16 s at full rate. Every LSN order in the block is therefore a serial comparison modulo 2^40. It gives the true order for two LSNs less than 2^39 bytes apart, and every pair that the block compares is that close unless a commit tag waits at the release while about 8 s of log at full rate pass. The first LSN after a core reset comes from ``START_LSN``.

Data flow
---------

Record input and lane
~~~~~~~~~~~~~~~~~~~~~

The first beat of a record is a descriptor with the payload length, so a lane requests its LSN range before the payload arrives and streams the payload without storing the whole record. The lane pipeline is an 8-beat ingress FIFO, a request queue of up to six records without a grant, the header build on grant, CRC32C over 16 bytes a cycle in two stages, the stripe packer, and the crossbar source. The receiving side of each lane has the crossbar input, one write queue per SRAM position, the two banks and the flush read port.

A lane emits one unit a cycle while it holds a granted record. The units of a record pass beside the two CRC stages, so the trailer follows the last payload unit without a gap and 32-byte records stream at one every two cycles. A record of 7 or more payload beats fills the 8-beat ingress FIFO, so the next descriptor enters the lane too late for its grant to come before the trailer, and grants reach a lane only every other cycle. The lane therefore idles one cycle after such a record when its trailer leaves in a cycle that could have taken a grant. In a run of records of one length this happens after every record with an odd number of payload beats from 7 on, which then takes 3 + ceil(L/16) cycles instead of 2 + ceil(L/16) for L payload bytes, for example 16 cycles for a 200-byte payload.

Reservation
~~~~~~~~~~~

Each round of two cycles takes at most one waiting record from each lane, forms the exclusive prefix sum of their lengths in lane order onto the tail LSN, and grants each record its start LSN. The tail register, the prefix sum and the seal decision form a loop that closes in exactly two cycles and is not pipelined further. Four grants a round give two records a cycle, which matches four lanes of 32-byte records.

A record that would cross the open segment's 8 KB limit seals the segment at the current tail and starts the next one, so the log has no gaps and no record spans two segments. At most one seal happens in a round. A record waits while the buffer lacks room, while its new segment's ID is still in use, or while the commit FIFO is full for a commit record. While a record waits for one of these, no later record of any lane is granted, and the claim rotates among lanes refused in the same round. Without this rule, a lane with a long record can wait forever while short records from other lanes take every freed byte.

The first cycle of a round takes the queue heads and registers their prefix sums, the sums' compares with the segment size and with the open segment's room, and each lane's refusal for commit FIFO room and segment ID, once for a record that opens a segment by a seal at its start and once for one that does not. The sums of three and four lengths are kept in carry-save form, and each compare is the carry out of one more carry-save step with a constant or with the room's complement, so no compare waits for a full sum. Which heads the first cycle may take comes from a registered flag per lane, set from a second copy of the queue's occupancy. The enable is not in it, so every record whose descriptor a lane has taken is granted after ``CTRL.ENABLE`` falls, while the lanes stop taking descriptors. The second cycle finds the seal point from the registered compares, selects the refusals, grants the lanes ahead of the first blocked one and moves the tail. The sealer compares both possible next ages of the open segment with the seal timer from registered values, so the round's grants only select the result.

Crossbar
~~~~~~~~

The crossbar in the top carries writes of up to two units of one stripe from the lane that built them to the lane that owns the stripe. Each source lane offers one transfer a cycle into a holding FIFO of three entries in the band. One round-robin arbiter serves all four sources and destinations. It stands in an exclusive region at the centre of the band together with the four holding FIFOs and the acknowledgment registers, since placement left to itself keeps each holding FIFO beside its own lane, where its input wires come from. Each destination's select is placed freely between the centre and its lane. As a holding entry takes a transfer, the arbiter takes the transfer's request (destination lane and unit mask) from the lane's outputs into a register of its own, so requests go one cycle ahead of data. From these requests, its credits and its pointers the arbiter grants the sources and sets the destinations' select registers, through which a source's bus goes straight into the destination lane's input registers in the next cycle.

Every crossbar wire runs between a lane and the centre of the band, at most about 420 um, so none crosses more than half the strip. A path across the whole strip spends most of the period on wire and cannot also carry a lane's output and the arbitration in the same cycle. No grant crosses the strip and back, so the loop of request, grant and hold enable stays within one cycle.

.. list-table::
   :header-rows: 1

   * - Wire
     - Starts at
     - Ends at
   * - ``xbo_valid``, ``xbo_lane``, ``xbo_mask``
     - Lane flop at the pin
     - Arbiter's request, holding-state and ready registers, and the holding FIFO's write pointer and select
   * - ``xbo_bank``, ``xbo_row``, ``xbo_data``
     - Lane flop at the pin
     - Entries of the source's holding FIFO
   * - ``xbo_ready``
     - Arbiter's ready register
     - Lane flop at the pin
   * - Grant to a destination
     - Arbiter's registers, through its grant logic
     - Destination's select registers below the lane
   * - Source bus
     - Head register of the holding FIFO
     - Lane's ``xbi_*`` flops, through the destination's select below the lane
   * - ``xbi_written``, ``xbi_written_src``
     - Lane flop at the pin
     - Arbiter's credit return register and the acknowledgment registers
   * - ``xbo_ack``
     - Acknowledgment register
     - Lane flop at the pin

The three holding entries of a source form a FIFO. Its head entry holds the oldest transfer and drives the source's bus with no logic in between, so every bus wire from the centre starts at a register. The two entries behind the head form a ring. The head loads from the older of them, or from the lane when both are empty, in the cycle after its transfer has been sent. The arbiter always grants the oldest transfer of a source, so that transfer is in the head in the cycle after its grant, and the rate and latency are those of the earlier buffer that selected the granted entry onto the bus. A destination takes a source's bus only where its registered select is set, which happens only in the cycle after that source's grant to that destination, so it ignores whatever the bus carries in other cycles.

The holding FIFO follows the arbiter's waiting flags, which hold exactly its transfers other than the one being sent. A transfer taken while no entry waits goes into the head and any other into the ring entry that the write pointer names, and the head loads from the ring while one is sent and an entry waits. The head's select is a register of the source, set one cycle ahead from the grant, the waiting flags and the take. ``xbo_valid`` reaches the centre after about 430 um of wire, late in its cycle, so it enters only the arbiter's holding state (the waiting flags, the tail pointer, ready and the head request's destination), the ring's write pointer and the head's select, each through a few gates into D, and no clock gate sees it. The clock gates of every entry are enabled from registers alone: the head loads in every cycle in which it is sent or empty, the ring entry that the write pointer names in every cycle unless both ring entries hold transfers that stay, and the arbiter's request entry that the tail names in every cycle. The take then only decides whether an entry holds a transfer, and an entry that holds none is never read. Each holding FIFO keeps its own copy of the registered ready for the take.

The lane registers ``xbo_ready`` at its pin, so that its output load and clock gates see only lane registers. A transfer is therefore taken in a cycle in which ``xbo_valid`` is high and ``xbo_ready`` was high in the cycle before, and the arbiter registers each ready once more to take transfers by the same rule. The band raises ready only while at most one of the three holding entries waits. The transfer taken in that cycle then fills a second entry, and the one that the lane may still send in the next cycle, before it sees ready fall, finds the third. A source that is granted in the cycle after each take has one entry waiting at a time, so its ready stays high and it sends a transfer every cycle. The third entry and its request register in the arbiter cost the band less than a skid register and its select would cost each of the four lanes.

A destination takes one unit a cycle at each SRAM position, so it takes transfers from several sources in one cycle if they write different SRAMs. The arbiter orders the sources that ask for a destination in round-robin order, starting after the source that was first in the previous grant, and grants every source that has credits unless a source ahead of it that also has credits wants one of its SRAMs. Records that start on an odd unit split most transfers into single units, and several transfers a destination keep four such lanes at full rate.

Arbitration starts at flops, so that a grant is a short path from the arbiter's own registers. Each source's head request has a register beside the three holding entries, and each destination position has a flag for a missing credit. The grants are those of a select from the head entry in the same cycle. The order of the sources and the pairs of sources that share a position come from registers alone and settle while the credit flags are matched. The unit mask is kept twice, once for the arbitration and once for the destination selects and the positions in use. The grants end only at the destinations' select registers, the arbiter's holding state, its lead and the credit flags and spend registers. The credit counts take a spent credit one cycle late from the spend register, and a destination's ``xbi_valid`` and ``xbi_src`` are decoded from its select register by one gate each.

.. list-table::
   :header-rows: 1

   * - Register
     - Holds
     - Loaded
   * - Head request, per source
     - Destination lane (one-hot, zero while the head entry does not wait) and unit mask of the head entry
     - When the source is granted, from the entry behind the head, or from the lane when no entry waits behind the head. In every cycle in which no entry waits, from the lane, with the destination set only by a take
   * - Lead, per destination
     - One-hot source that comes first in the round-robin order
     - After every cycle with a candidate, to the source after the first candidate
   * - Credit count, per destination position
     - Credits left, plus the one spent in the previous cycle
     - Every cycle, with the registered return and the spend register
   * - Spend, per destination position
     - The position was in use in the previous cycle
     - Every cycle
   * - No-credit flag, per destination position
     - The position has no credit and none returns in this cycle
     - Every cycle, from the count's next state, this cycle's grant and the return that the arbiter registers in the same edge

Credits per destination position bound what is sent to the lane's write queues. They cover the five units that the loop from grant to returned credit holds in flight plus ``WQ_DEPTH`` units of queue, and the queue has an entry for every credit (:doc:`partition`). A position therefore takes a unit every cycle while its bank is free, whatever ``WQ_DEPTH`` is. The destination reports each unit written into its bank, and the source lane counts these per destination and position. A lane reports a record as done once every unit of it is written.

Flush
~~~~~

The flush sequencer takes sealed segments in order and reads their stripes in LSN order, one a cycle across the lanes, so each lane serves one stripe every four cycles over its 128-bit link. It reads a stripe once every unit of the segment being flushed in that stripe lies below the oldest granted record that is not yet done. A segment sealed by the timer therefore does not wait for a long record that follows it.

A stripe shared by two segments is read once for the first segment. Its units of the second segment are kept in the gather stage only if they were already below the oldest undone record when the stripe was read. Otherwise the stripe is read again once those units are done, so a kept copy never holds data from before the second segment's write. The gather stage builds 512-bit beats packed from the segment's start, and the sustained rate is L / ceil(L/64) bytes a cycle for segments of L bytes. After a stall of ``flush_tready`` that fills every gather slot, the refill reads land later than the kept stripes of short segments last, so the egress loses a few cycles once before it returns to that rate (:doc:`interface` gives the bound). A flush read has priority over a write to the same bank, and the write queue absorbs the delay. The buffer space of a segment is free once its last beat is accepted.

The sequencer keeps only the length of each sealed segment. Segment IDs are issued in sequence and each segment starts where the one before it ended, so the flush side counts IDs and adds lengths, starting from the start LSN of the first segment sealed after a core reset.

The gather stage holds two stripes for each lane. Each unit that a lane returns is written straight into one of that lane's two slots, so the lane's output register is the only register on the link. A beat takes the oldest stripe of one lane and the oldest of the next, and a slot is freed when its stripe is used up, which for a kept stripe is after the second segment's first beat. The sequencer reads into a freed slot in the same cycle, so the eight cycles from a read to its beat fit in two slots a lane at one stripe a cycle. The gather decides the release late in that cycle, after its beat, so the sequencer forms its next state from its own registers both with and without an issue, and the release only selects one. Whether a stripe lies wholly below the oldest undone record is known a cycle ahead: each of the four stripes that can come next (this one, the one after it, and the first two of the next segment) is compared with the undone LSN as it is registered, and the select that picks the next stripe picks its flags and its lane in one-hot form. The gather keeps its beat's lane in one-hot form too, so the release waits on no lane decode.

The egress beat register at the pins holds each beat until it is accepted. A skid register behind it takes the beat that was already on its way when ``flush_tready`` fell. Only these two registers and the valid flags beside them see ``flush_tready`` in the cycle it arrives. The skid flag is kept in four copies, one for each 128-bit quarter of the beat, because one flag took six buffers to reach the 576 selects in front of the beat register. The gather and the sequencer move on registered state, so no path runs from the pin into their pointers or credits.

Acknowledgment and release
~~~~~~~~~~~~~~~~~~~~~~~~~~

The scoreboard records each acknowledged segment and moves the durable watermark over contiguous acknowledged segments only. A segment ID is reused only after the watermark has passed it. A segment is outstanding from the acceptance of its last beat to its first acknowledgment, and every other acknowledgment is counted as an error and ignored. This keeps a stale acknowledgment, for example one from before a core reset, from releasing tags whose data is not durable.

The commit-waiter FIFO holds 1,024 entries of a 24-bit tag and an end LSN in four 256x64 SRAMs, one entry in each SRAM in turn. Entries are written in LSN order as records are granted. The granted entries and the round phase pass one register stage on their way from the reservation unit at the centre to the SRAMs at the east end, about 500 um, so the whole FIFO runs one cycle behind the grants. The reservation unit counts an entry as used from its grant, so the stage needs no room of its own. The grants are ranked and routed to their SRAMs in front of that stage, so behind it each SRAM takes its write data through one AND-OR. The route uses the write pointer as it stands, which is the pointer of the write, because commits come at most every other cycle and the stage is empty when they arrive (an assertion checks this). Each SRAM writes on even cycles and reads on odd cycles, which matches two commits a cycle. The room that a pop frees in the head buffer counts for the read issued in the same cycle, and the release decides its pops late in the cycle. The FIFO therefore forms the read count and its counters for each pop count from zero to four, and the pop count selects one set. The bypass flag of the next cycle is formed the same way and kept in one register for each bank, since each copy selects the inputs of that bank's two head-buffer entries. A head buffer of eight entries, two behind each SRAM, with a bypass for a nearly empty FIFO, releases up to four tags a cycle once their end LSN is at or below the watermark. At two commits a cycle the FIFO covers about 512 cycles, so full rate holds while the storage engine acknowledges within about 250 cycles.

A segment ID stays in use until the watermark passes it, so the 16 IDs of at most 8 KB span at most 128 KB from the watermark to the tail, and the watermark moves by at most 128 KB in a cycle. Every segment that waits for flush or for the watermark, every undone record and every commit entry that is not yet durable therefore lies within 128 KB of the watermark or the tail, however long ``rel_ready``, ``flush_tready`` or the acknowledgments are held off. A durable commit entry is the exception, because it can wait for ``rel_ready`` while the watermark moves on by any distance. The units keep these LSN bits, and the rest of each value follows from the watermark or the tail:

.. list-table::
   :header-rows: 1

   * - Unit
     - Bits kept
     - Distance covered
   * - Scoreboard (segment ends, watermark step)
     - [17:4]
     - A segment end at most 128 KB past the watermark
   * - Flush sequencer (segment end, stripe, oldest undone record)
     - [18:4]
     - Within the 128 KB buffer
   * - Oldest undone record
     - [16:4], distance [17:4]
     - 32 bytes to 128 KB below the tail
   * - Commit FIFO SRAM word
     - [39:4]
     - Less than 2^39 bytes from the watermark
   * - Commit FIFO head buffer
     - [17:4] and a durable flag
     - An entry not yet durable, at most 128 KB past the watermark

The watermark itself is a full 40-bit register, whose upper bits step when the kept bits wrap. A record can start exactly 128 KB below the tail, where its kept bits equal the tail's, so the undone unit marks that distance with a fourteenth bit.

Each commit entry is compared on its whole end LSN once, as it leaves its SRAM. From then on it is compared on the kept bits in every cycle, and a durable flag beside it in the head buffer keeps the first durable result. That compare is exact because the entry was not yet durable in the cycle before. A register beside the FIFO holds the whole watermark of the cycle before. A new entry's segment took a free ID before its grant, against a watermark no newer than that register, so the entry ends at most 128 KB past it and takes its upper end bits from the register's, one higher where bit 17 is set in the register and clear in the end.

The release is split between the band and a port stage at the pins. The head buffer compares its entries with a copy of the watermark's bits [17:4] (``u_watermark_copy``), which loads in the same edge as the scoreboard's watermark register, so the wire from the scoreboard at the centre towards the commit FIFO, about 450 um, runs ahead of a register. The whole compare after the SRAM read takes the same register of the cycle before. The copy skips the start LSN, which comes from the register file at the west end, so it lags the watermark in the one cycle after a start load, while no entry can wait yet. The release unit in the band pops up to four entries whose durable flags are set into its group register, oldest in slot 0, and sends each group for one cycle. The port stage (``wla_release_port``, instance ``u_release_port`` of ``wla_top``) stands at the ``rel_*`` pins, about 140 um up the channel from the band. It holds the port register that drives ``rel_valid`` and ``rel_tag`` and one skid entry behind it, and takes the core reset through a register of its own beside the pins. Every wire between the two starts at a register on one side and ends at a register input on the other:

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Use
   * - ``group_valid[3:0]``, ``group_tag[95:0]``
     - band group register
     - port register and skid entry
     - A popped group, valid for one cycle.
   * - ``group_credit``
     - port stage register
     - band credit register
     - A group left the port in the last cycle.
   * - ``evt_releases[2:0]``
     - port stage register
     - counters, and a band register ahead of the reservation
     - Tags taken at the port in the last cycle.

The band sends a group only while it holds a credit. It has two credits after reset, one for each entry of the port stage, and each send spends one. The port stage returns a credit in the cycle after each group leaves the port (``rel_valid[0]`` and ``rel_ready`` high), and the band registers that pulse before it counts. The pop therefore depends on band registers alone, and the commit FIFO's read logic never waits on the channel's wire.

A group that reaches the port stage goes to the port register when that register is empty or taken in the same cycle and the skid entry is empty. Otherwise it goes to the skid entry, which moves to the port register when the port register is taken. The two credits guarantee that a group never finds both entries full. The clocks of both tag registers are enabled from the port stage's own flags and ``rel_ready``, so a group from the band passes only the select in front of a register, and ``rel_ready`` reaches nothing outside the port stage.

The loop from a send to the next send on its credit takes four cycles: the band's group register, the port register, the credit register in the port stage and the credit register in the band, which the next pop already uses. Two credits therefore carry one group every two cycles while ``rel_ready`` is held high, up to four tags every two cycles. This matches the commit FIFO, whose SRAMs read on odd cycles only and so refill the head buffer with at most four entries every two cycles, and it matches the grant rate of two commit records a cycle. Two groups can follow each other in consecutive cycles, and the band then waits two cycles for the first credit. A third credit would need a second skid entry, about 100 more flops and a three-input select at the port, for a rate that the refill cannot sustain. Entries that become durable while the band waits for a credit collect in the head buffer, so the groups of a long burst are full.

Both sides take the core reset through one register from the synchronizer, so they enter and leave reset in the same cycle. A group or credit on the channel when the reset starts is dropped on both sides, and after the reset the band holds two credits and both port entries are empty. ``rel_valid`` is low during the reset even while ``rel_ready`` stays low through it.

An acknowledgment passes the acknowledgment port register, the scoreboard, the watermark register, the head buffer's durable flags, the group register and the port register, 6 cycles in all. The first group after idle finds both credits in the band, so it never waits for the loop.

Registers, TAP and MBIST
~~~~~~~~~~~~~~~~~~~~~~~~

The register file on ``cfg_clk`` holds control, the seal timer, the start LSN and the interrupt enables. Counters, sticky error flags and status live on ``core_clk`` and are read over the synchronous path. The TAP holds IDCODE, BYPASS and two MBIST instructions. The MBIST controller runs March C- on all 36 SRAMs at once, broadcasts operation, address and data background to the lanes through registers below each lane, and collects one fail flag per SRAM.

Floorplan
---------

The top is an east-west strip of about 5:1 between the host DMA complex on the north and the storage engine on the south. The four lanes stand in a row along the north edge, lane 0 in the west, with plain channels of at most 12 um between them. A band along the south edge holds the top's own logic. From west to east it holds the register file, TAP and MBIST controller, then the crossbar's destination selects between their lanes and the centre, and at the centre the crossbar's arbiter and holding FIFOs, the reservation unit, sealer, scoreboard, flush gather, commit head buffer and egress. Two exclusive regions at the centre keep together the groups whose own paths must stay short: the reservation unit with the sealer, which close the tail loop, and above them the crossbar's arbiter, holding FIFOs and acknowledgment registers. Buffers that the repairs and the clock tree insert inside a region join the region's group before each legalization, since the legalizer otherwise moves them to the region's edge. Each lane's MBIST broadcast register and reset copy stand under the lane's MBIST pins, and the release group registers halfway between the commit FIFO and the release port stage. The four commit-FIFO SRAMs stand at the east end beyond lane 3's crossbar registers, so they take no tracks from the crossbar span. The commit-release pins sit on the north edge at the channel between lanes 1 and 2, and the release port stage (``u_release_port``) is placed in that channel beside them.

Long nets that cross the strip should run on M4 and M6, because M2 is too slow over 700 um. The first count took about 1,072 crossbar wires and 256 flush wires past the centre, plus control, and asked for a band of at least 70 um. A global route of the placed top found 3,296 nets across the centre line, since the crossbar's destinations and the gather stand at the centre as well, and overflowed a 72.9 um band (design review E6). The band offers 47.3 M2, M4 and M6 tracks per um after the router's adjustment, so leaving 30% for local wiring takes 99.5 um. It is 370 rows (99.9 um) high. The outline is 1,208.0 x 241.38 um, a 5:1 strip, with the lane row in the middle of the core. The register file, TAP and MBIST controller take the west end, and the commit-FIFO SRAMs still end under lane 3's east edge, because 60 um further east the release paths into the commit FIFO missed by up to 231 ps. The die area is fixed when the RTL is frozen.

Inside a lane the eight SRAMs stand in one row. Their pins are on the west edge on M4, so they are placed in mirrored pairs that face a shared pin channel. Ingress, CRC and packing lie north of the SRAM row, towards the record pins. The crossbar ports, write queues and flush port lie south of it, towards the band.

Over the SRAM row a lane has no horizontal routing layer outside the pin channels, because the macros block M2 and M4 and M5 runs north to south. A wire between two channels at the height of the row must therefore go round it, north or south. The lane's clock enters at the centre of the south edge and drives four buffers in the south strip, one under each pin channel. Each buffer takes every clock sink of its slice of the lane, from the middle of the SRAM pair west of its channel to the middle of the pair east of it, and the tree builder builds each slice's tree on its own. Each register clock gate is first moved into the slice that holds most of its registers. No clock net of the main tree then joins two channels at the height of the row, so the tree is balanced on the wire lengths that the router will use. Only the framer's grant gates, whose registers placement spreads over two channels, keep one such net each for their smaller share.

The sizes derived from synthesis are recorded in the README with the run that gave them.

Power and IR drop
-----------------

Lanes route signals on M2 to M5 and carry their grid on M6, with supply pins on M6. The top routes signals up to M7. M8 and M9 carry power from a 50 um bump array with alternating VDD and VSS bumps, and the top's M7 straps connect down to the lanes' M6 pins.

The target is a static drop of at most 3% of the supply at 1.25 times the power-virus power. Static drop scales with current, so this is 2.4% at the virus power, which sign-off measures. The drops of the two levels add, so the budget is shared as 1.7% for the top (bumps to lane pins and the band's cells) and 0.7% for a lane (its pins to its cells). The top's analysis is fed at the bumps only. A lane's own analysis is fed where the top's M7 straps land on its M6 pins, so the current along M6 between landings is counted in the lane.

SRAM power for IR is 2.4 mW for each 256x128 and 1.4 mW for each 256x64. Each SRAM wrapper gates the macro's clock while chip enable is low, so the Liberty power follows the activity, and the difference to these figures is added per macro.

Timing budgets
--------------

All targets are at SS (0.63 V, 100 C) with 5% OCV, with hold also at FF. Setup uncertainty is 28 ps and hold uncertainty 8 ps in every mode. Port delays outside the block are 380 ps for ``rec*`` and ``rel_*``, 425 ps for ``flush_*`` and ``ack_*``, and 940 ps for ``csr_*`` against ``cfg_clk``. Every top-level port is registered next to its pin, and the ports that accept transfers pass one reset gate after their register. The release port stage stands at its pins, so ``rel_ready`` passes a few gates into its registers and their clock gates. The wires down the channel between the port stage and the band start at registers and end at register inputs in both directions. Every path between a lane and the band starts or ends at a register inside the lane next to its pin, so a lane's port budget is a fixed share of the period. The band registers these paths on its side as well, except the crossbar's data bus, which runs from the head register of a source's holding FIFO at the band's centre through the destination's four-input select into the destination lane, at most about 420 um of wire. The lane takes ``xbi_*`` on plain flops beside its pins, with no enable and no clock gate, so its side of this path is a pin buffer, a setup time, the spread of the lane's clock and the 5% OCV on its insertion delay, taken once for setup and once for the hold buffers on these inputs. The lane keeps 25% of the period and the band's side takes 75% (707 ps). ``xbo_ready`` runs from the arbiter's register at the centre to a lane flop at the pin, so it can take the same share. The crossbar's requests and write reports run from a lane's pins through a few gates into the registers of the arbiter and of the acknowledgments at the centre, and no crossbar wire crosses more than half the strip. Core clock skew must stay within 100 ps across the hierarchy, and at most 28% of the cells of each level may be SLVT.

Test
----

There are eight scan chains at the top. Each runs through all four lanes (eight chains each) and then the top's own flops, with lockup latches where a chain changes clock. No chain ends on the first stage of a synchronizer. MBIST must pass on all 36 SRAMs on the final netlist. MBIST results in simulation rest on the project's own SRAM models, which write plainly and give X only where the macro gives no data.

Verification
------------

The self-checking testbench ``tb/wla_tb.sv`` is written from :doc:`interface`. It checks properties that hold for any legal timing: every record appears once in the flushed log with its header, payload and CRC, records of a lane stay in order, the log is gap-free and no record spans two segments, segments and beats follow the egress rules, and every commit tag is released once, in LSN order, after the watermark covers it. The reference model in ``model/`` computes the same framing and CRC in Python.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Goal
   * - ``flush_bytes_per_cycle``
     - Valid bytes accepted on the flush egress per core cycle over the steady-state window of the power-virus run
     - at least 60.0
   * - ``grants_per_cycle``
     - Records accepted on the four record inputs per core cycle over the steady-state window of the 32-byte odd-unit run
     - at least 1.9
   * - ``ack_release_cycles``
     - Cycles from an acknowledgment at ``ack_valid`` to its tag on ``rel_valid``, without contention, largest over the run
     - at most 6
