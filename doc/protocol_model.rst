Protocol models
===============

The order of grants, seals, flushes, acknowledgments and releases is checked on two small Murphi models with the rumur model checker. The message model (``model/murphi/wla_protocol.m``) follows records and segments from descriptor to release. The tail-loop model (``model/murphi/wla_tail_loop.m``) follows the two-cycle reservation loop cycle by cycle. Both run at the smallest sizes at which requests collide, and each contains a ``FAULT`` constant that switches in one known error at a time, so you can see that the checker rejects it.

Running the checks
------------------

Run ``make model``. It calls ``scripts/model_check.sh``, which installs the ``rumur`` package when it is missing and the machine allows it, generates each verifier, compiles it with ``cc -O2 -mcx16`` and runs it on four threads with a limit of 300 s. Each clean model must finish without an error, and each fault variant must be rejected with its own message. A missing tool, a failed build or a run that hits the limit counts as a failure. The script prints one line per run and ends with ``N passed, N failed``. Logs and verifiers are kept in ``build/model``. ``MODEL_THREADS`` and ``MODEL_TIME_LIMIT`` override the thread count and the limit.

The check is not part of CI because it takes about four minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Expected result
     - States
     - Time (4 threads)
   * - message model
     - no error
     - 4,619,718
     - about 120 s
   * - message model, ``FAULT`` 1 to 4
     - rejected
     - below 5,000
     - below 1 s each
   * - tail-loop model
     - no error
     - 6,526,860
     - about 60 s
   * - tail-loop model, ``FAULT`` 1 and 2
     - rejected
     - below 4,000
     - below 1 s each

Message model
-------------

Positions are counted in 16-byte units from the durable watermark, and every position is shifted down when the watermark moves. States that differ only in their absolute LSN are therefore one state.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
   * - lanes
     - 2
     - 4
   * - segment IDs
     - 3
     - 16
   * - segment
     - 4 units
     - 512 units
   * - stripe
     - 2 units
     - 4 units
   * - log buffer
     - 8 units
     - 8,192 units
   * - commit FIFO
     - 2 entries
     - 1,024 entries
   * - requests waiting per lane
     - 1
     - 4
   * - granted records not done per lane
     - 2
     - 8
   * - record sizes
     - 2 units (commit), 3 units (one payload beat, no commit)
     - 2 to 512 units

The model contains these events: descriptor and payload beats from the host, the reservation round, the timer seal (which also stands for ``COMMAND.SEAL``), a lane reporting a record done, the flush read of one stripe, the acceptance of a segment's last beat, an acknowledgment of any segment ID at any time, the release of the oldest tag, ``CTRL.ENABLE`` with the start LSN on either stripe phase, and one core reset. The core reset restarts the host streams at a descriptor and resets the storage engine, as the integration notes require. An event that a state does not expect, such as a payload beat while the lane waits for a descriptor, fails an assertion.

It checks the following:

.. list-table::
   :header-rows: 1

   * - Class
     - Property
   * - ownership
     - A segment ID is opened only after the watermark has passed its previous use. The tail is never more than the buffer ahead of the flushed LSN, which moves only when a last beat is accepted.
   * - data
     - Every unit that the flush reads, and every unit kept from a boundary stripe, belongs to a record that was written. A released tag's segment was acknowledged while it was outstanding.
   * - order
     - Records are contiguous from the flushed LSN to the tail. Commit entries are in LSN order and leave only from the head. Segments are flushed in seal order. The watermark stands at the oldest segment that is not acknowledged.
   * - progress
     - A waiting request is passed by at most one grant to the other lane. From every state, every lane's request can still be granted and every tag can still be released.

The progress properties are rumur ``liveness`` properties, which hold when a good state stays reachable from every reachable state. Together with the bound on passed-over grants, they show that every request is granted when flush, acknowledgments and the timer are fair. The model allows one core reset, so every state is also explored without the reset as a way out.

Tail-loop model
---------------

A round has a sample cycle and a decide cycle. The sample cycle registers the lane queue heads, their exclusive prefix sum in lane order, the buffer room, the free segment IDs, the free commit-FIFO entries and the timer flag. The decide cycle seals, grants and moves the tail. The flush sequencer, the watermark and the release are reduced to events that can happen in any cycle. Positions are counted from the flushed LSN.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
   * - lanes
     - 3
   * - segment
     - 8 units
   * - log buffer
     - 12 units
   * - segment IDs
     - 2
   * - commit FIFO
     - 2 entries
   * - record lengths
     - 2 to 5 units, the 2- and 3-unit records are commit records

Each grant is checked for a gap against the previous grant, for lane order inside the round, for the buffer room at the current flushed LSN, and for staying inside its segment. Each seal is checked for a length of 1 to 8 units. The last lane in lane order, which waits longest in rounds without a claim, may see at most three rounds with grants to other lanes before its own. A liveness property requires that every lane's head can still be granted from every state.

Rules decided for the models
----------------------------

The specification leaves these rules open. The models use them, and the RTL must follow them.

.. list-table::
   :header-rows: 1

   * - Subject
     - Rule
   * - second crossing
     - A record held back because it would make a second seal in the round takes the claim, exactly as a record refused for a resource does.
   * - claim round
     - A round with a claim starts at the claiming lane. Lanes ahead of it in lane order wait for the next round, and lanes behind it may be granted after it.
   * - crossing seal
     - A segment is sealed on a crossing only together with the grant of the crossing record. A crossing record that is refused leaves the segment open, and the timer seals it.
   * - full segment
     - A segment that reaches exactly 8 KB is sealed at the start of the next round, before its grants. That seal, like a timer seal, is the round's one seal, so a crossing in the same round waits.
   * - resource view
     - Room, free segment IDs and free FIFO entries are taken in the sample cycle. Space that is freed during the decide cycle is used in the next round.
   * - timer
     - The timer flag is sampled in the sample cycle. The design's timer counts from the first grant into each segment and stands still while the open segment is empty, so the model lets the timer expire in any cycle while the open segment holds data and clears it with every seal.
   * - boundary stripe
     - A unit of the next segment is kept from a boundary stripe only if it lay below the oldest record that was not done when the stripe was read. Otherwise the stripe is read again when the next segment is flushed.

Findings
--------

The clean models found no error with the rules above. The counterexamples below come from the alternatives that the specification leaves open and from the known hazards of the design review. Each of them is switched in by a ``FAULT`` value, and the script checks that it is still rejected.

.. list-table::
   :header-rows: 1

   * - Fault
     - Counterexample
     - Answer
   * - message 1
     - Lane 1's record ends segment k, which a timer seal closes one unit into a stripe. Lane 0's record starts segment k+1 in that stripe and is not yet written when the stripe is read for segment k. Segment k+1 then sends the stale unit.
     - The boundary-stripe rule above.
   * - message 2
     - Lane 0's record crosses and seals segment k, and lane 1's record would cross segment k+1 in the same round and waits. Lane 0's next record fits segment k+1 and is granted in the next round, and again after that, so lane 1 is passed over without limit.
     - The second-crossing rule above.
   * - message 3
     - The commit FIFO is full and lane 1's commit record is refused and takes the claim. In the next round lane 0, ahead in lane order, is granted a record without commit. Lane 1 can be passed over without limit.
     - The claim-round rule above.
   * - message 4
     - A core reset falls between a descriptor and its payload beat. A host that keeps its stream position sends the payload beat after the reset, and the lane takes it as a descriptor.
     - ``rec<i>_tready`` stays low until ``CTRL.ENABLE``, and the host restarts its streams with the core.
   * - loop 1
     - Three records that each fit the buffer room alone are granted in one round beyond the room.
     - The room check uses each record's prefix sum plus its length.
   * - loop 2
     - An inclusive prefix sum leaves a gap of the lane's own length before each record.
     - The sum is exclusive.

One further result comes from the sizes. With a buffer of exactly the segment IDs times the segment size, the tail-loop model with ``FAULT`` 1 finds no error in 7.5 million states. A segment ID stays in use until the watermark passes it, so 16 IDs of at most 8 KB each span at most 128 KB from the watermark, and the flushed LSN is never behind the watermark. At full size the buffer-room condition therefore never refuses a record on its own, and a full buffer always shows as all segment IDs in use. The models use a smaller buffer so that the room check is still exercised.

Testbench cases
---------------

Each counterexample is a testbench case. The checks are made at the ports, from the record headers in the flushed log.

.. list-table::
   :header-rows: 1

   * - Case
     - Scenario
     - Pass condition
   * - boundary stripe, late record
     - Start at an LSN that is not on a stripe boundary. Let the timer seal segment k 48 bytes into a stripe. Hold the payload of the record that starts segment k+1 (``rec<i>_tvalid`` low) until segment k has been flushed, then send it.
     - The first beat of segment k+1 carries that record's header and payload, and its CRC32C matches.
   * - second crossing
     - Fill the open segment to 8,000 bytes. In one round, lane 0 sends a 256-byte record and lane 1 an 8,192-byte record. Lane 0 then sends 32-byte records without a break.
     - Lane 1's record is in the log directly after lane 0's first record, ahead of every later lane 0 record.
   * - claim under a full commit FIFO
     - Withhold acknowledgments until the commit FIFO holds 1,024 entries. Lane 1 sends a commit record, and lane 0 then sends records without commit. Then acknowledge.
     - No lane 0 record sent after lane 1's commit record lies before it in the log.
   * - core reset in mid-record
     - Assert ``core_rst_n`` for 16 cycles after the descriptor and first payload beat of a 3-beat record. Restart the host stream at a descriptor, then write ``CTRL.ENABLE`` = 1.
     - ``rec<i>_tready`` is low from the reset until the enable. The first record after the enable is framed from its descriptor, and ``FRAME_ERROR_COUNT`` stays 0.
   * - segment IDs exhausted
     - Withhold acknowledgments while 16 full segments are sent, then send one more record.
     - The record waits until an acknowledgment moves the watermark, and no segment ID is reused before that.

What the models leave out
-------------------------

Both models leave out the LSN wrap, the beats and ``tkeep`` of the flush egress, the crossbar and write queues, register access other than ``CTRL.ENABLE``, the counters and error flags, and all cycle counts of the flush and release paths. The wrap is covered by the testbench run across 2^40, and the latencies by the acknowledgment-to-release run.

The message model also leaves out the following, so that it finishes within 300 s:

- ``CTRL.ENABLE`` written 0 while records flow.
- A commit flag chosen per record. Short records are always commit records, and long ones never are.
- Acknowledgments from before a core reset. The storage engine is trusted for every acknowledgment of an outstanding segment, so the model cannot tell a stale acknowledgment from a real one, and the integration rule on resetting the storage engine excludes it.
- Release of several tags in one cycle, and ``rel_ready`` held low. Both only delay the release event.

The tail-loop model also leaves out the following:

- The flush of single segments. The flush event frees every sealed segment at once.
- Queue entries behind the head. Each lane has one request.
- The bound on passed-over rounds for lanes other than the last. With that bound checked on all three lanes, the model passes with 19,733,571 states in about 180 s, which leaves too little margin under the limit on a loaded machine.
- The buffer at its full ratio, as explained under Findings.
