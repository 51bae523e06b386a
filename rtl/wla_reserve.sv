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
  output logic [2:0]   evt_grants,
  // MBIST start
  output logic         idle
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
  logic [3:0][9:0]  head_units;
  logic [3:0]       head_commit;
  logic [3:0][23:0] head_tag;
  logic [3:0]       granted;
  logic [3:0]       queued;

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
      .head_valid(queued[lane]),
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
  logic [1:0] load_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_delay <= '0;
    end else begin
      load_delay <= {load_delay[0], loaded};
    end
  end

  // select the requests of this round
  logic [3:0]      take;
  logic [3:0][9:0] take_units;
  logic [3:0]      first_take;
  logic [3:0]      claim_mask;

  assign claim_mask = claim_valid ? 4'b1111 << claim_lane : 4'b1111;

  // Follow each queue's occupancy once more here, so that the take starts
  // from one register per lane instead of from the queue's count and its
  // compare. CTRL.ENABLE is left out, so that every record whose descriptor
  // a lane has taken is granted. The lanes stop taking descriptors on their
  // own, and a taken record can finish its input only after its grant.
  logic [3:0] lane_ready;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_ready
    logic [2:0] occupancy;
    logic       occupied_next;

    assign occupied_next = req_valid[lane] || occupancy > 3'd1 || (occupancy == 3'd1 && !granted[lane]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupancy <= '0;
        lane_ready[lane] <= 1'b0;
      end else begin
        occupancy <= occupancy + 3'(req_valid[lane]) - 3'(granted[lane]);
        lane_ready[lane] <= occupied_next && load_delay[1];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_take
    assign take[lane] = lane_ready[lane] && claim_mask[lane];
    assign take_units[lane] = take[lane] ? head_units[lane] : '0;
  end

  assign first_take[0] = take[0];
  assign first_take[1] = take[1] && !take[0];
  assign first_take[2] = take[2] && take[1:0] == '0;
  assign first_take[3] = take[3] && take[2:0] == '0;

  // The sums of three and four lengths stay in carry-save form, and each
  // compare with the segment size or the open segment's room is the carry
  // out of one more carry-save step, so no compare waits for a full sum.
  localparam logic [11:0] OVER_OFFSET = 12'(4096 - SEG_BYTES / UNIT_BYTES - 1);

  function automatic logic [1:0][11:0] carry_save(input logic [11:0] a, input logic [11:0] b, input logic [11:0] c);
    carry_save[0] = a ^ b ^ c;
    carry_save[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // A sum is at most four records of 512 units, so the offset sum never
  // wraps 13 bits and its top bit is the compare.
  function automatic logic over_offset(input logic [11:0] sum, input logic [11:0] carry, input logic [11:0] offset);
    logic [11:0] half;
    logic [11:0] majority;
    logic [12:0] total;

    half = sum ^ carry ^ offset;
    majority = (sum & carry) | (sum & offset) | (carry & offset);
    total = {1'b0, half} + {majority, 1'b0};
    over_offset = total[12];
  endfunction

  function automatic logic over_segment(input logic [11:0] sum, input logic [11:0] carry);
    over_segment = over_offset(sum, carry, OVER_OFFSET);
  endfunction

  // sum lengths in lane order
  logic [3:0][11:0] units_wide;
  logic [1:0][11:0] sum_0_2;
  logic [1:0][11:0] sum_0_3;
  logic [1:0][11:0] sum_1_3;
  logic [3:0][11:0] round_end;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_wide
    assign units_wide[lane] = 12'(take_units[lane]);
  end

  assign sum_0_2 = carry_save(units_wide[0], units_wide[1], units_wide[2]);
  assign sum_0_3 = carry_save(sum_0_2[0], sum_0_2[1], units_wide[3]);
  assign sum_1_3 = carry_save(units_wide[1], units_wide[2], units_wide[3]);
  assign round_end[0] = units_wide[0];
  assign round_end[1] = units_wide[0] + units_wide[1];
  assign round_end[2] = sum_0_2[0] + sum_0_2[1];
  assign round_end[3] = sum_0_3[0] + sum_0_3[1];

  // measure the open segment
  logic [9:0] segment_units;
  logic       segment_empty;
  logic       pre_seal;
  logic       new_segment;
  logic [9:0] limit;

  assign segment_units = tail[13:4] - segment_start[13:4];
  assign segment_empty = segment_units == '0;
  assign pre_seal = !segment_empty && (segment_units == SEGMENT_UNITS || seal_request);
  assign new_segment = pre_seal || segment_empty;
  assign limit = pre_seal ? SEGMENT_UNITS : SEGMENT_UNITS - segment_units;

  // check commit FIFO space per lane
  logic [3:0]      take_commit;
  logic [3:0][2:0] commit_rank;
  logic [3:0]      fifo_ok;
  logic [2:0]      fifo_pending;
  logic [10:0]     fifo_used;
  logic [8:1]      fifo_room;
  logic [4:0]      room_after;

  // The last round's commits enter the count one cycle late, so add them here.
  assign fifo_pending = 3'(commit_valid[0]) + 3'(commit_valid[1]) + 3'(commit_valid[2]) + 3'(commit_valid[3]);
  assign fifo_used = fifo_count + 11'(fifo_pending);
  assign take_commit = take & head_commit;
  assign commit_rank[0] = 3'(take_commit[0]);
  assign commit_rank[1] = commit_rank[0] + 3'(take_commit[1]);
  assign commit_rank[2] = commit_rank[1] + 3'(take_commit[2]);
  assign commit_rank[3] = commit_rank[2] + 3'(take_commit[3]);

  // Compare the registered count with constants and shift by the pending
  // commits, so that the take only selects a ready room flag.
  for (genvar entries = 1; entries <= 8; entries++) begin : g_room
    assign fifo_room[entries] = fifo_count <= FIFO_ENTRIES - 11'(entries);
  end

  assign room_after[0] = 1'b1;

  for (genvar entries = 1; entries <= 4; entries++) begin : g_room_after
    assign room_after[entries] = fifo_room[entries + int'(fifo_pending)];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_fifo_ok
    assign fifo_ok[lane] = !take_commit[lane] || room_after[commit_rank[lane]];
  end

  // refusals with and without a seal at the lane
  logic [3:0] refuse_plain;
  logic [3:0] refuse_seal;
  logic [3:0] seal_clear;
  logic       first_id_ok;

  assign first_id_ok = pre_seal ? id_free_next : id_free_current;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_refuse
    assign refuse_plain[lane] = take[lane] && !(fifo_ok[lane] && (!(new_segment && first_take[lane]) || first_id_ok));
    assign refuse_seal[lane] = take[lane] && !(fifo_ok[lane] && id_free_next);
  end

  // A seal at a lane is taken when that lane passes with its new ID and
  // no lane ahead of it was refused.
  assign seal_clear[0] = !refuse_seal[0];
  assign seal_clear[1] = !refuse_seal[1] && !refuse_plain[0];
  assign seal_clear[2] = !refuse_seal[2] && refuse_plain[1:0] == '0;
  assign seal_clear[3] = !refuse_seal[3] && refuse_plain[2:0] == '0;

  // register the first cycle
  // The stage is clocked only in the first cycle of a round, so it needs no
  // hold multiplexer.
  logic             stage_clock;
  logic [3:0]       staged_take;
  logic [3:0]       staged_first_take;
  logic [3:0][11:0] staged_end;
  logic             staged_over_0_1;
  logic             staged_over_0_2;
  logic             staged_over_0_3;
  logic             staged_over_1_2;
  logic             staged_over_1_3;
  logic             staged_over_2_3;
  logic [3:0]       staged_cross;
  logic [9:0]       staged_segment_units;
  logic             staged_pre_seal;
  logic             staged_new_segment;
  logic [3:0]       staged_refuse_plain;
  logic [3:0]       staged_refuse_seal;
  logic [3:0]       staged_seal_clear;
  logic [23:0]      staged_tail_upper_next;

  wla_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (!second),
    .test_en   (test_en),
    .gated_clk (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    staged_take <= take;
    staged_first_take <= first_take;
    staged_end <= round_end;
    staged_over_0_1 <= over_segment(units_wide[0], units_wide[1]);
    staged_over_0_2 <= over_segment(sum_0_2[0], sum_0_2[1]);
    staged_over_0_3 <= over_segment(sum_0_3[0], sum_0_3[1]);
    staged_over_1_2 <= over_segment(units_wide[1], units_wide[2]);
    staged_over_1_3 <= over_segment(sum_1_3[0], sum_1_3[1]);
    staged_over_2_3 <= over_segment(units_wide[2], units_wide[3]);
    staged_cross[0] <= over_offset(units_wide[0], 12'd0, ~12'(limit));
    staged_cross[1] <= over_offset(units_wide[0], units_wide[1], ~12'(limit));
    staged_cross[2] <= over_offset(sum_0_2[0], sum_0_2[1], ~12'(limit));
    staged_cross[3] <= over_offset(sum_0_3[0], sum_0_3[1], ~12'(limit));
    staged_segment_units <= segment_units;
    staged_pre_seal <= pre_seal;
    staged_new_segment <= new_segment;
    staged_refuse_plain <= refuse_plain;
    staged_refuse_seal <= refuse_seal;
    staged_seal_clear <= seal_clear;
    staged_tail_upper_next <= tail[39:16] + 1'b1;
  end

  // find the seal point
  logic [3:0] crossing;
  logic [3:0] seal_point;
  logic [3:0] second_cross;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_crossing
    assign crossing[lane] = staged_take[lane] && staged_cross[lane];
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
  logic [3:0] refused;
  logic [3:0] blocked;
  logic [3:0] blocked_before;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    assign refused[lane] = seal_point[lane] ? staged_refuse_seal[lane] : staged_refuse_plain[lane];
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

  // The seal lane passes exactly when no lane ahead of it was refused and
  // its own ID is free, which is known from the first cycle.
  assign seal_taken = {4{second}} & seal_point & staged_seal_clear;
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
  // A round grants a record exactly when its first taken lane passes, and
  // that lane can only be stopped by its own refusal or, after a seal
  // ahead of the grants, by its own length.
  logic [3:0] first_blocked;
  logic       granted_any;

  assign first_blocked[0] = refused[0];
  assign first_blocked[1] = refused[1] || (staged_pre_seal && staged_over_0_1);
  assign first_blocked[2] = refused[2] || (staged_pre_seal && staged_over_0_2);
  assign first_blocked[3] = refused[3] || (staged_pre_seal && staged_over_0_3);
  assign granted_any = second && (staged_first_take & ~first_blocked) != '0;

  assign open_current = !staged_pre_seal && staged_new_segment && granted_any;
  assign open_next = (staged_pre_seal && granted_any) || seal_taken != '0;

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

  // flag an empty reservation for MBIST
  // The count holds a commit entry from its grant until the port stage has
  // handed its tag out, so zero leaves no tag in the FIFO, band or port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= fifo_count == '0 && commit_valid == '0 && req_valid == '0 && queued == '0;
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
