Interface
=========

Nontronite-WLA takes log records on four AXI4-Stream inputs, places each record in the write-ahead log at a log sequence number (LSN), and streams the log in sealed 8 KB segments to the storage engine. When the storage engine has acknowledged every segment up to a commit record, the block returns that record's tag on the commit-release port. This page gives what you see at the ports and in the registers, with enough detail to verify the block from outside. The ports between a lane and the top, the crossbar handshake and their timing are given in :doc:`partition`.

All times are in cycles of ``core_clk`` unless a clock is named.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Datapath clock, 1.06 GHz (0.943 ns).
   * - ``cfg_clk``
     - in
     - Register clock, ``core_clk`` divided by two outside the block. Its rising edges coincide with every other rising edge of ``core_clk``.
   * - ``tap_tck``
     - in
     - Test clock, 50 MHz, asynchronous to both.
   * - ``core_rst_n``
     - in
     - Active-low reset of the ``core_clk`` domain. Asserted asynchronously, released inside the block on ``core_clk``.
   * - ``cfg_rst_n``
     - in
     - Active-low reset of the ``cfg_clk`` domain. Asserted asynchronously, released inside the block on ``cfg_clk``.
   * - ``tap_trst_n``
     - in
     - Active-low TAP reset, asynchronous.
   * - ``scan_en``, ``test_mode``
     - in
     - Scan shift enable and test mode. Both must be low in functional operation. Each must settle at least one shift period (5 ns) before the next ``core_clk`` or ``cfg_clk`` edge that uses it, because the block times them to that bound and not to the functional period.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Eight scan chains. Each runs through lanes 0 to 3 and then the top's own flops.

The minimum reset lengths are:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Why
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - Two synchronizer stages, one distribution register for each lane and each top unit (two for the commit FIFO), one lane input register, and the deepest synchronous-reset pipeline behind them (8 stages).
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - Two synchronizer stages and the register file's AXI4-Lite handshake registers, with margin for the command handshake to the core.
   * - ``tap_trst_n``
     - 2 ``tap_tck`` cycles, or 40 ns with ``tap_tck`` stopped
     - The TAP resets asynchronously. The time covers the core side of the MBIST request handshake (two ``core_clk`` synchronizer stages).

Each reset may be asserted alone, and the other domains keep running:

- ``core_rst_n`` alone clears the whole datapath: lanes, reservation, segments, flush, scoreboard, commit FIFO, counters and status. The register file keeps its values. After the reset, grants, flush and record input stay stopped until software writes ``CTRL.ENABLE`` = 1 again, and the tail LSN is then loaded from ``START_LSN``. The host must reset its four record streams, and the storage engine must be reset or drained, together with the core (see the integration notes). Register commands written while the core is in reset are lost. The core takes commands from the fourth ``core_clk`` edge after ``core_rst_n`` rises, one edge before ``STATUS.CORE_RESET`` reads 0. A command is therefore taken when the last of its write's address and data is taken after ``core_rst_n`` rises, and always when it is written after a read that shows ``CORE_RESET`` = 0. An MBIST start is taken two edges later than other commands (see MBIST).
- ``cfg_rst_n`` alone returns the register file to its reset values, drops a transaction in progress on the AXI4-Lite port and clears ``csr_irq``. The core keeps running with the reset values of ``SEAL_TIMER`` and ``IRQ_ENABLE``. A command that was in flight to the core is either taken once or not at all. A command is in flight from the ``cfg_clk`` edge that takes the last of its write's address and data to the ``core_clk`` edge that takes it, three ``core_clk`` cycles later. It is lost if ``cfg_rst_n`` is low at the ``cfg_clk`` edge in between and taken if the reset falls after that edge, so every write whose response has been received has acted.
- ``tap_trst_n`` alone puts the TAP in Test-Logic-Reset with IDCODE selected. An MBIST request in flight from the TAP is either taken once or not at all.

While a domain is in reset, no port into it accepts a transfer. From the fall of ``core_rst_n`` until the core has left reset, ``rec<i>_tready``, ``flush_tvalid`` and ``rel_valid`` are low. From the fall of ``cfg_rst_n`` until the register file has left reset, ``csr_awready``, ``csr_wready``, ``csr_arready``, ``csr_bvalid``, ``csr_rvalid`` and ``csr_irq`` are low. These signals fall asynchronously with the reset, so a neighbour sees them low at every clock edge that comes at least one period of the reset's clock after the fall.

Record input
------------

There are four record inputs, ``rec0_`` to ``rec3_``, one for each lane. Each is an AXI4-Stream slave on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``rec<i>_tvalid``
     - in
     - Beat valid.
   * - ``rec<i>_tready``
     - out
     - Beat accepted when high together with ``tvalid``.
   * - ``rec<i>_tdata[127:0]``
     - in
     - Beat data. Byte j is ``tdata[8j+7:8j]``.
   * - ``rec<i>_tkeep[15:0]``
     - in
     - Byte qualifiers of payload beats. A byte whose bit is low is stored as zero. Ignored on the descriptor.
   * - ``rec<i>_tlast``
     - in
     - Last beat of the record.
   * - ``rec<i>_tag[23:0]``
     - in
     - Transaction tag, sampled with the descriptor.
   * - ``rec<i>_commit``
     - in
     - Commit flag, sampled with the descriptor.

A record is a descriptor beat followed by payload beats. The descriptor gives the payload length in bytes in ``tdata[12:0]`` and the record type in ``tdata[23:16]``. Other descriptor bits are ignored. Payload beat k carries payload bytes 16k to 16k+15, and a record of L payload bytes has ceil(L/16) payload beats. A record with no payload is a descriptor with ``tlast`` high.

The longest payload is 8,160 bytes, so that a record with its header and trailer fills one 8 KB segment. A larger length is cut to 8,160 and sets ``ERROR.LENGTH``.

Framing is judged against the payload length after the cut. If ``tlast`` comes before the last payload beat, the missing units are written as zeros. If the last payload beat has ``tlast`` low, the lane drops the following beats up to and including the one with ``tlast``. Either case sets the framing bit in the record's trailer, counts in ``FRAME_ERROR_COUNT`` and sets ``ERROR.FRAME``. The record keeps the LSN range that its descriptor reserved. A cut record is therefore well framed when ``tlast`` comes with its 510th payload beat, and one whose ``tlast`` comes where the descriptor's own length puts it sets ``ERROR.FRAME`` as well as ``ERROR.LENGTH``.

``rec<i>_tready`` is low while ``CTRL.ENABLE`` reads 0, except that a lane takes the rest of a record whose descriptor it took before the core saw ``ENABLE`` = 0 (see ``CTRL``). It can also be low when the lane's ingress FIFO (8 beats) is full or when the lane already holds six records that wait for their LSN. Every record of a lane is written to the log in the order in which its descriptors were accepted.

Log format
----------

The log is a sequence of 16-byte units. An LSN is the 40-bit byte address of a unit in the log, so its low four bits are zero. LSNs wrap modulo 2^40, and every comparison of LSNs in the block is serial: b is after a when (b - a) mod 2^40 is below 2^39.

Each record occupies 2 + ceil(L/16) units, from 32 bytes to 8,192 bytes:

.. list-table::
   :header-rows: 1

   * - Unit
     - Bits
     - Content
   * - header
     - [39:0]
     - Start LSN of the record
   * -
     - [47:40]
     - Record type from the descriptor
   * -
     - [63:48]
     - Payload length in bytes, after a cut to 8,160
   * -
     - [87:64]
     - Tag
   * -
     - [88]
     - Commit flag
   * -
     - [127:89]
     - Zero
   * - payload
     - [127:0]
     - Payload bytes, zero-padded to whole units
   * - trailer
     - [31:0]
     - CRC32C of the header and payload units
   * -
     - [32]
     - Framing error: ``tlast`` disagreed with the payload length after the cut
   * -
     - [127:33]
     - Zero

Byte j of a unit is bits [8j+7:8j], and unit bytes are in LSN order. The CRC32C is the iSCSI one: reflected polynomial 0x82F63B78, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF, over the header and payload bytes in LSN order, padding included. Its check value over the ASCII string 123456789 is 0xE3069283.

Records follow each other without gaps. No record spans two segments.

Reservation and segments
------------------------

The top grants LSNs in rounds of two cycles. A round takes at most one waiting record from each lane and places them in lane order (lane 0 first) at the tail LSN. Up to four records are granted a round, so a run of 32-byte records on all lanes is granted at two records a cycle.

A segment holds at most 8,192 bytes. The open segment is sealed:

- when the next record would cross its 8 KB limit (it is sealed at the current tail and the record starts the next segment),
- when it reaches exactly 8,192 bytes,
- when it has held data for ``SEAL_TIMER`` cycles since its first record was granted, or
- when software writes ``COMMAND.SEAL``, if it holds data.

At most one segment is sealed in a round. A record behind a second crossing in the same round waits for the next round. An empty segment is never sealed.

Segment IDs run from 0 to 15 and then wrap to 0. The first segment after a core reset has ID 0 and starts at ``START_LSN``. A segment ID is in use from the time its segment opens until the durable watermark has moved past it.

A record waits (and so does every later record of every lane) while any of these holds:

- the log buffer lacks room: the record's end minus the flushed LSN would exceed 131,072 bytes,
- the record needs a new segment and its ID is still in use,
- the record is a commit record and the commit FIFO (1,024 entries) is full.

Note that 16 segment IDs of at most 8 KB cover exactly the 128 KB buffer, and a segment leaves the buffer before its ID is freed. A record that lacks buffer room therefore always waits for a segment ID as well, and the block implements the room rule through the ID rule.

A record that waits for one of these resources, or that stands behind a second crossing in its round, takes a claim. While a claim is held, no record of any other lane is granted before the claiming record, so a long record cannot be starved by short ones. A round with a claim starts at the claiming lane, and lanes before it in lane order wait for the next round. When several lanes are refused in one round, the claim rotates among them.

A segment that reaches exactly 8,192 bytes is sealed at the start of the next round, which uses that round's one seal. The seal timer counts from the grant of the first record into each segment and stands still while the open segment is empty. A segment is sealed by the timer in the first round whose grants come ``SEAL_TIMER`` + 1 or more cycles after that first grant.

Flush egress
------------

The flush egress is an AXI4-Stream master on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``flush_tvalid``
     - out
     - Beat valid.
   * - ``flush_tready``
     - in
     - Beat accepted when high together with ``tvalid``.
   * - ``flush_tdata[511:0]``
     - out
     - 64 bytes of the segment. Byte j is ``tdata[8j+7:8j]``.
   * - ``flush_tkeep[63:0]``
     - out
     - Valid bytes. All ones except in the last beat, where the low ``length`` mod 64 bytes are valid (all ones when that is 0).
   * - ``flush_tlast``
     - out
     - Last beat of the segment.
   * - ``flush_seg_id[3:0]``
     - out
     - Segment ID, the same in every beat of a segment.
   * - ``flush_start_lsn[39:0]``
     - out
     - Start LSN of the segment, the same in every beat.
   * - ``flush_length[13:0]``
     - out
     - Length of the segment in bytes (32 to 8,192), the same in every beat.

Segments are sent in the order in which they were sealed. Beat j of a segment carries segment bytes 64j to 64j+63, counted from the segment's start LSN, so a segment of L bytes takes ceil(L/64) beats. Once a beat is valid it and its fields stay unchanged until accepted.

A beat is sent once every unit in it has been written to the log buffer, so the first beats of a segment can leave while a later record in it is still arriving. A segment sealed by the timer is sent without waiting for a long record that follows it in the next segment. The sustained rate is L / ceil(L/64) bytes a cycle for segments of L bytes while ``flush_tready`` is high. After ``flush_tready`` has been low, the egress can lose up to 11 cycles in all while it drains the sealed segments that have waited, if any of them is shorter than 640 bytes, and up to 2 cycles if all of them are 640 bytes or longer.

The buffer space of a segment is free, and ``FLUSHED_LSN`` moves to its end, when its last beat is accepted.

Flush acknowledgment
--------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``ack_valid``
     - in
     - One acknowledgment in this cycle. There is no ready: every acknowledgment is taken.
   * - ``ack_seg_id[3:0]``
     - in
     - The segment that the storage engine has made durable.

A segment is outstanding from the cycle its last beat is accepted until its first acknowledgment. Acknowledgments may come in any order. An acknowledgment of a segment that is not outstanding (early, while it is still streaming or not yet sealed, duplicate, or of an unused ID) is ignored, counted in ``ACK_ERROR_COUNT`` and sets ``ERROR.ACK``. After a core reset no segment is outstanding. An acknowledgment sampled on the first three ``core_clk`` edges after ``core_rst_n`` rises is dropped as in reset, and one sampled from the fourth edge on is counted as an error.

The durable watermark ``DURABLE_LSN`` moves to the end of a segment once that segment and every segment sealed before it are acknowledged. An acknowledgment of a segment whose predecessors are not yet acknowledged is held until they are.

Commit release
--------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``rel_valid[3:0]``
     - out
     - Slot k holds a released tag. Valid slots are contiguous from slot 0.
   * - ``rel_tag[95:0]``
     - out
     - Slot k in bits 24k+23 to 24k. Slot 0 is the oldest.
   * - ``rel_ready``
     - in
     - All valid slots are taken when high.

Every commit record's tag is released exactly once, in LSN order, once the durable watermark is at or past the record's end LSN (its start LSN plus its length). Records without the commit flag are not released. While ``rel_valid[0]`` is high and ``rel_ready`` is low, ``rel_valid`` and ``rel_tag`` hold their values. ``rel_tag`` is undefined while ``rel_valid`` is low. Up to four tags are released in one cycle. At most two transfers take place in any four consecutive cycles, so a long burst of released tags drains at up to four tags every two cycles, the rate at which commit records are granted. Two transfers can take place in consecutive cycles, including after ``rel_ready`` was low.

Without contention (``rel_ready`` high, no other tags waiting), a tag is on ``rel_valid`` at most 6 cycles after the cycle in which ``ack_valid`` brought the acknowledgment that moved the watermark past it.

The commit FIFO holds 1,024 waiting tags. At two commit records a cycle, full rate holds while the storage engine acknowledges a segment within about 250 cycles of its last beat. Beyond that, commit records wait for FIFO space.

Register access
---------------

The registers are on an AXI4-Lite slave on ``cfg_clk`` with 32-bit data and a 12-bit byte address.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``csr_awvalid``, ``csr_awready``, ``csr_awaddr[11:0]``
     - in, out, in
     - Write address.
   * - ``csr_wvalid``, ``csr_wready``, ``csr_wdata[31:0]``, ``csr_wstrb[3:0]``
     - in, out, in, in
     - Write data. A byte whose strobe is low is not written.
   * - ``csr_bvalid``, ``csr_bready``, ``csr_bresp[1:0]``
     - out, in, out
     - Write response.
   * - ``csr_arvalid``, ``csr_arready``, ``csr_araddr[11:0]``
     - in, out, in
     - Read address.
   * - ``csr_rvalid``, ``csr_rready``, ``csr_rdata[31:0]``, ``csr_rresp[1:0]``
     - out, in, out, out
     - Read data.
   * - ``csr_irq``
     - out
     - High while any bit of ``ERROR`` that ``IRQ_ENABLE`` selects is set. On ``cfg_clk``.

Write address and write data may come in either order or together. The slave handles one write and one read at a time. A read whose address is taken on the same ``cfg_clk`` edge as the last of a write's address and data, or on an earlier edge, returns the value from before the write, and a read whose address is taken on a later edge returns the value after it. Addresses are word addresses with the low two bits ignored. An access to an unmapped address returns SLVERR (2'b10), reads 0 and writes nothing. Writes to read-only registers are ignored with OKAY. Bits outside the fields that a register lists read 0, and writing them has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5741_0001
     - Block identifier and version.
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``. Writing 1 starts grants, flush and record input. Writing 0 stops record input at the next record boundary, while flush and release go on. A lane can still take a descriptor on the first 6 ``core_clk`` edges after the ``cfg_clk`` edge that completes the write's address and data. Every record whose descriptor a lane has taken is granted, takes the rest of its input and is logged. Unless a record waits for a segment ID or commit FIFO space, the last of these grants moves the tail within 12 ``core_clk`` cycles of that edge. Reads give the core's state, 0 during a core reset.
   * - 0x008
     - ``SEAL_TIMER``
     - RW
     - 0x0400
     - [15:0] Cycles that an open segment may hold data before it is sealed. 0 turns the timer off.
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [3:0] Selects the ``ERROR`` bits that raise ``csr_irq``.
   * - 0x010
     - ``START_LSN_LO``
     - RW
     - 0
     - [31:4] Bits 31 to 4 of the first LSN after a core reset. Bits [3:0] read 0.
   * - 0x014
     - ``START_LSN_HI``
     - RW
     - 0
     - [7:0] Bits 39 to 32 of that LSN.
   * - 0x018
     - ``COMMAND``
     - WO
     - 
     - Each bit written 1 is one command, taken once by the core: [0] ``CLEAR`` clears the counters, [1] ``MBIST`` starts MBIST if the block is drained (see MBIST), [2] ``SEAL`` seals the open segment if it holds data. Reads 0.
   * - 0x020
     - ``STATUS``
     - RO
     - 
     - [0] ``ENABLED``, [1] ``CORE_RESET`` (the core is in reset), [2] ``MBIST_BUSY``, [3] ``MBIST_DONE``, [4] ``MBIST_PASS``, [5] ``EMPTY`` (flushed LSN equals tail), [6] ``DURABLE`` (durable LSN equals tail), [11:8] open segment ID.
   * - 0x024
     - ``ERROR``
     - RW1C
     - 0
     - Sticky, cleared by writing 1: [0] ``ACK``, [1] ``FRAME``, [2] ``LENGTH``, [3] ``MBIST`` (an MBIST run failed).
   * - 0x030, 0x034
     - ``TAIL_LSN_LO``, ``_HI``
     - RO
     - 0
     - Next LSN to be granted, bits [31:0] and [39:32]. This register, ``FLUSHED_LSN`` and ``DURABLE_LSN`` read 0 from a core reset until the first write of ``ENABLE`` = 1 loads ``START_LSN`` into all three.
   * - 0x038, 0x03C
     - ``FLUSHED_LSN_LO``, ``_HI``
     - RO
     - 0
     - End of the last segment whose last beat was accepted.
   * - 0x040, 0x044
     - ``DURABLE_LSN_LO``, ``_HI``
     - RO
     - 0
     - Durable watermark.
   * - 0x050
     - ``RECORD_COUNT``
     - RO
     - 0
     - Records granted, modulo 2^32.
   * - 0x054
     - ``SEGMENT_COUNT``
     - RO
     - 0
     - Segments sealed.
   * - 0x058
     - ``ACK_ERROR_COUNT``
     - RO
     - 0
     - Acknowledgments ignored.
   * - 0x05C
     - ``FRAME_ERROR_COUNT``
     - RO
     - 0
     - Records whose ``tlast`` disagreed with the payload length after the cut.
   * - 0x060
     - ``RELEASE_COUNT``
     - RO
     - 0
     - Tags released.
   * - 0x070, 0x074
     - ``MBIST_FAIL_LO``, ``_HI``
     - RO
     - 0
     - One bit per SRAM of the last MBIST run. Bit 8i+4b+p is lane i, bank b, position p; bits 32 to 35 are the commit-FIFO SRAMs 0 to 3.

Counters, flags and status are kept on ``core_clk`` and read through the register file on the synchronous path, so no event is lost or counted twice between the clocks. Counters and ``ERROR`` are cleared by a core reset. ``ERROR`` and the counters read 0 during a core reset.

Each command written in ``COMMAND`` and each write of ``CTRL`` or ``ERROR`` reaches the core exactly once, on the third ``core_clk`` edge after the ``cfg_clk`` edge that takes the last of the write's address and data, one ``core_clk`` cycle after ``csr_bvalid`` rises. ``START_LSN`` is taken when ``ENABLE`` is written 1 for the first time after a core reset. ``MBIST`` is ignored while ``ENABLED`` reads 1 and while the block still holds records or tags (see MBIST).

Test access
-----------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``tap_tck``, ``tap_tms``, ``tap_tdi``, ``tap_trst_n``
     - in
     - IEEE 1149.1 test access port.
   * - ``tap_tdo``
     - out
     - Test data out, changes on the falling edge of ``tap_tck``.

The instruction register has 4 bits and captures 0b0001.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0x1
     - ``IDCODE`` (after reset)
     - 32 bits, 0x1057_A001
   * - 0x8
     - ``MBIST_START``
     - 1-bit bypass. Update-IR with this code starts MBIST once, as the ``MBIST`` command does, and is ignored in the same cases.
   * - 0x9
     - ``MBIST_STATUS``
     - 38 bits captured in Capture-DR: [0] done, [1] pass, [37:2] the fail bits of ``MBIST_FAIL``.
   * - 0xF and all others
     - ``BYPASS``
     - 1 bit, captures 0.

The TAP keeps its own copy of the MBIST result on ``tap_tck`` and captures ``MBIST_STATUS`` from it. While ``tap_tck`` runs and the TAP is out of Test-Logic-Reset, the copy takes the core's result every three ``tap_tck`` cycles, so a capture shows the result as it stood up to six ``tap_tck`` cycles before the Capture-DR edge. A capture always reads one whole result. As a run starts or a core reset clears the result, it reads either the previous result or the cleared one (done 0). After Test-Logic-Reset or a stop of ``tap_tck``, the same holds from the sixth ``tap_tck`` cycle on, and earlier captures can give an older result.

MBIST
-----

MBIST runs a March C- test on all 36 SRAMs at once with the solid data background: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). A run takes 10 x 256 operations plus a pipeline tail, about 2,600 cycles. It runs only while ``ENABLED`` is 0, and it leaves the log buffer and the commit FIFO holding zeros. The result shows in ``STATUS``, ``MBIST_FAIL`` and the TAP's ``MBIST_STATUS``. A run clears the previous result when it starts. A write of ``CTRL.ENABLE`` = 1 that the core takes while ``STATUS.MBIST_BUSY`` reads 1 is ignored, so ``CTRL`` still reads 0 when the run ends.

Because a run overwrites the log buffer and the commit FIFO, it starts only while the block holds no record, segment or tag. ``COMMAND.MBIST`` and ``MBIST_START`` are ignored, as while ``ENABLED`` reads 1, unless all of these hold when the command reaches the core:

- ``ENABLED`` has read 0 for at least 12 cycles, or since a core reset. After a core reset a start is taken from the sixth ``core_clk`` edge after ``core_rst_n`` rises, so a ``COMMAND.MBIST`` write needs the last of its address and data taken on the third edge or later, and an ``MBIST_START`` request must reach the core on the sixth edge or later,
- every granted record has been flushed and acknowledged (``STATUS.DURABLE`` reads 1),
- every commit tag has been taken at the ``rel_*`` port.

To run MBIST, write ``CTRL.ENABLE`` = 0, let the host finish the records it has started and the storage engine acknowledge every segment, take every released tag, and wait until ``STATUS.DURABLE`` reads 1. Then write ``COMMAND.MBIST``. ``STATUS.MBIST_BUSY`` reads 1 from the command until the run ends, so a read of ``STATUS`` right after the write shows whether the run has started. An ignored command leaves the previous result in place. If ``MBIST_BUSY`` reads 0, the block still held a record or tag, for example a record that a lane took as the enable fell, so wait for ``DURABLE`` again and repeat the command.

MBIST results in simulation rest on the project's own SRAM models, which write plainly and give X only where the macro gives no data.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two lanes send units to one destination lane in the same cycle
     - Both are taken if they write different SRAMs. Otherwise the crossbar takes them in round-robin order, and the other waits. The order in which they are written is free, since they write different addresses.
   * - Flush read and a write to the same bank
     - The read goes first. The write waits in the lane's write queue.
   * - An acknowledgment while its segment is still streaming
     - Ignored and counted as an acknowledgment error, as any acknowledgment of a segment that is not outstanding.
   * - An acknowledgment and the last beat of another segment in one cycle
     - Both take effect. The new segment becomes outstanding in that cycle, so an acknowledgment of it in the same cycle is an error.
   * - A register write while the core is in reset
     - The register file takes it and responds OKAY. A command or an ``ENABLE`` in it is lost.
   * - A full commit FIFO and a release in the same cycle
     - The space that the release frees is seen by the reservation two cycles later, so the waiting commit record is granted no earlier than the next round.
   * - Records from several lanes in one round
     - Granted in lane order, lane 0 at the lowest LSN.
   * - A timer seal and a grant in the same round
     - The seal takes effect before the grants of that round, which start the next segment.
   * - ``COMMAND.MBIST`` from the register file and ``MBIST_START`` from the TAP together
     - One run is started.
   * - ``COMMAND.CLEAR`` and an event that a counter counts, a few cycles apart
     - The counters clear on the third ``core_clk`` edge after the ``cfg_clk`` edge that takes the last of the write's address and data. An event on that ``cfg_clk`` edge or on one of the three ``core_clk`` edges after it may be counted before or after the clear, so an acknowledgment error in the cycle of the write can count after it. Earlier events are cleared and later ones are counted. An acknowledgment error is timed by the edge that samples ``ack_valid``, a release by the edge that takes it at the ``rel_*`` port, and a grant, seal or framing error by the cycle in which the block makes it.
