-- Tail-LSN loop model

const
  LANES: 3;
  SEG_UNITS: 8;
  BUFFER_UNITS: 12;
  IDS: 2;
  FIFO_ENTRIES: 2;
  WAIT_MAX: 3;
  WATCHED_LANE: LANES - 1;

  -- Fault switch for the check of the checker
  -- 0: loop as specified
  -- 1: buffer room checked against each record alone, not its prefix sum
  -- 2: inclusive instead of exclusive prefix sum
  FAULT: 0;

type
  position_t: 0..BUFFER_UNITS;
  lane_t: 0..LANES-1;
  length_t: 2..5;
  sum_t: 0..LANES*5;

  head_t: record
    valid: boolean;
    length: length_t;
    commit: boolean;
  end;

var
  deciding: boolean;

  -- Tables read by the loop
  heads: array[lane_t] of head_t;
  tail: position_t;
  has_open: boolean;
  open_start: position_t;
  sealed_count: 0..IDS;
  ids_used: 0..IDS;
  fifo_count: 0..FIFO_ENTRIES;
  timer_expired: boolean;
  claim: boolean;
  claim_lane: lane_t;

  -- Registers of the sample cycle
  sampled: array[lane_t] of head_t;
  prefix: array[lane_t] of sum_t;
  room: position_t;
  ids_free: 0..IDS;
  fifo_free: 0..FIFO_ENTRIES;
  timer_sampled: boolean;

  waited: 0..WAIT_MAX;

-- Positions count 16-byte units from the flushed LSN. Shift every
-- position down when the flushed LSN moves.

procedure rebase(shift: position_t);
begin
  tail := tail - shift;
  if has_open then
    open_start := open_start - shift;
  end;
end;

-- Close the open segment at a position

procedure seal_at(finish: position_t);
begin
  assert has_open "seal without an open segment";
  assert finish > open_start "empty segment sealed";
  assert finish - open_start <= SEG_UNITS "segment longer than the limit";
  assert sealed_count < IDS "more sealed segments than IDs";
  sealed_count := sealed_count + 1;
  has_open := false;
  undefine open_start;
end;

procedure open_at(start: position_t);
begin
  assert ids_used < IDS "segment ID reused while in use";
  has_open := true;
  open_start := start;
  ids_used := ids_used + 1;
end;

startstate "reset"
begin
  deciding := false;
  for l: lane_t do
    heads[l].valid := false;
    undefine heads[l].length;
    undefine heads[l].commit;
    undefine sampled[l];
    undefine prefix[l];
  end;
  waited := 0;
  tail := 0;
  has_open := false;
  undefine open_start;
  sealed_count := 0;
  ids_used := 0;
  fifo_count := 0;
  timer_expired := false;
  claim := false;
  undefine claim_lane;
  undefine room;
  undefine ids_free;
  undefine fifo_free;
  undefine timer_sampled;
end;

-- Sample cycle

-- A round is two cycles. Register the queue heads, their prefix sums and
-- the free resources here, so that the decide cycle only seals, grants and
-- moves the tail.

rule "sample cycle"
  !deciding
==>
var
  sum: sum_t;
  first: lane_t;
begin
  first := 0;
  if claim then
    first := claim_lane;
  end;

  -- Form the exclusive prefix sum in lane order
  sum := 0;
  for l: lane_t do
    if heads[l].valid & l >= first then
      sampled[l] := heads[l];
    else
      sampled[l].valid := false;
      undefine sampled[l].length;
      undefine sampled[l].commit;
    end;
    if sampled[l].valid then
      sum := sum + sampled[l].length;
    end;
    prefix[l] := sum;
    if sampled[l].valid & FAULT != 2 then
      prefix[l] := sum - sampled[l].length;
    end;
  end;

  room := BUFFER_UNITS - tail;
  ids_free := IDS - ids_used;
  fifo_free := FIFO_ENTRIES - fifo_count;
  timer_sampled := timer_expired;
  deciding := true;
end;

-- Decide cycle

rule "decide cycle"
  deciding
==>
var
  sealed: boolean;
  stopped: boolean;
  start: 0..BUFFER_UNITS + LANES*5;
  finish: 0..BUFFER_UNITS + LANES*5;
  expected: position_t;
  opened: 0..LANES;
  commits: 0..LANES;
  crossing: boolean;
  fits: boolean;
  granted_any: boolean;
  last_lane: 0..LANES;
begin
  sealed := false;
  stopped := false;
  opened := 0;
  commits := 0;
  granted_any := false;
  last_lane := LANES;
  expected := tail;

  -- Seal on the timer or a full segment ahead of the grants
  if has_open then
    if timer_sampled | tail - open_start = SEG_UNITS then
      seal_at(tail);
      sealed := true;
    end;
  end;

  for l: lane_t do
    if sampled[l].valid & !stopped then
      start := tail + prefix[l];
      finish := start + sampled[l].length;
      crossing := has_open & finish > open_start + SEG_UNITS;

      fits := true;
      if FAULT = 1 then
        if sampled[l].length > room then
          fits := false;
        end;
      else
        if prefix[l] + sampled[l].length > room then
          fits := false;
        end;
      end;
      if (crossing | !has_open) & opened + 1 > ids_free then
        fits := false;
      end;
      if sampled[l].commit & commits + 1 > fifo_free then
        fits := false;
      end;
      if crossing & sealed then
        fits := false;
      end;

      if fits then
        if crossing & !sealed then
          seal_at(start);
          sealed := true;
        end;
        if crossing | !has_open then
          open_at(start);
          opened := opened + 1;
        end;

        -- Check the grant
        assert start = expected "gap in the granted LSNs";
        assert last_lane = LANES | last_lane < l "grants out of lane order";
        assert finish <= BUFFER_UNITS "grant beyond buffer room";
        assert open_start <= start & finish <= open_start + SEG_UNITS "record crosses a segment";
        expected := finish;
        last_lane := l;
        granted_any := true;

        if sampled[l].commit then
          commits := commits + 1;
          assert fifo_count < FIFO_ENTRIES "commit FIFO overflow";
          fifo_count := fifo_count + 1;
        end;
        heads[l].valid := false;
        undefine heads[l].length;
        undefine heads[l].commit;
        if l = WATCHED_LANE then
          waited := 0;
        end;
        if claim then
          if claim_lane = l then
            claim := false;
            undefine claim_lane;
          end;
        end;
      else
        stopped := true;
        claim := true;
        claim_lane := l;
      end;
    end;
  end;

  tail := expected;

  -- Restart the timer with every seal
  if sealed then
    timer_expired := false;
  end;

  -- Count rounds in which the watched lane waited while others were granted
  if granted_any & heads[WATCHED_LANE].valid then
    assert waited < WAIT_MAX "request passed over too often";
    waited := waited + 1;
  end;

  for l: lane_t do
    undefine sampled[l];
    undefine prefix[l];
  end;
  undefine room;
  undefine ids_free;
  undefine fifo_free;
  undefine timer_sampled;
  deciding := false;
end;

-- Lane requests

ruleset l: lane_t; length: length_t do
  rule "request"
    !heads[l].valid
  ==>
  begin
    heads[l].valid := true;
    heads[l].length := length;
    heads[l].commit := length <= 3;
  end;
end;

-- Flush, watermark, release and timer

-- Flush every sealed segment at once, which moves the flushed LSN to the
-- start of the open segment, or to the tail when none is open.
rule "sealed segments flushed"
  sealed_count > 0
==>
begin
  sealed_count := 0;
  if has_open then
    rebase(open_start);
  else
    rebase(tail);
  end;
end;

rule "watermark passes a segment"
  ids_used > sealed_count + (has_open ? 1 : 0)
==>
begin
  ids_used := ids_used - 1;
end;

rule "tags released"
  fifo_count > 0
==>
begin
  fifo_count := fifo_count - 1;
end;

rule "timer expires"
  has_open & !timer_expired
==>
begin
  timer_expired := true;
end;

-- Tables stay consistent

invariant "tail within buffer"
  tail <= BUFFER_UNITS;

invariant "open segment within limit"
  has_open -> (open_start < tail & tail - open_start <= SEG_UNITS);

invariant "segment IDs cover the live segments"
  ids_used >= sealed_count + (has_open ? 1 : 0);

-- Progress

ruleset l: lane_t do
  liveness "request granted"
    !heads[l].valid;
end;
