// Flush gather and egress
module wla_flush_gather #(
  parameter int LANE_SLOTS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic [3:0]   flr_valid,
  input  logic [511:0] flr_data,
  input  logic         issue_valid,
  input  logic [1:0]   issue_lane,
  input  logic         issue_whole,
  input  logic         head_valid,
  input  logic [9:0]   head_units,
  input  logic         seal_valid,
  input  logic [39:0]  seal_start,
  output logic         segment_take,
  output logic [3:0]   lane_release,
  output logic         flushed_valid,
  output logic [3:0]   flushed_id,
  output logic [39:0]  flushed_end,
  output logic         flush_tvalid,
  input  logic         flush_tready,
  output logic [511:0] flush_tdata,
  output logic [63:0]  flush_tkeep,
  output logic         flush_tlast,
  output logic [3:0]   flush_seg_id,
  output logic [39:0]  flush_start_lsn,
  output logic [13:0]  flush_length
);

  localparam int SLOT_W = (LANE_SLOTS > 1) ? $clog2(LANE_SLOTS) : 1;
  localparam int PICKS = 16 * LANE_SLOTS;
  localparam int PICK_COPIES = 4;
  localparam int PICK_W = 128 / PICK_COPIES;

  logic [127:0]      slot_unit [4][LANE_SLOTS][4];
  logic [1:0]        arrive_unit [4];
  logic [SLOT_W-1:0] arrive_slot [4];
  logic [SLOT_W-1:0] issue_slot [4];
  logic [SLOT_W-1:0] read_slot [4];
  logic              full [4][LANE_SLOTS];
  logic              whole [4][LANE_SLOTS];
  logic              fresh;
  logic [7:4]        next_start;
  logic              active;
  logic              first_beat;
  logic [1:0]        offset;
  logic [1:0]        lane;
  logic [3:0]        lane_hot;
  logic [3:0]        next_hot;
  logic [3:0]        final_hot;
  logic [3:0]        slot_full;
  logic [3:0]        slot_whole;
  logic [3:0]        slot_landing;
  logic [6:0]        beats_left;
  logic              extra;
  logic              tail_open;
  logic [9:0]        units;
  logic [3:0]        turn [4];
  logic [PICKS-1:0]  pick_next;
  logic [PICKS-1:0]  pick [PICK_COPIES];
  logic [1:0]        lane_after;
  logic [1:0]        offset_after;
  logic [SLOT_W-1:0] read_slot_after [4];
  logic [8:0]        head_beats;
  logic [8:0]        head_stripes;
  logic              last_beat;
  logic              need_next;
  logic              next_full;
  logic              next_landed;
  logic              beat_ready;
  logic              keep_stripe;
  logic              push;
  logic [127:0]      native_unit [4];
  logic [511:0]      beat_data;
  logic [3:0]        beat_keep;
  logic              skid_valid;
  logic              skid_next;
  logic [3:0]        skid_select;
  logic [511:0]      skid_data;
  logic [3:0]        skid_keep;
  logic              skid_last;
  logic              skid_first;
  logic [9:0]        skid_units;
  logic              skid_clock;
  logic              egress_load;
  logic              egress_first;
  logic [9:0]        egress_units;
  logic              egress_clock;
  logic              header_clock;

  // Land each returning unit in its lane's slot
  // A lane returns the four units of a stripe in order, so a unit count and a
  // slot pointer per lane place every unit without a tag.
  for (genvar l = 0; l < 4; l++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrive_unit[l] <= '0;
        arrive_slot[l] <= '0;
        issue_slot[l] <= '0;
        read_slot[l] <= '0;
      end else begin
        if (flr_valid[l]) begin
          arrive_unit[l] <= arrive_unit[l] + 2'd1;
          if (arrive_unit[l] == 2'd3) begin
            arrive_slot[l] <= (arrive_slot[l] == SLOT_W'(LANE_SLOTS - 1)) ? '0 : arrive_slot[l] + SLOT_W'(1);
          end
        end
        if (issue_valid && (issue_lane == 2'(l))) begin
          issue_slot[l] <= (issue_slot[l] == SLOT_W'(LANE_SLOTS - 1)) ? '0 : issue_slot[l] + SLOT_W'(1);
        end
        if (lane_release[l]) begin
          read_slot[l] <= (read_slot[l] == SLOT_W'(LANE_SLOTS - 1)) ? '0 : read_slot[l] + SLOT_W'(1);
        end
      end
    end

    for (genvar k = 0; k < LANE_SLOTS; k++) begin : g_slot
      // Mark the slot full once its last unit has landed
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          full[l][k] <= 1'b0;
        end else if (flr_valid[l] && (arrive_unit[l] == 2'd3) && (arrive_slot[l] == SLOT_W'(k))) begin
          full[l][k] <= 1'b1;
        end else if (lane_release[l] && (read_slot[l] == SLOT_W'(k))) begin
          full[l][k] <= 1'b0;
        end
      end

      // Note whether the whole stripe was written when it was read
      always_ff @(posedge clk) begin
        if (issue_valid && (issue_lane == 2'(l)) && (issue_slot[l] == SLOT_W'(k))) begin
          whole[l][k] <= issue_whole;
        end
      end

      // Load the unit that lands next in every cycle, whether or not it lands
      // A lane's flr_valid came 551 ps after its clock pin and crossed up to
      // 430 um of the band, too late for clock-gate enables that are clocked
      // ahead of their registers (-264.6 ps after the clock tree,
      // wla_top_cts_11). The enable is therefore formed from registers alone.
      // A unit that is loaded without its valid lies at the landing pointer,
      // which no beat reads before the unit lands, and a full slot, which
      // may hold a kept stripe, is never loaded.
      for (genvar u = 0; u < 4; u++) begin : g_unit
        logic         unit_clock;
        logic [127:0] stored;

        wla_clock_gate u_gate (
          .clk       (clk),
          .enable    (!full[l][k] && (arrive_unit[l] == 2'(u)) && (arrive_slot[l] == SLOT_W'(k))),
          .test_en   (test_en),
          .gated_clk (unit_clock)
        );

        always_ff @(posedge unit_clock) begin
          stored <= flr_data[128*l +: 128];
        end

        assign slot_unit[l][k][u] = stored;
      end
    end
  end

  // Take the next segment when the last beat of this one goes
  // Segments are contiguous, so each starts at the lane and unit where the
  // one before it ended.
  assign head_beats = 9'((10'(head_units) + 10'd3) >> 2);
  assign head_stripes = 9'((11'(next_start[5:4]) + 11'(head_units) + 11'd3) >> 2);
  assign segment_take = head_valid && (!active || (push && last_beat));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      active <= 1'b0;
    end else begin
      if (seal_valid && fresh) begin
        fresh <= 1'b0;
        next_start <= seal_start[7:4];
      end
      if (segment_take) begin
        active <= 1'b1;
        next_start <= next_start + head_units[3:0];
      end else if (push && last_beat) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (segment_take) begin
      first_beat <= 1'b1;
      offset <= next_start[5:4];
      lane <= next_start[7:6];
      lane_hot <= 4'b0001 << next_start[7:6];
      beats_left <= 7'(head_beats - 9'd1);
      extra <= head_stripes != head_beats;
      tail_open <= next_start[5:4] + head_units[1:0] != 2'd0;
      units <= head_units;
      for (int p = 0; p < 4; p++) begin
        for (int u = 0; u < 4; u++) begin
          turn[p][u] <= 2'(p) + next_start[5:4] == 2'(u);
        end
      end
    end else if (push) begin
      first_beat <= 1'b0;
      lane <= lane + 2'd1;
      lane_hot <= {lane_hot[2:0], lane_hot[3]};
      beats_left <= beats_left - 7'd1;
    end
  end

  // Build a beat from two adjacent stripes
  // Stripe S of the beat is in the oldest slot of its lane, and stripe S+1 in
  // the oldest slot of the next lane, where it may still be landing. The unit
  // and turn selects are registered one-hot, a cycle ahead of their use, and
  // so is the beat's lane, so that the release below waits on no decode.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      slot_full[l] = full[l][read_slot[l]];
      slot_whole[l] = whole[l][read_slot[l]];
      slot_landing[l] = (arrive_slot[l] == read_slot[l]) && (arrive_unit[l] >= offset);
    end
  end

  assign next_hot = {lane_hot[2:0], lane_hot[3]};
  assign last_beat = beats_left == '0;
  // A last beat that frees stripe S+1 as well waits for that stripe in full.
  assign need_next = (offset != 2'd0) && !(last_beat && !extra);
  assign next_full = (next_hot & slot_full) != '0;
  assign next_landed = next_full || ((!last_beat || keep_stripe) && (next_hot & slot_landing) != '0);
  assign beat_ready = active && (lane_hot & slot_full) != '0 && (!need_next || next_landed);
  assign push = beat_ready && !skid_valid;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      native_unit[u] = '0;
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < LANE_SLOTS; k++) begin
          for (int c = 0; c < PICK_COPIES; c++) begin
            native_unit[u][PICK_W*c +: PICK_W] = native_unit[u][PICK_W*c +: PICK_W]
              | (slot_unit[l][k][u][PICK_W*c +: PICK_W] & {PICK_W{pick[c][(4*u + l)*LANE_SLOTS + k]}});
          end
        end
      end
    end
    beat_data = '0;
    for (int p = 0; p < 4; p++) begin
      for (int u = 0; u < 4; u++) begin
        beat_data[128*p +: 128] = beat_data[128*p +: 128] | (native_unit[u] & {128{turn[p][u]}});
      end
      beat_keep[p] = !last_beat || (units[1:0] == 2'd0) || (2'(p) < units[1:0]);
    end
  end

  // Select each unit from the slots of the next cycle
  assign lane_after = segment_take ? next_start[7:6] : lane + 2'(push);
  assign offset_after = segment_take ? next_start[5:4] : offset;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      read_slot_after[l] = read_slot[l];
      if (lane_release[l]) begin
        read_slot_after[l] = (read_slot[l] == SLOT_W'(LANE_SLOTS - 1)) ? '0 : read_slot[l] + SLOT_W'(1);
      end
    end
  end

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < LANE_SLOTS; k++) begin
          pick_next[(4*u + l)*LANE_SLOTS + k] = (2'(l) == ((2'(u) < offset_after) ? lane_after + 2'd1 : lane_after))
            && (read_slot_after[l] == SLOT_W'(k));
        end
      end
    end
  end

  // Copy the selects once for each quarter of a unit
  // Each select drove 128 gates spread under two lanes through three
  // buffers, about 320 ps of the path into flush_tdata (wla_top_place_35).
  for (genvar c = 0; c < PICK_COPIES; c++) begin : g_pick
    wla_copy #(
      .WIDTH(PICKS)
    ) u_pick (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (pick_next),
      .q     (pick[c])
    );
  end

  // Free the stripes the beat used up, keeping a shared last stripe
  assign final_hot = extra ? next_hot : lane_hot;
  assign keep_stripe = tail_open && (final_hot & slot_whole) != '0;

  always_comb begin
    lane_release = '0;
    if (push) begin
      lane_release = (lane_hot & {4{!(last_beat && !extra && keep_stripe)}}) | (next_hot & {4{last_beat && extra && !keep_stripe}});
    end
  end

  // Register the egress at its pins, with one skid beat behind it
  // The beat register is the only logic that sees flush_tready in the cycle
  // it arrives: it holds the beat until accepted. Everything behind it moves
  // on skid_valid, which is registered, and a beat pushed while the egress
  // stalls waits in the skid register.
  assign egress_load = (skid_valid || push) && (!flush_tvalid || flush_tready);
  assign egress_first = skid_valid ? skid_first : first_beat;
  assign egress_units = skid_valid ? skid_units : units;

  // Load the skid register with every beat pushed behind a waiting one
  // flush_tready arrives 425 ps into the cycle, too late for a clock-gate
  // enable (-93.3 ps after the clock tree, wla_top_cts_11). A beat loaded
  // while the waiting one is taken is never read, since skid_valid stays low.
  wla_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (push && flush_tvalid),
    .test_en   (test_en),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= beat_data;
    skid_keep <= beat_keep;
    skid_last <= last_beat;
    skid_first <= first_beat;
    skid_units <= units;
  end

  wla_clock_gate u_egress_gate (
    .clk       (clk),
    .enable    (egress_load),
    .test_en   (test_en),
    .gated_clk (egress_clock)
  );

  // Copy the skid flag once for each quarter of the beat
  // One flag drove the 576 selects across the egress registers through six
  // buffers, so each quarter takes its own copy, loaded with the flag.
  assign skid_next = (skid_valid || push) && flush_tvalid && !flush_tready;

  for (genvar p = 0; p < 4; p++) begin : g_quarter
    wla_copy #(
      .RESET(1'b1)
    ) u_skid_copy (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (skid_next),
      .q     (skid_select[p])
    );
  end

  always_ff @(posedge egress_clock) begin
    for (int p = 0; p < 4; p++) begin
      flush_tkeep[16*p +: 16] <= {16{skid_select[p] ? skid_keep[p] : beat_keep[p]}};
      flush_tdata[128*p +: 128] <= skid_select[p] ? skid_data[128*p +: 128] : beat_data[128*p +: 128];
    end
  end

  // tlast is a control output, so it has a reset and is never unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_tvalid <= 1'b0;
      flush_tlast <= 1'b0;
      skid_valid <= 1'b0;
      flushed_valid <= 1'b0;
    end else begin
      if (egress_load) begin
        flush_tlast <= skid_valid ? skid_last : last_beat;
      end
      flush_tvalid <= skid_valid || push || (flush_tvalid && !flush_tready);
      skid_valid <= skid_next;
      flushed_valid <= flush_tvalid && flush_tready && flush_tlast;
    end
  end

  // Step the segment fields with each first beat
  // The start LSN runs on from the first sealed segment, so the register at
  // the pin holds the only full copy. The first seal after reset sets the
  // fields one segment back, so that its first beat steps them to ID 0.
  wla_clock_gate u_header_gate (
    .clk       (clk),
    .enable    ((seal_valid && fresh) || (egress_load && egress_first)),
    .test_en   (test_en),
    .gated_clk (header_clock)
  );

  always_ff @(posedge header_clock) begin
    if (fresh) begin
      flush_seg_id <= '1;
      flush_start_lsn <= seal_start;
      flush_length <= '0;
    end else begin
      flush_seg_id <= flush_seg_id + 4'd1;
      flush_start_lsn <= flush_start_lsn + 40'(flush_length);
      flush_length <= {egress_units, 4'b0000};
    end
  end

  // Report the end of each sent segment
  always_ff @(posedge clk) begin
    flushed_id <= flush_seg_id;
    flushed_end <= flush_start_lsn + 40'(flush_length);
  end

endmodule
