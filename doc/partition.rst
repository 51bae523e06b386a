Lane partition boundary
=======================

The lane ``wla_lane`` is hardened once and placed four times. Its ports are registered inside the lane next to their pins, so every path between a lane and the top's band starts or ends at a flop next to the pin. A lane has no parameter that the top overrides, and it does not know its own index.

All lane ports are on ``core_clk``. The lane's reset ``rst_sync_n`` is the top's synchronized ``core_rst_n``, already released on ``core_clk``. The lane registers it once more before use, and a copy beside the record pins that ``rst_sync_n`` clears asynchronously closes ``rec_tready`` from the reset's fall.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Group
     - Signal
     - Dir
     - Meaning
   * - clock, reset
     - ``core_clk``, ``rst_sync_n``
     - in
     - Clock and synchronized reset, active low.
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, in, out
     - Eight chains. ``scan_out`` is tied low in the RTL, and the chains are stitched in the flow.
   * - record input
     - ``rec_tvalid``, ``rec_tready``, ``rec_tdata[127:0]``, ``rec_tkeep[15:0]``, ``rec_tlast``, ``rec_tag[23:0]``, ``rec_commit``
     - as at the top
     - The lane's record input, wired straight to ``rec<i>_`` at the top.
   * - reservation
     - ``res_req_valid``
     - out
     - One-cycle pulse: a new record needs an LSN range.
   * -
     - ``res_req_units[9:0]``, ``res_req_commit``, ``res_req_tag[23:0]``
     - out
     - Record length in 16-byte units (2 to 512), commit flag and tag, with ``res_req_valid``.
   * -
     - ``res_gnt_valid``, ``res_gnt_lsn[39:0]``
     - in
     - One-cycle pulse: the oldest requested record of this lane starts at this LSN. Grants come in request order.
   * -
     - ``res_done``
     - out
     - One-cycle pulse: every unit of the oldest granted record that was not yet done is written into its bank. Done pulses come in grant order, at most one a cycle. A pulse comes at most 4 cycles after the cycle in which ``xbo_ack`` acknowledges the record's last unit, or in the cycle after the previous done pulse if that is later.
   * -
     - ``res_enable``
     - in
     - Record input may accept descriptors. Low after a core reset until software enables grants.
   * -
     - ``res_frame_error``, ``res_length_error``
     - out
     - One-cycle pulses, one for each record whose ``tlast`` disagreed with its payload length after the cut, or whose length was cut.
   * - crossbar source
     - ``xbo_valid``, ``xbo_ready``
     - out, in
     - A transfer is taken in a cycle in which ``xbo_valid`` is high and ``xbo_ready`` was high in the cycle before, one a cycle at most. ``xbo_ready`` is a register in the top, and the lane registers it at its pin. Once valid, a transfer and its fields stay unchanged until taken.
   * -
     - ``xbo_lane[1:0]``, ``xbo_bank``, ``xbo_row[7:0]``
     - out
     - Destination stripe: LSN bits [7:6], [8] and [16:9].
   * -
     - ``xbo_mask[3:0]``
     - out
     - Units of the stripe in this transfer (LSN bits [5:4]): one bit, or two adjacent bits.
   * -
     - ``xbo_data[255:0]``
     - out
     - The unit of position p is in bits 128(p mod 2)+127 to 128(p mod 2), so an even position is always in the low half. The other half is free when the mask has one bit.
   * -
     - ``xbo_ack[15:0]``
     - in
     - Bit 4d+p pulses once for each unit of this lane that destination lane d has written at position p. For each (d, p) the units are written in the order in which this lane sent them.
   * - crossbar destination
     - ``xbi_valid[3:0]``
     - in
     - Position p holds one unit to be written into SRAM position p. The lane registers it at its pin and puts it into that position's write queue in the next cycle.
   * -
     - ``xbi_bank[3:0]``, ``xbi_row[31:0]``, ``xbi_src[7:0]``, ``xbi_data[511:0]``
     - in
     - For position p: bank (bit p), row (bits 8p+7:8p), source lane (bits 2p+1:2p) and unit (bits 128p+127:128p).
   * -
     - ``xbi_written[3:0]``, ``xbi_written_src[7:0]``
     - out
     - Position p wrote the unit at the head of its write queue into its SRAM in the previous cycle, for source lane ``xbi_written_src[2p+1:2p]``. The top forwards it as ``xbo_ack`` to the source and uses it to return the queue slot to the crossbar's credit count.
   * - flush read
     - ``flr_req``, ``flr_bank``, ``flr_row[7:0]``
     - in
     - Read one stripe: all four SRAMs of the bank at the row. At most one request every four cycles.
   * -
     - ``flr_valid``, ``flr_data[127:0]``
     - out
     - The stripe comes back as four beats, units 0 to 3 in order, starting a fixed 3 cycles after ``flr_req``.
   * - MBIST
     - ``mbist_en``
     - in
     - The SRAMs are under MBIST control.
   * -
     - ``mbist_ce``, ``mbist_we``, ``mbist_addr[7:0]``, ``mbist_wdata``
     - in
     - One operation on all eight SRAMs at once. ``mbist_wdata`` is repeated over the word.
   * -
     - ``mbist_cmp``, ``mbist_exp``
     - in
     - With a read: compare every bit of the word read by this operation with ``mbist_exp``.
   * -
     - ``mbist_clear``
     - in
     - Clears the fail flags.
   * -
     - ``mbist_fail[7:0]``
     - out
     - Sticky fail flag of SRAM 4b+p (bank b, position p).

Write queue and credits
-----------------------

Each SRAM position of a lane has a write queue of ``XBAR_LOOP + WQ_DEPTH`` entries, which is 7 with the planned ``WQ_DEPTH`` of 2. An entry holds bank, row, source lane and one unit. The lane takes ``xbi_*`` on plain registers at its pins, with a synchronous reset on ``xbi_valid`` only and no enable or clock gate, and the queue's entry gates are enabled from the registered valid. An arriving unit is written into the next free entry in the cycle after it arrives, and the lane writes the head of a queue into its SRAM in any cycle in which that bank is not being read for flush. With an empty queue a unit is written into its SRAM two cycles after it arrives.

The crossbar in the top grants a unit to destination position p only while it holds a credit for that queue. It starts with one credit for each queue entry, spends one per granted unit and gets one back with each ``xbi_written`` pulse. From a grant to the cycle in which its credit can be spent again takes ``XBAR_LOOP`` cycles, 5:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - The arbiter grants the unit and spends its credit.
   * - 1
     - The unit goes from the head register of the source's holding FIFO through the destination's select into the lane's input register, and its valid and source are decoded from the select register.
   * - 2
     - The lane moves it into its queue entry.
   * - 3
     - The lane writes it into the SRAM and registers ``xbi_written``.
   * - 4
     - ``xbi_written`` runs to the arbiter at the band's centre, which registers it.
   * - 5
     - The arbiter counts the returned credit, which a grant in this cycle may already spend.

The credits therefore cover the five units that one position can have in flight, plus ``WQ_DEPTH`` units of queue. A position takes a unit every cycle while its bank is free, and ``WQ_DEPTH`` sets how many flush-read conflicts it absorbs at that rate without slowing the crossbar. Because every credited unit has its own entry, no queue overflows, however long the writes wait.

``WQ_DEPTH`` and ``XBAR_LOOP`` are taken from ``wla_pkg`` by the lane's parameter default and by the top's credit count, and the top never overrides the lane's parameter.

Crossbar handshake
------------------

The packer loads its output register when it holds a transfer and the register is empty or taken. The lane learns whether a transfer was taken from its own register of ``xbo_ready``, one cycle late, and the arbiter in the top takes transfers by its own register of the same ready, one cycle late. Both sides therefore agree on every transfer, and no path runs from the pin into the packer's load or its clock gates. In this example the top drops ready in cycle 1 and raises it again in cycle 3:

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``xbo_ready``
     - Ready seen by both sides
     - ``xbo_valid``
     - Outcome
   * - 0
     - 1
     - 1
     - A
     - A taken
   * - 1
     - 0
     - 1
     - B
     - B taken, into the source's third holding entry
   * - 2
     - 0
     - 0
     - C
     - C held
   * - 3
     - 1
     - 0
     - C
     - C held
   * - 4
     - 1
     - 1
     - C
     - C taken

The top raises ``xbo_ready`` only while at most one of the source's three holding entries waits. A ready that is high in one cycle therefore leaves room for the transfers of that cycle and of the next, which the lane sends before it sees ready fall. With a grant in the cycle after each take, one entry waits at a time and ready stays high.

Port timing
-----------

Every crossbar port of the lane starts or ends at a lane flop next to its pin. ``xbi_*``, ``xbo_ready`` and ``xbo_ack`` land on flops with nothing in front but the synchronous reset of ``xbi_valid``, ``xbo_ready`` and ``xbo_ack``, and ``xbo_*``, ``xbi_written`` and ``xbi_written_src`` come straight from flops. The lane's side of each of these paths is a pin buffer, a flop and the spread of the lane's clock, about 15% of the period, and the rest is the band's. The flush read port is built the same way.

The crossbar inputs keep 75% of the period outside the lane for setup and count on at least 4.5% (42 ps) outside for hold. The lane's register tree runs about 100 ps behind its mean clock arrival at FF but only 8 ps behind at SS, because its wire stages do not shrink with the cells, and a hold cell that covers the FF miss takes more of the setup window at SS than these inputs have. The band's side of the data, row and bank paths starts at a holding FIFO's head register and passes the destination's two-level select, at least 45 ps at FF. ``xbi_valid`` and ``xbi_src`` start at the destination's select register and pass one gate, and the top's hold repair pads them where they fall short. The top's timing against the lane's views holds every ``xbi_*`` path to the 4.5%.

Reservation and done
--------------------

The lane sends a request when it accepts a descriptor and holds at most six requests without a grant. The top queues them, six deep per lane. The top also keeps, for each lane, the start LSN of every granted record that is not yet done (at most sixteen), and the lane holds back a request that would make more than sixteen records granted and not done. The oldest start LSN over those queues, or the tail when all are empty, bounds what the flush sequencer may read.

A lane emits the header, the payload units and the trailer of each granted record in order, one unit a cycle. The CRC takes two pipeline stages, and the units wait beside it so that the trailer follows the last payload unit without a gap. A header waits for its grant, and ``res_gnt_valid`` pulses come at most every other cycle. After a record of 7 or more payload beats, which fills the ingress FIFO, the next grant comes only after the trailer has been issued, and the lane idles one cycle before the next header when the trailer was issued in a cycle that could have taken a grant. With records of one length that is after every record of an odd number of payload beats from 7 on, so such a record of L payload bytes takes 3 + ceil(L/16) cycles and any other record 2 + ceil(L/16). Two units that fall into one stripe go as one transfer.

Flush read
----------

The flush sequencer reads stripes in LSN order, one a cycle across the lanes, so each lane gets at most one request every four cycles. A read has priority over writes to the same bank in that cycle. The lane returns the four units over ``flr_data`` in the following cycles.

Position p is read p cycles after the request, so exactly one position is read in each cycle. The read data pass along the SRAM row as an AND-OR chain from position 0 in the west to position 3 in the east, so only 128 wires run under each SRAM pair, and an RTL assertion checks that the read steps never overlap. The crossbar input pins of each position stand on the south edge right under that position's pin channel, where its write queue is placed.

The top writes each returning unit straight from the lane's ``flr_data`` register into a gather slot of that lane, with no register of its own in between. It places the units by counting ``flr_valid`` beats, so a lane must return exactly four beats for each request, units 0 to 3 in order.

Module files
------------

.. list-table::
   :header-rows: 1

   * - Module
     - Level
     - Function
   * - ``wla_pkg``
     - both
     - Constants and the serial LSN comparison function.
   * - ``wla_lane``
     - lane
     - Lane top: boundary registers and the units below.
   * - ``wla_lane_ingress``
     - lane
     - Ingress FIFO, descriptor parsing, request issue.
   * - ``wla_lane_framer``
     - lane
     - Header build on grant, payload units, padding and cutting, trailer.
   * - ``wla_crc32c``
     - lane
     - CRC32C over 16 bytes a cycle in two stages.
   * - ``wla_lane_packer``
     - lane
     - Pairs units of one stripe into crossbar transfers.
   * - ``wla_lane_done``
     - lane
     - Per-destination sent and written counts, record done pulses.
   * - ``wla_lane_bank``
     - lane
     - Write queues, eight SRAM wrappers, flush read port, MBIST compare.
   * - ``wla_top``
     - top
     - Top: port registers, four lanes, the units below.
   * - ``wla_reserve``
     - top
     - Request queues, two-cycle tail loop, prefix sum, seal, claim, commit FIFO write.
   * - ``wla_sealer``
     - top
     - Segment table, timer, segment ID use.
   * - ``wla_flush_seq``
     - top
     - Queue of sealed segment lengths, flush gate, free gather slots per lane, stripe read requests.
   * - ``wla_flush_gather``
     - top
     - Two stripe slots per lane, boundary stripe, 512-bit egress beats, skid register.
   * - ``wla_xbar``
     - top
     - The arbiter, the source holding FIFOs, the destination selects and the acknowledgments.
   * - ``wla_xbar_arbiter``
     - top
     - Round-robin arbiter of all sources and destinations, with the request registers, the holding state of every source, and the credits.
   * - ``wla_xbar_source``
     - top
     - Holding FIFO of one source, three entries, whose head register drives its bus.
   * - ``wla_xbar_dest``
     - top
     - Selects of one destination, from the four buses into the lane's input registers.
   * - ``wla_scoreboard``
     - top
     - Outstanding segments, acknowledgment checks, durable watermark.
   * - ``wla_commit_fifo``
     - top
     - Four 256x64 SRAMs, even-write odd-read schedule, head buffer of two entries per SRAM with bypass.
   * - ``wla_release``
     - top
     - Release decision in the band: durable flags, pop of up to four tags into the group register.
   * - ``wla_release_port``
     - top
     - Release port stage at the ``rel_*`` pins: port registers, the registered take back to the band, the release count.
   * - ``wla_regfile``
     - top
     - AXI4-Lite slave and cfg-side registers.
   * - ``wla_core_csr``
     - top
     - Core-side enable, counters, sticky flags, command take-over on the cfg phase.
   * - ``wla_tap``
     - top
     - IEEE 1149.1 TAP controller and data registers.
   * - ``wla_mbist``
     - top
     - March C- controller, broadcast to lanes, commit-FIFO compare.
   * - ``wla_sram_256x128``, ``wla_sram_256x64``
     - both
     - SRAM wrappers: MBIST multiplexer, clock gated while chip enable is low.
   * - ``wla_clock_gate``
     - both
     - ICG wrapper, test enable from ``scan_en | test_mode``.
   * - ``wla_sync``
     - top
     - Two-flop synchronizer.
   * - ``wla_reset_sync``
     - top
     - Reset synchronizer: asynchronous assertion, synchronous release.

Wrappers
--------

Every SRAM, clock gate and synchronizer stands behind one of these wrappers.

.. code-block:: systemverilog

   module wla_sram_256x128 (
     input  logic         clk,
     input  logic         test_en,      // scan_en | test_mode
     input  logic         ce,
     input  logic         we,
     input  logic [7:0]   addr,
     input  logic [127:0] wdata,
     output logic [127:0] rdata,        // the cycle after a read
     input  logic         mbist_en,
     input  logic         mbist_ce,
     input  logic         mbist_we,
     input  logic [7:0]   mbist_addr,
     input  logic         mbist_wdata   // repeated over the word
   );

   module wla_sram_256x64 (/* the same with 64-bit wdata and rdata */);

   module wla_clock_gate (
     input  logic clk,
     input  logic enable,
     input  logic test_en,
     output logic gated_clk
   );

   module wla_sync #(parameter int WIDTH = 1) (
     input  logic             clk,
     input  logic [WIDTH-1:0] d,     // independent bits only
     output logic [WIDTH-1:0] q
   );

   module wla_reset_sync (
     input  logic clk,
     input  logic rst_in_n,         // asynchronous assertion
     output logic rst_out_n         // released on clk after two flops
   );

The SRAM wrapper gates the macro's clock while the selected chip enable is low, so a macro draws no clock power when idle. Read data holds its last value while the macro is not enabled. In MBIST the wrapper takes address, enables and data from the MBIST ports.
