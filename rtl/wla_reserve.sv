// Reservation rounds
module wla_reserve
  import wla_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  // lane requests and grants
  input  logic [3:0]   lane_req_valid,
  input  logic [39:0]  lane_req_units,
  input  logic [3:0]   lane_req_commit,
  input  logic [95:0]  lane_req_tag,
  output logic [3:0]   lane_gnt_valid,
  output logic [159:0] lane_gnt_lsn,
  output logic         lane_enable,
  // core control
  input  logic         enable,
  input  logic         load_start,
  input  logic [39:0]  start_lsn,
  // sealer
  input  logic         seal_request,
  input  logic         id_free_current,
  input  logic         id_free_next,
  output logic         seal_now,
  output logic [9:0]   seal_units,
  output logic         open_current,
  output logic         open_next,
  // commit FIFO
  output logic         round_first,
  output logic [3:0]   commit_valid,
  output logic [95:0]  commit_tag,
  input  logic [2:0]   released,
  // status
  output logic [39:0]  tail_lsn,
  output logic [2:0]   evt_grants
);

  localparam int LANES = 4;
  localparam logic [9:0] SEGMENT_UNITS = 10'(SEG_BYTES / UNIT_BYTES);
  localparam logic [10:0] FIFO_ENTRIES = 11'(COMMIT_ENTRIES);

  logic second;
  logic loaded;
  logic [39:4] tail;
  logic [13:4] segment_start;
  logic claim_valid;
  logic [1:0] claim_lane;
  logic [1:0] claim_next;
  logic [10:0] fifo_count;

  // register lane requests
  logic [3:0]  req_valid;
  logic [39:0] req_units;
  logic [3:0]  req_commit;
  logic [95:0] req_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else begin
      req_valid <= lane_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_units <= lane_req_units;
    req_commit <= lane_req_commit;
    req_tag <= lane_req_tag;
  end

  // queue requests per lane
  logic [3:0]       head_valid;
  logic [3:0][9:0]  head_units;
  logic [3:0]       head_commit;
  logic [3:0][23:0] head_tag;
  logic [3:0]       granted;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    logic [10:0] head_entry;

    wla_shift_fifo #(
      .WIDTH(11),
      .DEPTH(REQ_OUTSTANDING),
      .COUNT_WIDTH(3)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .test_en(test_en),
      .push(req_valid[lane]),
      .push_data({req_commit[lane], req_units[lane*10 +: 10]}),
      .pop(granted[lane]),
      .head_valid(head_valid[lane]),
      .head_data(head_entry)
    );

    assign head_units[lane] = head_entry[9:0];
    assign head_commit[lane] = head_entry[10];

    // The tags are needed only at the grant, so they wait in a ring beside
    // the queue instead of shifting with it. Its positions are one-hot.
    logic [REQ_OUTSTANDING-1:0]       tag_write;
    logic [REQ_OUTSTANDING-1:0]       tag_read;
    logic [REQ_OUTSTANDING-1:0][23:0] tag_entry;
    logic [23:0]                      tag_head;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag_write <= REQ_OUTSTANDING'(1);
        tag_read <= REQ_OUTSTANDING'(1);
      end else begin
        if (req_valid[lane]) begin
          tag_write <= {tag_write[REQ_OUTSTANDING-2:0], tag_write[REQ_OUTSTANDING-1]};
        end
        if (granted[lane]) begin
          tag_read <= {tag_read[REQ_OUTSTANDING-2:0], tag_read[REQ_OUTSTANDING-1]};
        end
      end
    end

    for (genvar slot = 0; slot < REQ_OUTSTANDING; slot++) begin : g_tag
      logic        tag_clock;
      logic [23:0] value;

      wla_clock_gate u_gate (
        .clk       (clk),
        .enable    (req_valid[lane] && tag_write[slot]),
        .test_en   (test_en),
        .gated_clk (tag_clock)
      );

      always_ff @(posedge tag_clock) begin
        value <= req_tag[lane*24 +: 24];
      end

      assign tag_entry[slot] = value;
    end

    always_comb begin
      tag_head = '0;
      for (int slot = 0; slot < REQ_OUTSTANDING; slot++) begin
        if (tag_read[slot]) begin
          tag_head = tag_head | tag_entry[slot];
        end
      end
    end

    assign head_tag[lane] = tag_head;
  end

  // alternate the two cycles of a round
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second <= 1'b0;
    end else begin
      second <= !second;
    end
  end

  assign round_first = !second;

  // Hold grants for three cycles after the tail loads, so that the
  // oldest-undone pipeline has seen the new tail before the first grant.
  // The enable comes from the core-side registers, which stand near the
  // register file at the west end, so it is registered here first.
  logic [2:0] load_delay;
  logic       enable_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_delay <= '0;
      enable_seen <= 1'b0;
    end else begin
      load_delay <= {load_delay[1:0], loaded};
      enable_seen <= enable;
    end
  end

  // select the requests of this round
  logic            grants_on;
  logic [3:0]      take;
  logic [3:0][9:0] take_units;
  logic [3:0]      first_take;
  logic [3:0]      claim_mask;

  assign grants_on = enable_seen && load_delay[2];
  assign claim_mask = claim_valid ? 4'b1111 << claim_lane : 4'b1111;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_take
    assign take[lane] = head_valid[lane] && grants_on && claim_mask[lane];
    assign take_units[lane] = take[lane] ? head_units[lane] : '0;
  end

  assign first_take[0] = take[0];
  assign first_take[1] = take[1] && !take[0];
  assign first_take[2] = take[2] && take[1:0] == '0;
  assign first_take[3] = take[3] && take[2:0] == '0;

  // sum lengths in lane order
  logic [11:0]      pair_0_1;
  logic [11:0]      pair_1_2;
  logic [11:0]      pair_2_3;
  logic [3:0][11:0] round_end;
  logic [11:0]      span_1_3;

  assign pair_0_1 = 12'(take_units[0]) + 12'(take_units[1]);
  assign pair_1_2 = 12'(take_units[1]) + 12'(take_units[2]);
  assign pair_2_3 = 12'(take_units[2]) + 12'(take_units[3]);
  assign round_end[0] = 12'(take_units[0]);
  assign round_end[1] = pair_0_1;
  assign round_end[2] = pair_0_1 + 12'(take_units[2]);
  assign round_end[3] = pair_0_1 + pair_2_3;
  assign span_1_3 = pair_1_2 + 12'(take_units[3]);

  // measure the open segment
  logic [9:0] segment_units;
  logic       segment_empty;
  logic       pre_seal;
  logic [9:0] limit;

  assign segment_units = tail[13:4] - segment_start[13:4];
  assign segment_empty = segment_units == '0;
  assign pre_seal = !segment_empty && (segment_units == SEGMENT_UNITS || seal_request);
  assign limit = pre_seal ? SEGMENT_UNITS : SEGMENT_UNITS - segment_units;

  // check commit FIFO space per lane
  logic [3:0]      take_commit;
  logic [3:0][2:0] commit_rank;
  logic [3:0]      fifo_ok;
  logic [2:0]      fifo_pending;
  logic [10:0]     fifo_used;

  // The last round's commits enter the count one cycle late, so add them here.
  assign fifo_pending = 3'(commit_valid[0]) + 3'(commit_valid[1]) + 3'(commit_valid[2]) + 3'(commit_valid[3]);
  assign fifo_used = fifo_count + 11'(fifo_pending);
  assign take_commit = take & head_commit;
  assign commit_rank[0] = 3'(take_commit[0]);
  assign commit_rank[1] = commit_rank[0] + 3'(take_commit[1]);
  assign commit_rank[2] = commit_rank[1] + 3'(take_commit[2]);
  assign commit_rank[3] = commit_rank[2] + 3'(take_commit[3]);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_fifo_ok
    assign fifo_ok[lane] = !take_commit[lane] || fifo_used + 11'(commit_rank[lane]) <= FIFO_ENTRIES;
  end

  // register the first cycle
  logic [3:0]       staged_take;
  logic [3:0]       staged_first_take;
  logic [3:0][11:0] staged_end;
  logic             staged_over_0_1;
  logic             staged_over_0_2;
  logic             staged_over_0_3;
  logic             staged_over_1_2;
  logic             staged_over_1_3;
  logic             staged_over_2_3;
  logic [9:0]       staged_limit;
  logic [9:0]       staged_segment_units;
  logic             staged_pre_seal;
  logic             staged_new_segment;
  logic             staged_first_id_ok;
  logic             staged_id_free_next;
  logic [3:0]       staged_fifo_ok;
  logic [23:0]      staged_tail_upper_next;

  always_ff @(posedge clk) begin
    if (!second) begin
      staged_take <= take;
      staged_first_take <= first_take;
      staged_end <= round_end;
      staged_over_0_1 <= round_end[1] > 12'(SEGMENT_UNITS);
      staged_over_0_2 <= round_end[2] > 12'(SEGMENT_UNITS);
      staged_over_0_3 <= round_end[3] > 12'(SEGMENT_UNITS);
      staged_over_1_2 <= pair_1_2 > 12'(SEGMENT_UNITS);
      staged_over_1_3 <= span_1_3 > 12'(SEGMENT_UNITS);
      staged_over_2_3 <= pair_2_3 > 12'(SEGMENT_UNITS);
      staged_limit <= limit;
      staged_segment_units <= segment_units;
      staged_pre_seal <= pre_seal;
      staged_new_segment <= pre_seal || segment_empty;
      staged_first_id_ok <= pre_seal ? id_free_next : id_free_current;
      staged_id_free_next <= id_free_next;
      staged_fifo_ok <= fifo_ok;
      staged_tail_upper_next <= tail[39:16] + 1'b1;
    end
  end

  // find the seal point
  logic [3:0] crossing;
  logic [3:0] seal_point;
  logic [3:0] second_cross;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_crossing
    assign crossing[lane] = staged_take[lane] && staged_end[lane] > 12'(staged_limit);
  end

  assign seal_point[0] = !staged_pre_seal && crossing[0];
  assign seal_point[1] = !staged_pre_seal && crossing[1] && !crossing[0];
  assign seal_point[2] = !staged_pre_seal && crossing[2] && crossing[1:0] == '0;
  assign seal_point[3] = !staged_pre_seal && crossing[3] && crossing[2:0] == '0;

  // stop records behind a second crossing
  assign second_cross[0] = 1'b0;
  assign second_cross[1] = staged_take[1] && (staged_pre_seal ? staged_over_0_1 : seal_point[0] && staged_over_0_1);
  assign second_cross[2] = staged_take[2] && (staged_pre_seal ? staged_over_0_2 : (seal_point[0] && staged_over_0_2) || (seal_point[1] && staged_over_1_2));
  assign second_cross[3] = staged_take[3] && (staged_pre_seal ? staged_over_0_3 : (seal_point[0] && staged_over_0_3) || (seal_point[1] && staged_over_1_3) || (seal_point[2] && staged_over_2_3));

  // Buffer room needs no check of its own. Sixteen segment IDs of at most
  // 8 KB cover exactly the 128 KB buffer, and a segment leaves the buffer
  // before its ID is free, so a record that gets its segment ID always fits.
  logic [3:0] needs_id;
  logic [3:0] id_ok;
  logic [3:0] resource_ok;
  logic [3:0] refused;
  logic [3:0] blocked;
  logic [3:0] blocked_before;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    assign needs_id[lane] = (staged_new_segment && staged_first_take[lane]) || seal_point[lane];
    assign id_ok[lane] = seal_point[lane] ? staged_id_free_next : staged_first_id_ok;
    assign resource_ok[lane] = staged_fifo_ok[lane] && (!needs_id[lane] || id_ok[lane]);
    assign refused[lane] = staged_take[lane] && !resource_ok[lane];
    assign blocked[lane] = refused[lane] || second_cross[lane];
  end

  assign blocked_before[0] = 1'b0;
  assign blocked_before[1] = blocked[0];
  assign blocked_before[2] = blocked[1:0] != '0;
  assign blocked_before[3] = blocked[2:0] != '0;

  // grant the lanes ahead of the first blocked one
  logic [4:0] stop;

  assign granted = {4{second}} & staged_take & ~blocked & ~blocked_before;
  assign stop[3:0] = blocked & ~blocked_before;
  assign stop[4] = blocked == '0;

  // place each lane at the tail
  logic [4:0][39:4] place;

  assign place[0] = tail;

  // Split the add so that this cycle only carries the low 12 bits.
  for (genvar index = 1; index <= LANES; index++) begin : g_place
    logic [12:0] low_sum;

    assign low_sum = {1'b0, tail[15:4]} + {1'b0, staged_end[index-1]};
    assign place[index] = {low_sum[12] ? staged_tail_upper_next : tail[39:16], low_sum[11:0]};
  end

  logic [39:4] new_tail;

  always_comb begin
    new_tail = '0;
    for (int index = 0; index <= LANES; index++) begin
      if (stop[index]) begin
        new_tail = new_tail | place[index];
      end
    end
  end

  // seal before the crossing record when that record is granted
  logic [3:0] seal_taken;
  logic [13:4] seal_lsn;
  logic [9:0] seal_sum;

  assign seal_taken = seal_point & granted;
  assign seal_now = second && (staged_pre_seal || seal_taken != '0);

  // each lane's share of the seal: its place and the units ahead of it
  logic [3:0][9:0] units_before;
  logic [3:0][13:4] seal_lsn_part;
  logic [3:0][9:0] seal_sum_part;

  assign units_before[0] = '0;
  for (genvar index = 1; index < LANES; index++) begin : g_before
    assign units_before[index] = 10'(staged_end[index-1]);
  end

  for (genvar index = 0; index < LANES; index++) begin : g_seal_part
    assign seal_lsn_part[index] = seal_taken[index] ? place[index][13:4] : '0;
    assign seal_sum_part[index] = seal_taken[index] ? staged_segment_units + units_before[index] : '0;
  end

  always_comb begin
    seal_lsn = staged_pre_seal ? tail[13:4] : '0;
    seal_sum = staged_pre_seal ? staged_segment_units : '0;
    for (int lane = 0; lane < LANES; lane++) begin
      seal_lsn = seal_lsn | seal_lsn_part[lane];
      seal_sum = seal_sum | seal_sum_part[lane];
    end
  end

  assign seal_units = seal_sum;

  // mark segments opened by this round
  assign open_current = !staged_pre_seal && staged_new_segment && granted != '0;
  assign open_next = (staged_pre_seal && granted != '0) || seal_taken != '0;

  // hand the claim to a refused lane in turn
  // A record held back by a second crossing takes the claim too, because
  // the lanes ahead of it could otherwise cross first in every round.
  logic [1:0] claim_pick;
  logic       claim_found;

  always_comb begin
    claim_pick = claim_next;
    claim_found = 1'b0;
    for (int offset = 0; offset < LANES; offset++) begin
      if (!claim_found && blocked[2'(claim_next + 2'(offset))]) begin
        claim_pick = claim_next + 2'(offset);
        claim_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_valid <= 1'b0;
      claim_lane <= '0;
      claim_next <= '0;
    end else if (second) begin
      if (claim_valid) begin
        claim_valid <= !granted[claim_lane];
      end else if (claim_found) begin
        claim_valid <= 1'b1;
        claim_lane <= claim_pick;
        claim_next <= claim_pick + 1'b1;
      end
    end
  end

  // count reserved commit entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_used - 11'(released);
    end
  end

  // update tail and segment start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      tail <= '0;
      segment_start <= '0;
    end else if (load_start) begin
      loaded <= 1'b1;
      tail <= start_lsn[39:4];
      segment_start <= start_lsn[13:4];
    end else begin
      if (second) begin
        tail <= new_tail;
      end
      if (seal_now) begin
        segment_start <= seal_lsn;
      end
    end
  end

  // drive grants and commit entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_gnt_valid <= '0;
      commit_valid <= '0;
      evt_grants <= '0;
      lane_enable <= 1'b0;
    end else begin
      lane_gnt_valid <= granted;
      commit_valid <= granted & head_commit;
      evt_grants <= 3'(granted[0]) + 3'(granted[1]) + 3'(granted[2]) + 3'(granted[3]);
      lane_enable <= enable;
    end
  end

  // The grant LSNs and tags change only in the second cycle of a round.
  logic              round_clock;
  logic [3:0][39:4]  grant_lsn;

  wla_clock_gate u_round_gate (
    .clk       (clk),
    .enable    (second),
    .test_en   (test_en),
    .gated_clk (round_clock)
  );

  always_ff @(posedge round_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      grant_lsn[lane] <= place[lane];
      commit_tag[lane*24 +: 24] <= head_tag[lane];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_grant
    assign lane_gnt_lsn[lane*40 +: 40] = {grant_lsn[lane], 4'd0};
  end

  assign tail_lsn = {tail, 4'd0};

endmodule
