// Flush gather and egress
module wla_flush_gather #(
  parameter int SLOTS = 12
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_en,
  input  logic [3:0]               flr_valid,
  input  logic [511:0]             flr_data,
  input  logic                     issue_valid,
  input  logic [$clog2(SLOTS)-1:0] issue_slot,
  input  logic [1:0]               issue_lane,
  input  logic                     issue_whole,
  input  logic                     head_valid,
  input  logic [3:0]               head_id,
  input  logic [39:0]              head_start,
  input  logic [13:0]              head_length,
  output logic                     segment_take,
  output logic [1:0]               slot_release,
  output logic                     flushed_valid,
  output logic [3:0]               flushed_id,
  output logic [39:0]              flushed_end,
  output logic                     flush_tvalid,
  input  logic                     flush_tready,
  output logic [511:0]             flush_tdata,
  output logic [63:0]              flush_tkeep,
  output logic                     flush_tlast,
  output logic [3:0]               flush_seg_id,
  output logic [39:0]              flush_start_lsn,
  output logic [13:0]              flush_length
);

  localparam int SLOT_W = $clog2(SLOTS);

  // A link returns unit u of a stripe LINK_LATENCY + 1 + u cycles after the request leaves
  localparam int LINK_LATENCY = 3;
  localparam int TRACK_DEPTH = LINK_LATENCY + 5;

  logic [3:0]        link_valid;
  logic [127:0]      link_data [4];
  logic              track_valid [TRACK_DEPTH];
  logic [SLOT_W-1:0] track_slot [TRACK_DEPTH];
  logic [1:0]        track_lane [TRACK_DEPTH];
  logic [3:0]        write_enable;
  logic [SLOT_W-1:0] write_slot [4];
  logic [127:0]      write_unit [4];
  logic [127:0]      slot_unit [SLOTS][4];
  logic [SLOTS-1:0]  complete;
  logic [SLOTS-1:0]  whole;
  logic              loaded;
  logic              waiting;
  logic              advance;
  logic [3:0]        waiting_id;
  logic [39:0]       waiting_start;
  logic [13:0]       waiting_length;
  logic [6:0]        waiting_beats_left;
  logic              waiting_extra;
  logic              waiting_tail_open;
  logic [3:0]        segment_id;
  logic [39:0]       segment_start;
  logic [13:0]       segment_length;
  logic [1:0]        offset;
  logic [6:0]        beats_left;
  logic              extra;
  logic              tail_open;
  logic [8:0]        head_beats;
  logic [8:0]        head_stripes;
  logic [SLOT_W-1:0] read_slot;
  logic [SLOT_W-1:0] next_slot;
  logic              last_beat;
  logic              need_next;
  logic              beat_ready;
  logic              load_beat;
  logic              keep_stripe;
  logic [127:0]      native_unit [4];
  logic [511:0]      beat_data;
  logic [63:0]       beat_keep;
  logic              egress_clock;

  // Register the links below each lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= '0;
    end else begin
      link_valid <= flr_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      link_data[l] <= flr_data[128*l +: 128];
    end
  end

  // Track each read until its units return
  assign track_valid[0] = issue_valid;
  assign track_slot[0] = issue_slot;
  assign track_lane[0] = issue_lane;

  for (genvar j = 1; j < TRACK_DEPTH; j++) begin : g_track
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        track_valid[j] <= 1'b0;
      end else begin
        track_valid[j] <= track_valid[j-1];
      end
    end

    always_ff @(posedge clk) begin
      track_slot[j] <= track_slot[j-1];
      track_lane[j] <= track_lane[j-1];
    end
  end

  // Route each returning unit to its slot
  always_comb begin
    for (int u = 0; u < 4; u++) begin
      write_enable[u] = track_valid[LINK_LATENCY + 1 + u] && link_valid[track_lane[LINK_LATENCY + 1 + u]];
      write_slot[u] = track_slot[LINK_LATENCY + 1 + u];
      write_unit[u] = link_data[track_lane[LINK_LATENCY + 1 + u]];
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar u = 0; u < 4; u++) begin : g_unit
      logic unit_clock;

      wla_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_enable[u] && (write_slot[u] == SLOT_W'(s))),
        .test_en   (test_en),
        .gated_clk (unit_clock)
      );

      logic [127:0] stored;

      always_ff @(posedge unit_clock) begin
        stored <= write_unit[u];
      end

      assign slot_unit[s][u] = stored;
    end
  end

  // Mark slots whose last unit has landed
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        complete[s] <= 1'b0;
      end else if (write_enable[3] && (write_slot[3] == SLOT_W'(s))) begin
        complete[s] <= 1'b1;
      end else if (load_beat && (slot_release != 2'd0) && (read_slot == SLOT_W'(s))) begin
        complete[s] <= 1'b0;
      end else if (load_beat && (slot_release == 2'd2) && (next_slot == SLOT_W'(s))) begin
        complete[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (issue_valid && (issue_slot == SLOT_W'(s))) begin
        whole[s] <= issue_whole;
      end
    end
  end

  // Take the next segment to send
  assign head_beats = 9'((15'(head_length) + 15'd63) >> 6);
  assign head_stripes = 9'((15'({head_start[5:4], 4'b0000}) + 15'(head_length) + 15'd63) >> 6);

  // Hold one segment ahead, so that segments follow without a gap
  assign advance = !loaded || (load_beat && last_beat);
  assign segment_take = head_valid && (!waiting || advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      loaded <= 1'b0;
    end else begin
      waiting <= segment_take || (waiting && !advance);
      loaded <= waiting || !advance;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_take) begin
      waiting_id <= head_id;
      waiting_start <= head_start;
      waiting_length <= head_length;
      waiting_beats_left <= 7'(head_beats - 9'd1);
      waiting_extra <= head_stripes != head_beats;
      waiting_tail_open <= head_start[5:0] + 6'(head_length) != 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      segment_id <= waiting_id;
      segment_start <= waiting_start;
      segment_length <= waiting_length;
      offset <= waiting_start[5:4];
      beats_left <= waiting_beats_left;
      extra <= waiting_extra;
      tail_open <= waiting_tail_open;
    end else if (load_beat) begin
      beats_left <= beats_left - 7'd1;
    end
  end

  // Build a beat from two adjacent stripes
  assign next_slot = (read_slot == SLOT_W'(SLOTS - 1)) ? '0 : read_slot + SLOT_W'(1);
  assign last_beat = beats_left == '0;
  assign need_next = (offset != 2'd0) && !(last_beat && !extra);
  assign beat_ready = loaded && complete[read_slot] && (!need_next || complete[next_slot]);
  assign load_beat = beat_ready && (!flush_tvalid || flush_tready);
  assign keep_stripe = whole[extra ? next_slot : read_slot] && tail_open;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      native_unit[u] = slot_unit[(2'(u) < offset) ? next_slot : read_slot][u];
    end
    for (int p = 0; p < 4; p++) begin
      beat_data[128*p +: 128] = native_unit[2'(p) + offset];
      beat_keep[16*p +: 16] = {16{!last_beat || (segment_length[5:4] == 2'd0) || (2'(p) < segment_length[5:4])}};
    end
  end

  // Free the stripes the beat used up
  always_comb begin
    if (!load_beat) begin
      slot_release = 2'd0;
    end else if (!last_beat) begin
      slot_release = 2'd1;
    end else begin
      slot_release = 2'd1 + 2'(extra) - 2'(keep_stripe);
    end
  end


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= '0;
    end else if (slot_release == 2'd1) begin
      read_slot <= next_slot;
    end else if (slot_release == 2'd2) begin
      read_slot <= (next_slot == SLOT_W'(SLOTS - 1)) ? '0 : next_slot + SLOT_W'(1);
    end
  end

  // Hold the egress beat until accepted. flush_tready drives the gate enable
  // and the ring pointers directly, so the beat register needs no skid copy.
  wla_clock_gate u_egress_gate (
    .clk       (clk),
    .enable    (load_beat),
    .test_en   (test_en),
    .gated_clk (egress_clock)
  );

  always_ff @(posedge egress_clock) begin
    flush_tdata <= beat_data;
    flush_tkeep <= beat_keep;
    flush_tlast <= last_beat;
    flush_seg_id <= segment_id;
    flush_start_lsn <= segment_start;
    flush_length <= segment_length;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_tvalid <= 1'b0;
      flushed_valid <= 1'b0;
    end else begin
      flush_tvalid <= load_beat || (flush_tvalid && !flush_tready);
      flushed_valid <= flush_tvalid && flush_tready && flush_tlast;
    end
  end

  // Report the end of each sent segment
  always_ff @(posedge clk) begin
    flushed_id <= flush_seg_id;
    flushed_end <= flush_start_lsn + 40'(flush_length);
  end

endmodule
