Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who worked concrete cases through it. Each row gives a failing case that the review showed, its severity, the fix now in the plan and the test or run that covers it. Bench runs are named by their ``+test`` argument in ``tb/wla_tb.sv``. Run records are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Arbitration at each crossbar destination makes a loop of valid, arbiter and hold enable that crosses the strip twice, about 1,036 ps against 915 ps.
     - high
     - Requests go one cycle ahead of data. The arbiter takes every request through registers of its own before it grants, so no grant crosses the strip and back. The granted data goes from the source's holding entry through the destination's select straight into the lane's input register. The arbiter was first copied below every lane and is now one unit at the band's centre (E7).
     - Placed timing of the top at SS on the crossbar paths (top placement run record)
   * - R2
     - Commit-FIFO SRAMs at the centre of a 70 um band leave too few M4 and M6 tracks for about 1,072 crossbar bits plus control.
     - high
     - The commit-FIFO SRAMs stand at the east end. Cross-strip nets use M4 and M6 only, and the band height comes from an M4 and M6 track count.
     - Global-route congestion map of the top with the added straps (top routing run record)
   * - R3
     - A lane fed over its whole M6 pin layer leaves the current along M6 between the top's M7 landings counted by neither level.
     - medium
     - The lane's IR sources are the top's M7 landing points on its M6 pins.
     - Lane IR run with landing-point sources, per-rail IR maps
   * - R4
     - The SRAM Liberty gives about 3.0 mW per macro with an ungated clock, above the specified 2.4 and 1.4 mW, so IR would run on the wrong figure.
     - medium
     - Each SRAM wrapper gates the macro clock while chip enable is low, and the power run adds the difference up to 2.4 and 1.4 mW.
     - Power report per SRAM instance in the power-virus run
   * - R5
     - The planned top registers, multiplexers and repeaters come to about 21,000 cells against the 17,000 estimate.
     - medium
     - The plan records about 21,000. The locked ceiling of 34,000, judged at 1.5 times, covers it.
     - Cell count of the first synthesis of each level (README)
   * - R6
     - After one 48-byte record, 32-byte records on all lanes start on an odd unit, so every unit needs its own transfer and one transfer per destination gives about 48 B a cycle.
     - high
     - Each destination takes transfers from several sources in one cycle if they write different SRAMs, one unit per SRAM position, with a write queue per position. The credits of each queue cover the five units in flight plus ``WQ_DEPTH``, so the rate does not depend on ``WQ_DEPTH``.
     - ``odd32``, which prints ``grants_per_cycle``, and ``virus_workload``, both at ``WQ_DEPTH`` 1 to 4
   * - R7
     - A record ending at 2^40 has end LSN 0, so a plain comparison releases its tag before its segment is sealed and stalls the flush.
     - high
     - Every LSN order is a serial comparison modulo 2^40. Values whose distance is bounded by the buffer or the segment IDs (segment ends, undone records, the head buffer's entries that are not yet durable) are compared on fewer bits, which gives the same order. ``START_LSN`` sets the first LSN after reset.
     - ``lsn_wrap``, starting near 2^40
   * - R8
     - Reading a stripe shared by two segments twice costs its lane's link four cycles, and partial beats cap the flush below 64 B a cycle.
     - medium
     - The boundary stripe is read once and kept in the gather stage when that is safe (see C1). It stays in its lane's gather slot until the second segment's first beat has used it. The flush figure counts valid bytes, and the specification states L / ceil(L/64) as the sustained rate.
     - ``virus_workload``, which prints ``flush_bytes_per_cycle``
   * - R9
     - With 32-byte commit records, two entry writes and two refill reads a cycle use all four single-port SRAMs, and 1,024 entries cover only about 512 cycles.
     - medium
     - A fixed even-write, odd-read schedule per SRAM, a head buffer of eight entries (two behind each SRAM) with a bypass, and a stated acknowledgment latency of about 250 cycles for full rate.
     - ``virus_workload`` with out-of-order acknowledgments, ``backpressure`` with a full commit FIFO
   * - R10
     - A timer seal ends segment k 48 B into a stripe that an 8 KB record of segment k+1 starts in. A stripe-level gate holds segment k's last beat, and its commits, for about 512 cycles.
     - medium
     - The flush gate works per unit of the segment being flushed. It compares LSN bits 18 to 4 serially, which is exact because every segment that waits for flush lies within the 128 KB buffer.
     - ``timer_long``, and ``lsn_wrap`` for the comparison across the wrap
   * - R11
     - A core reset alone with 16 segments awaiting acknowledgment frees every ID. A new segment reuses ID 0, and the pending acknowledgment of the old ID 0 releases tags whose data is not durable.
     - high
     - A segment is outstanding only from its last accepted beat to its first acknowledgment, and any other acknowledgment is an error. After a core reset alone, grants and flush wait for software. The integration notes require the storage engine to be reset or drained with the core.
     - ``resets``, ``ack_errors``
   * - R12
     - The kit's SRAM models OR each write into the old word and start at X, so March C- fails on all 36 macros and the buffer corrupts after its first wrap.
     - high
     - The project's own models of both macros write plainly and are used in every simulation.
     - ``mbist`` on RTL and netlists, and a fault in which a broken SRAM model must make MBIST fail
   * - R13
     - A one-cycle core event sent to a counter on ``cfg_clk`` is missed between two cfg edges, and a one-cycle cfg command is seen twice by the core. Static timing passes.
     - medium
     - Counters, sticky flags and status live on ``core_clk`` and are read over the synchronous path. Commands are taken once on the core side using the cfg phase.
     - ``registers``, with events and writes on both cfg phases

A second review of the plan added these cases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A timer seal ends segment A at 0x1020. Segment B's first record is granted at 0x1020 but not yet written when stripe 0x1000 is read for A. Kept for B, that read would send stale units 2 and 3 as B's data.
     - high
     - A unit of the next segment is kept from a shared stripe only if it was below the oldest undone record when the stripe was read. Otherwise the stripe is read again once that segment's units are done.
     - ``timer_long``
   * - C2
     - A core reset in mid-record leaves the host holding payload beat 11 valid. After reset the lane would take it as a descriptor and, once enabled, log a false record with a valid CRC.
     - high
     - Record inputs keep ``tready`` low after a core reset until software sets ``CTRL.ENABLE``. The host must reset its record streams together with the core, so each restarts at a descriptor.
     - ``resets``
   * - C3
     - With the buffer kept full, lanes 0 to 2 take every freed byte with short records in lane order, and lane 3's 8 KB record is never granted.
     - high
     - A record refused for lack of buffer room, a segment ID or commit-FIFO space holds a claim, and no later record of any lane is granted until it is. Among lanes refused in one round the claim rotates.
     - ``starve``

The first bench runs on the RTL changed two sizes of the plan. Both changes were worked through the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With at most eight records granted and not done per lane, the loop from grant to done (about 24 cycles) caps 32-byte records near 1.15 grants a cycle.
     - high
     - The limit is sixteen records, in the lane and in the top's undone queues, both from ``wla_pkg``.
     - ``odd32``
   * - D2
     - With at most four requests without a grant per lane, the request-to-grant loop caps 32-byte records at 1.6 grants a cycle. Five reach 2.0 in the RTL.
     - high
     - The limit is six requests, with the top's request queues six deep, which leaves one request of margin.
     - ``odd32``

Timing of the placed levels changed the lane boundary. These changes were worked through the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``xbi_valid`` enables a write-queue entry's clock gate straight from the pin. After the lane's clock tree the gate is clocked about 190 ps before the flops that it feeds, and the path misses by 131 ps at SS.
     - high
     - The lane takes every ``xbi_*`` on plain flops at its pins, with a synchronous reset on the valid only, and the entry gates are enabled from the registered valid. The credit loop grows to five cycles (``XBAR_LOOP``), and the queue keeps one entry for each credit.
     - ``odd32`` and ``virus_workload`` at ``WQ_DEPTH`` 1 to 4
   * - E2
     - The crossbar path from a holding entry below lane 0 to lane 3's ``xbi_data`` pins, about 820 um, misses by 458 ps after placement, because the lane keeps 40% of the period for its side of the port.
     - high
     - With ``xbi_*`` on flops at the pins the lane keeps 25% of the period (pin buffer, setup, hold buffers and OCV on its insertion delay), and the band gets 75%.
     - Placed timing of the top at SS on the lane-0 to lane-3 crossbar paths (top placement run record)
   * - E3
     - Once the lane registers ``xbo_ready``, it sees ready a cycle late. With two holding entries, a transfer that the lane sends in the cycle after ready fell finds no free entry and is lost, and a ready that waits for two free entries slows a source that sends a transfer every cycle, as 32-byte records from an odd unit need.
     - high
     - Both sides take a transfer when ``xbo_valid`` is high and ``xbo_ready`` was high in the cycle before. Each source has three holding entries, and ready is high only while at most one of them waits.
     - ``odd32``, which prints ``grants_per_cycle``, and the holding FIFO's assertion that no transfer arrives at a full buffer, in every run
   * - E4
     - The ``rel_*`` port registers stand at their pins on the north edge, about 140 um up the channel from the release logic in the band. The head select and the release decision (about 430 ps at SS) and then the channel's wire lie between them, and the top missed setup by 408.6 ps after placement (``wla_top_place_10``). With a port stage at the pins that returned a registered ``group_taken``, the band still used that wire in its pop decision and the commit FIFO's read logic in the cycle it arrived, and the top missed by 573.5 ps (``wla_top_place_11``).
     - high
     - The band's release unit sends each popped group for one cycle from its group register against a credit. The port stage at the pins holds the port register and one skid entry and returns a registered credit for each group taken, which the band registers before it counts. Every channel wire starts at a register and ends at a register input. The loop takes four cycles, so two credits carry one group every two cycles, four tags every two cycles, which is also the commit FIFO's odd-cycle refill. The release takes 6 of the 6 allowed cycles.
     - ``ack_release``, which prints ``ack_release_cycles``; ``resets`` with ``rel_ready`` low through a core reset; top placement ``wla_top_place_12``, where the paths out of the port stage into the band have 219.9 ps to spare
   * - E5
     - E2's share does not close the crossbar's crossing path. From a holding entry's select register below lane 0 through the source's three-input select, about 900 um of band and the destination's four-input select to lane 3's ``xbi_row`` pins, the path arrives 1,273 ps after the edge at placement against 898 ps required, a slack of -374 ps (``wla_top_place_11``, with the lanes' views, whose clock tree path the timer counts). Half of it is the wire's repeaters on placement's average wire resistance, and about 240 ps are the select register's fanout and the source select ahead of the wire.
     - high
     - The three holding entries of each source form a FIFO whose head register drives the bus with no gate in between, and its select and enables come from the source's own registers. This takes the select register's fanout and the source select, about 240 ps, off the path, at the same rate and latency, for 267 more cells in the synthesized top, where every bus bit comes straight from a flop's output. What is left after the head register is the wire and the destination's four-input select, two gates from registered selects. On placement's average wire resistance the path was still estimated about 130 ps short. E7 moves the head registers to the band's centre, which halves the wire. A register below each destination would take about 2,200 flops against the top's cell ceiling and is not used.
     - ``odd32`` and ``virus_workload`` for the rate; top placement ``wla_top_place_12``: the lane-0 to lane-3 bus path went from -374.4 to -177.9 ps, and the strip's other crossings (lane 3's requests into lane 0's arbiter copy, -510.6 ps) still miss, so the row stays open
   * - E6
     - The band's track count (R2) counted the crossbar's data and the flush links, about 1,330 wires. At placement 4,255 nets cross the strip's centre line, and about 3,540 of them run inside the band, whose M2, M4 and M6 give about 3,400 tracks there after the router's adjustment (1,980 on M4 and M6). A global route of the placed top (``wla_top_grt_01``) overflowed by 772,618 and took the crossing nets mostly to M2 to M4, where the bus into the lanes' pins missed by up to 810 ps.
     - high
     - By driver, 2,428 of the crossing nets came from the flush gather, whose slots stood under their lanes and sent whole 512-bit stripes to the beat select at the centre, 1,105 from the crossbar (as R2 counted), 293 from the release port stage in the centre channel and about 400 from the rest. The gather's slots now stand at the egress, where the plan puts the gather. With the crossbar's one arbiter and its destinations at the centre as well (E7), a global route of the placed top still found 3,296 nets across the centre line, about 97% of the band's tracks, and 62,313 of overflow, most of it where the crossbar region meets lanes 1 and 2 (``wla_top_grt_02``). The band is therefore sized from that count with 30% left for local wiring: 370 rows (99.9 um), in a 1,208.0 x 241.38 um outline that stays a 5:1 strip. A global route of the new floorplan leaves 260 of overflow after eight rounds, all of it in the channel between lanes 1 and 2, with 3,815 nets across the centre line at 81% of the band's tracks (``wla_top_grt_03``).
     - Global routes of the top (``wla_top_grt_01``, ``wla_top_grt_02``, ``wla_top_grt_03``). The flow's global route after the clock tree leaves 3,584 of overflow, nearly all of it at the crossbar's arbiter block (``wla_top_grt_05``), so the row stays open
   * - E7
     - The top misses setup by 427.3 ps after placement (``wla_top_place_13``). The worst path runs from lane 3's ``xbo_valid`` pin into lane 0's arbiter copy (``ready[3]``): 238 ps inside the lane's view, nine BUFx6f repeaters over about 850 um of band (about 0.9 ps/um at SS on placement's wire estimate), and five gates, arriving at 1,306 ps against 879 ps required. The buses between the far lanes' crossbar ports miss by up to 366 ps the same way, from a head register below lane 3 over about 850 um to the destination select below lane 0 and lane 0's ``xbi_data`` pins. At this wire speed no path that crosses the whole strip in one cycle meets the 943 ps period, so an arbiter copy below every source and destination cannot close.
     - high
     - One arbiter serves all four sources and destinations and is placed at the band's centre together with the four holding FIFOs. A request runs from a lane's pins to the centre, the head of a holding FIFO drives its bus from the centre to the destinations, and ``xbo_ready`` returns from the centre to the lane's own ready register, each over at most about 420 um. No grant crosses the strip and back, so R1's loop stays closed. Latency, rate and order at the ports are the same as with the copies, cycle for cycle, and the synthesized top falls from 50,085 to 46,203 cells, the crossbar from 16,815 to 12,912.
     - Every bench run, whose figures are unchanged (63.43 B a cycle, 2.000 grants a cycle, 6 cycles from acknowledgment to release). Top placements ``wla_top_place_15`` to ``wla_top_place_19``: left free, the holding FIFOs stayed beside their lanes and the arbiter spread (-482.7 ps); held in a region at the centre, with the arbiter's logic starting at flops and its destination selects beside it, the crossbar's worst path is -161.6 ps (``wla_top_place_19``), so the row stays open

Directed runs after the first layout found these faults in the RTL. Each was worked through the same way, and each fix keeps the bench's figures.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - ``core_rst_n`` falls between two edges in mid-traffic. The port registers behind the synchronizer are reset one to three edges later, so ``flush_tvalid`` and ``rel_valid`` stay high for two edges and ``rec<i>_tready`` for three, and a beat or release group offered then changes hands in reset. A cfg reset leaves the AXI4-Lite readies and ``csr_irq`` high for one cfg edge.
     - high
     - The lanes' reset copies are cleared asynchronously with ``core_rst_n``. Each port that accepts a transfer passes a gate with a reset copy beside its pins that its reset clears asynchronously: ``rec_tready`` with the lane's copy cleared by ``rst_sync_n``, ``flush_tvalid`` and ``rel_valid`` with copies cleared by ``core_rst_n``. The AXI4-Lite readies, valids and ``csr_irq`` are gated with the cfg synchronizer's output.
     - ``reset_ports``
   * - V2
     - ``CTRL.ENABLE`` is written 0 while a lane holds a 1,000-byte record whose descriptor it has taken but which is not yet granted. Grants stop at once, the record's payload waits for its grant, and the lane holds ``rec_tready`` low inside the record until software enables again. A host that finishes its record and software that waits for the host wait on each other.
     - high
     - The reservation grants every record whose descriptor a lane has taken, and only the lanes' ingress stops at a record boundary.
     - ``enable_stop``
   * - V3
     - MBIST is started with ``CTRL.ENABLE`` at 0 while segments wait for acknowledgment and commit tags wait in the FIFO. The run overwrites the log buffer and the commit FIFO, so later tags are released wrong or never, and a segment sealed before the run is sent with zero payload.
     - high
     - MBIST starts only while the block holds no record, segment or tag, and not before the lanes' last request after the disable has reached the reservation. A start at any other time is ignored.
     - ``mbist_live``
   * - V4
     - ``rel_ready`` is held low while 40 commit records, each followed by an 8 KB record, are acknowledged. Tags that end 128 KB to 256 KB behind the watermark are never released, because the FIFO kept end LSN bits [17:4] only, and a full FIFO then holds every later grant.
     - high
     - Each FIFO entry keeps end LSN bits [39:4] and is compared on the whole LSN as it leaves its SRAM. The head buffer keeps a durable flag for each entry, so tags any distance behind the watermark are released in order.
     - ``release_far``
   * - V5
     - With every segment ID in use and the oldest segment starting with an undone record exactly 128 KB below the tail, the undone tracker's 13-bit distance wraps to 0 and the flush reads unwritten units.
     - medium
     - The distance has a fourteenth bit that marks a head exactly 128 KB below the tail.
     - A directed run of that case; no bench test yet
   * - V6
     - The TAP captures ``MBIST_STATUS`` on the edge where a new run or a core reset clears the result, and reads done without pass or any fail bit.
     - medium
     - The TAP captures a copy of the result that crosses to ``tap_tck`` by a request and acknowledge handshake and changes only while the handshake is idle.
     - ``tap_status``

Placed to routed
----------------

The three high-severity rows that depend on the layout are followed from placement through routing here. Figures are at SS from the runs named.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Id
     - Placed
     - Global and detailed route
   * - R1
     - No grant crosses the strip and back. The worst crossbar paths run between lane 0's pins and the crossbar region at the centre, about 450 um of band with two or three gates: -151.5 ps into lane 0's source FIFO and -146.8 ps from the destination select into lane 0's ``xbi_*`` pins (``wla_top_place_28``). Across four placements with the same crossbar RTL these paths range from -47.8 to -151.5 ps, so the spread is in the wires and their buffers.
     - After the tree and its repair the crossbar paths stay about 200 ps short (``wla_top_cts_06``). On global-route parasitics without the repair after global routing, the arbiter into lane 0's destination reads -418.1 ps: the arbiter's register is clocked 135 ps after the destination register, and an AO21x1 drives 35.9 fF (``wla_top_grt_06``). On the detailed route, sign-off reads -555.8 ps at SS from the arbiter's request registers into its credit counts, with no repair after the tree (``wla_top_route_02``, ``top_full_01``). The tree had clocked the crossbar's select registers up to 240 ps after the lanes' input registers, and a balance aimed at the middle of the lane's tree, with the crossbar's late valids taken off its clock gates, reads -225.8 ps after the tree (``wla_top_cts_10``). With setup repaired at placement and repair buffers kept inside the crossbar's region, the top places at -1.7 ps and reads -257.4 ps after the tree, where the worst paths lie in the flush gather and the crossbar's worst, from a holding FIFO's head into lane 0's ``xbi_data``, is -63.7 ps (``wla_top_place_39``, ``wla_top_cts_11``), not yet routed.
   * - R2
     - The band is sized from a track count at global route (E6). Before the tree, 3,815 nets cross the centre line at 81% of the band's tracks (``wla_top_grt_03``).
     - After the tree, with the platform's margin of 25% on every layer, 3,584 of overflow stood in one column at the centre, about 4% over the horizontal capacity there (``wla_top_grt_05``). With 10% kept on M4 and M6, whose straps already take their own tracks, the global route ends with no overflow (``wla_top_grt_06``). The detailed route then left 3,753 violations after seven passes, nearly all in the arbiter block packed at half density, not in the crossing wires (``wla_top_route_01``). With that block spread over twice the width, the global route again ends with no overflow and the detailed route ends with no violation after 14 passes (``wla_top_grt_08``, ``wla_top_route_02``).
   * - R6
     - The bench's run of 32-byte records from an odd unit gives 2.000 grants a cycle on the RTL, before and after the later RTL changes (``ef5538a``).
     - The rate is a property of the RTL and does not change with the layout. Every run of the bench, the 32-byte run included, passes on the top's final netlist in sign-off's gate-level check (24 of 24, ``top_full_01``).
