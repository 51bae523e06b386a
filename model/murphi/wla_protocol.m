-- Log protocol model

const
  LANES: 2;
  IDS: 3;
  SEG_UNITS: 4;
  STRIPE_UNITS: 2;
  BUFFER_UNITS: 8;
  FIFO_ENTRIES: 2;
  UNDONE_MAX: 2;
  RECORDS_MAX: 4;
  WINDOW: 12;
  BYPASS_MAX: 1;

  -- Fault switch for the check of the checker
  -- 0: design as specified
  -- 1: boundary unit kept for the next segment without checking it was written
  -- 2: a request held by a second crossing does not take the claim
  -- 3: lanes ahead of the claimant are still granted in the claim round
  -- 4: the host keeps its stream position across a core reset
  FAULT: 0;

type
  position_t: 0..WINDOW;
  lane_t: 0..LANES-1;
  id_t: 0..IDS-1;
  size_t: 2..3;
  phase_t: 0..STRIPE_UNITS-1;
  record_index_t: 0..RECORDS_MAX-1;
  entry_index_t: 0..FIFO_ENTRIES-1;

  segment_state_t: enum { FREE, OPEN, SEALED, FLUSHING, OUTSTANDING, ACKED };

  segment_t: record
    state: segment_state_t;
    start: position_t;
    finish: position_t;
  end;

  record_t: record
    start: position_t;
    size: size_t;
    lane: lane_t;
    done: boolean;
  end;

  request_t: record
    valid: boolean;
    size: size_t;
    commit: boolean;
  end;

  entry_t: record
    finish: position_t;
    passed: boolean;
    durable: boolean;
  end;

var
  resets_left: 0..1;
  enabled: boolean;
  loaded: boolean;
  phase: phase_t;
  tail: position_t;
  flushed: position_t;

  segments: array[id_t] of segment_t;
  oldest_id: id_t;
  used_ids: 0..IDS;

  records: array[record_index_t] of record_t;
  record_count: 0..RECORDS_MAX;

  requests: array[lane_t] of request_t;
  host_in_record: array[lane_t] of boolean;
  lane_expects_payload: array[lane_t] of boolean;
  bypassed: array[lane_t] of 0..BYPASS_MAX;

  claim: boolean;
  claim_lane: lane_t;

  fifo: array[entry_index_t] of entry_t;
  fifo_count: 0..FIFO_ENTRIES;

  flush_next: position_t;
  kept: boolean;
  kept_position: position_t;
  kept_valid: boolean;
  kept_written: boolean;

-- Segment functions

function newest_id(): id_t;
begin
  return (oldest_id + used_ids - 1) % IDS;
end;

function has_open(): boolean;
begin
  return used_ids > 0 & segments[newest_id()].state = OPEN;
end;

-- Return the oldest segment that is sealed or streaming, or IDS
function flush_target(): 0..IDS;
var id: id_t;
begin
  for n := 0 to IDS - 1 do
    if n < used_ids then
      id := (oldest_id + n) % IDS;
      if segments[id].state = SEALED | segments[id].state = FLUSHING then
        return id;
      end;
    end;
  end;
  return IDS;
end;

-- Record functions

function oldest_undone(): position_t;
begin
  for i := 0 to RECORDS_MAX - 1 do
    if i < record_count then
      if !records[i].done then
        return records[i].start;
      end;
    end;
  end;
  return tail;
end;

function unit_written(p: position_t): boolean;
begin
  for i := 0 to RECORDS_MAX - 1 do
    if i < record_count then
      if records[i].start <= p & p < records[i].start + records[i].size then
        return records[i].done;
      end;
    end;
  end;
  return false;
end;

function lane_undone(l: lane_t): 0..RECORDS_MAX;
var count: 0..RECORDS_MAX;
begin
  count := 0;
  for i := 0 to RECORDS_MAX - 1 do
    if i < record_count then
      if records[i].lane = l & !records[i].done then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Clear everything that a core reset clears

procedure clear_core();
begin
  enabled := false;
  loaded := false;
  undefine phase;
  undefine tail;
  undefine flushed;
  for id: id_t do
    segments[id].state := FREE;
    undefine segments[id].start;
    undefine segments[id].finish;
  end;
  oldest_id := 0;
  used_ids := 0;
  for i: record_index_t do
    undefine records[i];
  end;
  record_count := 0;
  for l: lane_t do
    requests[l].valid := false;
    undefine requests[l].size;
    undefine requests[l].commit;
    if FAULT != 4 then
      host_in_record[l] := false;
    end;
    lane_expects_payload[l] := false;
    bypassed[l] := 0;
  end;
  claim := false;
  undefine claim_lane;
  for e: entry_index_t do
    undefine fifo[e];
  end;
  fifo_count := 0;
  undefine flush_next;
  kept := false;
  undefine kept_position;
  undefine kept_valid;
  undefine kept_written;
end;

-- Positions count 16-byte units from the durable watermark, which is
-- therefore always 0. Shift every position down when the watermark moves,
-- so that states differing only by their absolute LSN are one state.

procedure rebase(shift: position_t);
var id: id_t;
begin
  tail := tail - shift;
  flushed := flushed - shift;
  phase := (phase + shift) % STRIPE_UNITS;

  for n := 0 to IDS - 1 do
    if n < used_ids then
      id := (oldest_id + n) % IDS;
      segments[id].start := segments[id].start - shift;
      if segments[id].state != OPEN then
        segments[id].finish := segments[id].finish - shift;
      end;
    end;
  end;

  for i := 0 to RECORDS_MAX - 1 do
    if i < record_count then
      records[i].start := records[i].start - shift;
    end;
  end;

  for e := 0 to FIFO_ENTRIES - 1 do
    if e < fifo_count then
      if !fifo[e].passed then
        if fifo[e].finish <= shift then
          fifo[e].passed := true;
          undefine fifo[e].finish;
        else
          fifo[e].finish := fifo[e].finish - shift;
        end;
      end;
    end;
  end;

  if !isundefined(flush_next) then
    flush_next := flush_next - shift;
  end;
  if kept then
    kept_position := kept_position - shift;
  end;
end;

-- Seal the open segment at the tail

procedure seal_open();
var id: id_t;
begin
  id := newest_id();
  assert segments[id].state = OPEN "seal without an open segment";
  assert tail > segments[id].start "empty segment sealed";
  segments[id].state := SEALED;
  segments[id].finish := tail;
end;

-- Grant one record to a lane

procedure grant(l: lane_t; opens: boolean);
var id: id_t;
begin
  if opens then
    assert used_ids < IDS "segment ID reused before the watermark passed it";
    id := (oldest_id + used_ids) % IDS;
    assert segments[id].state = FREE "segment ID still in use";
    segments[id].state := OPEN;
    segments[id].start := tail;
    used_ids := used_ids + 1;
  end;

  assert tail + requests[l].size - flushed <= BUFFER_UNITS "grant beyond buffer room";
  assert record_count < RECORDS_MAX "record table overflow";
  records[record_count].start := tail;
  records[record_count].size := requests[l].size;
  records[record_count].lane := l;
  records[record_count].done := false;
  record_count := record_count + 1;
  tail := tail + requests[l].size;

  if requests[l].commit then
    if fifo_count > 0 then
      assert fifo[fifo_count - 1].passed | fifo[fifo_count - 1].finish < tail "commit entries out of LSN order";
    end;
    fifo[fifo_count].finish := tail;
    fifo[fifo_count].passed := false;
    fifo[fifo_count].durable := false;
    fifo_count := fifo_count + 1;
  end;

  -- Count the grant against every other waiting lane
  for m: lane_t do
    if m != l & requests[m].valid then
      assert bypassed[m] < BYPASS_MAX "waiting request bypassed too often";
      bypassed[m] := bypassed[m] + 1;
    end;
  end;
  bypassed[l] := 0;

  requests[l].valid := false;
  undefine requests[l].size;
  undefine requests[l].commit;

  if claim then
    if claim_lane = l then
      claim := false;
      undefine claim_lane;
    end;
  end;

  -- Seal a segment that is exactly full
  if tail = segments[newest_id()].start + SEG_UNITS then
    seal_open();
  end;
end;

startstate "power up"
begin
  resets_left := 1;
  for l: lane_t do
    host_in_record[l] := false;
  end;
  clear_core();
end;

-- Software and reset

ruleset start_phase: phase_t do
  rule "enable"
    !enabled & (loaded -> start_phase = 0)
  ==>
  begin
    enabled := true;
    if !loaded then
      loaded := true;
      phase := start_phase;
      tail := 0;
      flushed := 0;
    end;
  end;
end;

-- The host restarts its streams at a descriptor and the storage engine is
-- reset or drained together with the core, as the integration rules require.
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  clear_core();
end;

-- Record input

ruleset l: lane_t; size: size_t do
  rule "descriptor"
    enabled & !host_in_record[l] & !requests[l].valid & lane_undone(l) < UNDONE_MAX
  ==>
  begin
    assert !lane_expects_payload[l] "descriptor while the lane expects payload";
    requests[l].valid := true;
    requests[l].size := size;
    requests[l].commit := size = 2;
    bypassed[l] := 0;
    if size > 2 then
      host_in_record[l] := true;
      lane_expects_payload[l] := true;
    end;
  end;
end;

ruleset l: lane_t do
  rule "payload beat"
    host_in_record[l]
  ==>
  begin
    assert lane_expects_payload[l] "payload while the lane expects a descriptor";
    host_in_record[l] := false;
    lane_expects_payload[l] := false;
  end;
end;

-- Reservation round

rule "grant round"
  loaded & exists l: lane_t do requests[l].valid end
==>
var
  first: lane_t;
  stopped: boolean;
  sealed: boolean;
  opens: boolean;
  crossing: boolean;
  fits: boolean;
begin
  first := 0;
  if claim & FAULT != 3 then
    first := claim_lane;
  end;
  stopped := false;
  sealed := false;

  for l: lane_t do
    if !stopped & l >= first & requests[l].valid then
      opens := !has_open();
      crossing := false;
      if !opens then
        crossing := tail + requests[l].size > segments[newest_id()].start + SEG_UNITS;
        opens := crossing;
      end;

      -- Check the resources and the one seal per round
      fits := true;
      if opens & used_ids = IDS then
        fits := false;
      end;
      if tail + requests[l].size - flushed > BUFFER_UNITS then
        fits := false;
      end;
      if requests[l].commit & fifo_count = FIFO_ENTRIES then
        fits := false;
      end;
      if crossing & sealed then
        fits := false;
      end;

      if fits then
        if crossing then
          seal_open();
          sealed := true;
        end;
        grant(l, opens);
      else
        stopped := true;
        if FAULT != 2 | !(crossing & sealed) then
          claim := true;
          claim_lane := l;
        end;
      end;
    end;
  end;
end;

rule "timer seal"
  has_open()
==>
begin
  seal_open();
end;

-- Lane writes

ruleset l: lane_t do
  rule "record done"
    exists i: record_index_t do
      i < record_count & records[i].lane = l & !records[i].done
    end
  ==>
  var
    index: record_index_t;
    found: boolean;
    newest: boolean;
  begin
    found := false;
    for i := 0 to RECORDS_MAX - 1 do
      if !found & i < record_count then
        if records[i].lane = l & !records[i].done then
          index := i;
          found := true;
        end;
      end;
    end;

    -- Hold the lane's newest record while its payload is still due
    newest := true;
    for i := 0 to RECORDS_MAX - 1 do
      if i < record_count & i > index then
        if records[i].lane = l then
          newest := false;
        end;
      end;
    end;
    if !(newest & lane_expects_payload[l] & !requests[l].valid) then
      records[index].done := true;
    end;
  end;
end;

-- Flush sequencer and gather

rule "flush read"
  flush_target() < IDS
==>
var
  id: id_t;
  stripe_end: position_t;
  high: position_t;
  gate: position_t;
begin
  id := flush_target();
  if segments[id].state = SEALED then
    segments[id].state := FLUSHING;
    flush_next := segments[id].start;
  end;
  gate := oldest_undone();

  if flush_next < segments[id].finish then
    -- Take a unit kept from the boundary stripe
    if kept & kept_position = flush_next & kept_valid then
      assert kept_written "stale unit from a boundary stripe";
      flush_next := flush_next + 1;
      kept := false;
      undefine kept_position;
      undefine kept_valid;
      undefine kept_written;
    else
      stripe_end := flush_next + STRIPE_UNITS - (flush_next + phase) % STRIPE_UNITS;
      high := stripe_end;
      if segments[id].finish < high then
        high := segments[id].finish;
      end;

      -- Read only when every unit of the segment in the stripe is done
      if high <= gate then
        kept := false;
        undefine kept_position;
        undefine kept_valid;
        undefine kept_written;
        for p := 0 to WINDOW - 1 do
          if flush_next <= p & p < high then
            assert unit_written(p) "unit read before it was written";
          end;
        end;

        -- Keep the next segment's part of a boundary stripe
        if stripe_end > segments[id].finish then
          kept := true;
          kept_position := segments[id].finish;
          kept_valid := segments[id].finish < gate | FAULT = 1;
          kept_written := unit_written(segments[id].finish);
        end;
        flush_next := high;
      end;
    end;
  end;
end;

rule "last beat accepted"
  flush_target() < IDS
==>
var
  id: id_t;
  drop: 0..RECORDS_MAX;
begin
  id := flush_target();
  if segments[id].state = FLUSHING then
    if flush_next = segments[id].finish then
      segments[id].state := OUTSTANDING;
      flushed := segments[id].finish;
      undefine flush_next;

      -- Free the records that left the buffer
      drop := 0;
      for i := 0 to RECORDS_MAX - 1 do
        if i < record_count then
          if records[i].start + records[i].size <= flushed then
            assert records[i].done "flushed record not done";
            drop := drop + 1;
          end;
        end;
      end;
      for i := 0 to RECORDS_MAX - 1 do
        if i + drop < record_count then
          records[i] := records[i + drop];
        end;
      end;
      for i := 0 to RECORDS_MAX - 1 do
        if i >= record_count - drop & i < record_count then
          undefine records[i];
        end;
      end;
      record_count := record_count - drop;
    end;
  end;
end;

-- Acknowledgments, including early, duplicate and unknown ones

ruleset ack_id: id_t do
  rule "acknowledgment"
    true
  ==>
  var
    shift: position_t;
  begin
    if segments[ack_id].state = OUTSTANDING then
      segments[ack_id].state := ACKED;
      for e := 0 to FIFO_ENTRIES - 1 do
        if e < fifo_count then
          if !fifo[e].passed then
            if segments[ack_id].start < fifo[e].finish & fifo[e].finish <= segments[ack_id].finish then
              fifo[e].durable := true;
            end;
          end;
        end;
      end;

      -- Move the watermark over contiguous acknowledged segments
      while used_ids > 0 & segments[oldest_id].state = ACKED do
        assert segments[oldest_id].start = 0 "watermark skipped a segment";
        shift := segments[oldest_id].finish;
        segments[oldest_id].state := FREE;
        undefine segments[oldest_id].start;
        undefine segments[oldest_id].finish;
        oldest_id := (oldest_id + 1) % IDS;
        used_ids := used_ids - 1;
        rebase(shift);
      end;
    end;
  end;
end;

-- Commit release

rule "release"
  fifo_count > 0 & fifo[0].passed
==>
begin
  if true then
    assert fifo[0].durable "tag released before its record is durable";
    for e := 0 to FIFO_ENTRIES - 2 do
      if e + 1 < fifo_count then
        fifo[e] := fifo[e + 1];
      end;
    end;
    undefine fifo[fifo_count - 1];
    fifo_count := fifo_count - 1;
  end;
end;

-- Ownership

invariant "buffer room"
  loaded -> tail - flushed <= BUFFER_UNITS;

invariant "watermark below flushed"
  loaded -> flushed <= tail;

invariant "oldest segment starts at the watermark"
  used_ids > 0 -> segments[oldest_id].start = 0;

invariant "segment length within limit"
  forall id: id_t do
    (segments[id].state != FREE & segments[id].state != OPEN) ->
      (segments[id].finish > segments[id].start & segments[id].finish <= segments[id].start + SEG_UNITS)
  end;

-- Order

invariant "records contiguous from the flushed point"
  loaded ->
    ((record_count = 0 -> flushed = tail) &
     (record_count > 0 ->
       (records[0].start = flushed &
        records[record_count - 1].start + records[record_count - 1].size = tail &
        forall i: record_index_t do
          (i + 1 < record_count) -> records[i].start + records[i].size = records[i + 1].start
        end)));

invariant "segments flushed in seal order"
  forall a: 0..IDS-1 do
    forall b: 0..IDS-1 do
      (a < b & b < used_ids) ->
        ((segments[(oldest_id + a) % IDS].state = SEALED ->
            segments[(oldest_id + b) % IDS].state = SEALED | segments[(oldest_id + b) % IDS].state = OPEN) &
         (segments[(oldest_id + a) % IDS].state = FLUSHING ->
            segments[(oldest_id + b) % IDS].state = SEALED | segments[(oldest_id + b) % IDS].state = OPEN) &
         (b = a + 1 -> segments[(oldest_id + a) % IDS].finish = segments[(oldest_id + b) % IDS].start))
    end
  end;

invariant "watermark stops at an unacknowledged segment"
  used_ids > 0 -> segments[oldest_id].state != ACKED;

-- Progress

ruleset l: lane_t do
  liveness "request granted"
    !requests[l].valid;
end;

liveness "tags released"
  fifo_count = 0;
