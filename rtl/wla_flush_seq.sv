// Flush sequencer
module wla_flush_seq #(
  parameter int SLOTS = 12
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_en,
  input  logic                     seal_valid,
  input  logic [3:0]               seal_id,
  input  logic [39:0]              seal_start,
  input  logic [13:0]              seal_length,
  input  logic [39:0]              undone_lsn,
  input  logic                     segment_take,
  input  logic [1:0]               slot_release,
  output logic                     head_valid,
  output logic [3:0]               head_id,
  output logic [39:0]              head_start,
  output logic [13:0]              head_length,
  output logic                     issue_valid,
  output logic [$clog2(SLOTS)-1:0] issue_slot,
  output logic [1:0]               issue_lane,
  output logic                     issue_whole,
  output logic [3:0]               flr_req,
  output logic [3:0]               flr_bank,
  output logic [31:0]              flr_row
);

  import wla_pkg::*;

  localparam int SLOT_W = $clog2(SLOTS);
  localparam int CREDIT_W = $clog2(SLOTS + 1);

  logic [3:0]          queue_id [16];
  logic [39:0]         queue_start [16];
  logic [13:0]         queue_length [16];
  logic [15:0]         queue_clock;
  logic [4:0]          write_pointer;
  logic [4:0]          issue_pointer;
  logic [4:0]          egress_pointer;
  logic [39:0]         undone;
  logic                active;
  logic                retained;
  logic                readable;
  logic [33:0]         stripe;
  logic [8:0]          remaining;
  logic [39:0]         segment_end;
  logic [CREDIT_W-1:0] credit;
  logic [SLOT_W-1:0]   slot;
  logic [2:0]          lane_busy [4];
  logic [39:0]         load_start;
  logic [13:0]         load_length;
  logic [8:0]          load_stripes;
  logic                load;
  logic                finish;
  logic                keep_first;
  logic [33:0]         load_headroom;
  logic                load_whole_first;
  logic                load_whole_second;
  logic                issue;
  logic                last;
  logic [33:0]         headroom;
  logic                whole_current;
  logic                whole_next;
  logic                segment_written;

  // Queue sealed segments in seal order
  for (genvar i = 0; i < 16; i++) begin : g_queue
    wla_clock_gate u_gate (
      .clk       (clk),
      .enable    (seal_valid && (write_pointer[3:0] == 4'(i))),
      .test_en   (test_en),
      .gated_clk (queue_clock[i])
    );

    logic [3:0]  id;
    logic [39:0] start;
    logic [13:0] length;

    always_ff @(posedge queue_clock[i]) begin
      id <= seal_id;
      start <= seal_start;
      length <= seal_length;
    end

    assign queue_id[i] = id;
    assign queue_start[i] = start;
    assign queue_length[i] = length;
  end

  // Offer the next sealed segment to the gather
  assign head_valid = egress_pointer != write_pointer;
  assign head_id = queue_id[egress_pointer[3:0]];
  assign head_start = queue_start[egress_pointer[3:0]];
  assign head_length = queue_length[egress_pointer[3:0]];

  // Size the next segment to read
  assign load = (!active || finish) && (issue_pointer != write_pointer);
  assign load_start = queue_start[issue_pointer[3:0]];
  assign load_length = queue_length[issue_pointer[3:0]];
  assign load_stripes = 9'((15'({load_start[5:4], 4'b0000}) + 15'(load_length) + 15'd63) >> 6);

  // Gate stripes on the oldest undone record
  always_ff @(posedge clk) begin
    undone <= undone_lsn;
  end

  assign headroom = undone[39:6] - stripe;
  assign whole_current = !headroom[33] && (headroom != '0);
  assign whole_next = !headroom[33] && (headroom[32:1] != '0);
  assign segment_written = lsn_at_or_after(segment_end, undone);

  // Issue one stripe a cycle
  assign last = remaining == '0;
  assign issue = active && readable && (credit != '0) && (lane_busy[stripe[1:0]] == '0);
  assign finish = issue && last;

  // Load the next segment behind the last read of this one. A shared stripe is
  // kept for the next segment only if all of it was written when it was read,
  // because a record of the next segment may still be in flight.
  assign keep_first = finish ? whole_current && (segment_end[5:0] != 6'd0) : retained;
  assign load_headroom = undone[39:6] - load_start[39:6];
  assign load_whole_first = !load_headroom[33] && (load_headroom != '0);
  assign load_whole_second = !load_headroom[33] && (load_headroom[32:1] != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      egress_pointer <= '0;
      active <= 1'b0;
      retained <= 1'b0;
      readable <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 5'(seal_valid);
      egress_pointer <= egress_pointer + 5'(segment_take);

      // Start a segment, skipping a kept first stripe
      if (load) begin
        issue_pointer <= issue_pointer + 5'd1;
        segment_end <= load_start + 40'(load_length);
        retained <= 1'b0;
        if (!keep_first) begin
          active <= 1'b1;
          stripe <= load_start[39:6];
          remaining <= load_stripes - 9'd1;
          readable <= load_whole_first;
        end else if (load_stripes != 9'd1) begin
          active <= 1'b1;
          stripe <= load_start[39:6] + 34'd1;
          remaining <= load_stripes - 9'd2;
          readable <= load_whole_second;
        end else begin
          active <= 1'b0;
          retained <= load_start[5:0] + 6'(load_length) != 6'd0;
          readable <= 1'b0;
        end

      // Step through the stripes of the segment
      end else if (finish) begin
        active <= 1'b0;
        retained <= whole_current && (segment_end[5:0] != 6'd0);
        readable <= 1'b0;
      end else if (issue) begin
        stripe <= stripe + 34'd1;
        remaining <= remaining - 9'd1;
        readable <= (remaining == 9'd1) ? segment_written : whole_next;
      end else if (active) begin
        readable <= last ? segment_written : whole_current;
      end
    end
  end

  // Count free gather slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= CREDIT_W'(SLOTS);
      slot <= '0;
    end else begin
      credit <= credit - CREDIT_W'(issue) + CREDIT_W'(slot_release);
      if (issue) begin
        slot <= (slot == SLOT_W'(SLOTS - 1)) ? '0 : slot + SLOT_W'(1);
      end
    end
  end

  // Space requests to a lane by four cycles
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (!rst_n) begin
        lane_busy[l] <= '0;
      end else begin
        lane_busy[l] <= {lane_busy[l][1:0], issue && (stripe[1:0] == 2'(l))};
      end
    end
  end

  // Drive the read request and its tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flr_req <= '0;
      issue_valid <= 1'b0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        flr_req[l] <= issue && (stripe[1:0] == 2'(l));
      end
      issue_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      flr_bank[l] <= stripe[2];
      flr_row[8*l +: 8] <= stripe[10:3];
    end
    issue_slot <= slot;
    issue_lane <= stripe[1:0];
    issue_whole <= whole_current;
  end

endmodule
