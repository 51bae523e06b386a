// Flush sequencer
module wla_flush_seq #(
  parameter int LANE_SLOTS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        seal_valid,
  input  logic [18:4] seal_start,
  input  logic [9:0]  seal_units,
  input  logic [18:4] undone_lsn,
  input  logic        segment_take,
  input  logic [3:0]  lane_release,
  output logic        head_valid,
  output logic [9:0]  head_units,
  output logic        issue_valid,
  output logic [1:0]  issue_lane,
  output logic        issue_whole,
  output logic [3:0]  flr_req,
  output logic [3:0]  flr_bank,
  output logic [31:0] flr_row
);

  localparam int FREE_W = $clog2(LANE_SLOTS + 1);

  // Every comparison with the oldest undone record works on LSN bits 18 to 4.
  // Segments waiting for flush lie within the 128 KB buffer, so the serial
  // order of these bits is the order of the full LSNs.

  logic [9:0]        queue_units [16];
  logic [15:0]       queue_clock;
  logic [4:0]        write_pointer;
  logic [4:0]        issue_pointer;
  logic [4:0]        egress_pointer;
  logic              fresh;
  logic [18:4]       undone;
  logic              active;
  logic              retained;
  logic              readable;
  logic [18:6]       stripe;
  logic [8:0]        remaining;
  logic [18:4]       segment_end;
  logic [FREE_W-1:0] free [4];
  logic [2:0]        lane_busy [4];
  logic [1:0]        lane;
  logic              lane_ready;
  logic [9:0]        load_units;
  logic [8:0]        load_stripes;
  logic              load;
  logic              finish;
  logic              keep_first;
  logic [18:6]       load_headroom;
  logic              load_whole_first;
  logic              load_whole_second;
  logic              issue;
  logic              last;
  logic [18:6]       headroom;
  logic [18:4]       end_distance;
  logic              whole_current;
  logic              whole_next;
  logic              segment_written;

  // Queue sealed segment lengths in seal order
  // Segment IDs are issued in sequence and each segment starts where the one
  // before it ended, so a length in units is all that a segment needs here.
  for (genvar i = 0; i < 16; i++) begin : g_queue
    wla_clock_gate u_gate (
      .clk       (clk),
      .enable    (seal_valid && (write_pointer[3:0] == 4'(i))),
      .test_en   (test_en),
      .gated_clk (queue_clock[i])
    );

    logic [9:0] units;

    always_ff @(posedge queue_clock[i]) begin
      units <= seal_units;
    end

    assign queue_units[i] = units;
  end

  // Offer the next sealed segment to the gather
  assign head_valid = egress_pointer != write_pointer;
  assign head_units = queue_units[egress_pointer[3:0]];

  // Size the next segment to read
  // It starts at the end of the segment loaded before it.
  assign load = (!active || finish) && (issue_pointer != write_pointer);
  assign load_units = queue_units[issue_pointer[3:0]];
  assign load_stripes = 9'((11'(segment_end[5:4]) + 11'(load_units) + 11'd3) >> 2);

  // Gate stripes on the oldest undone record
  always_ff @(posedge clk) begin
    undone <= undone_lsn;
  end

  assign headroom = undone[18:6] - stripe;
  assign whole_current = !headroom[18] && (headroom != '0);
  assign whole_next = !headroom[18] && (headroom[17:7] != '0);
  assign end_distance = undone - segment_end;
  assign segment_written = !end_distance[18];

  // Issue one stripe a cycle into a free gather slot of its lane
  assign lane = stripe[7:6];
  assign lane_ready = ((free[lane] != '0) || lane_release[lane]) && (lane_busy[lane] == '0);
  assign last = remaining == '0;
  assign issue = active && readable && lane_ready;
  assign finish = issue && last;

  // Load the next segment behind the last read of this one. A shared stripe is
  // kept for the next segment only if all of it was written when it was read,
  // because a record of the next segment may still be in flight.
  assign keep_first = finish ? whole_current && (segment_end[5:4] != 2'd0) : retained;
  assign load_headroom = undone[18:6] - segment_end[18:6];
  assign load_whole_first = !load_headroom[18] && (load_headroom != '0);
  assign load_whole_second = !load_headroom[18] && (load_headroom[17:7] != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      egress_pointer <= '0;
      fresh <= 1'b1;
      active <= 1'b0;
      retained <= 1'b0;
      readable <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 5'(seal_valid);
      egress_pointer <= egress_pointer + 5'(segment_take);

      // Place the first segment after reset at its sealed start
      if (seal_valid && fresh) begin
        fresh <= 1'b0;
        segment_end <= seal_start;
      end

      // Start a segment, skipping a kept first stripe
      if (load) begin
        issue_pointer <= issue_pointer + 5'd1;
        segment_end <= segment_end + 15'(load_units);
        retained <= 1'b0;
        if (!keep_first) begin
          active <= 1'b1;
          stripe <= segment_end[18:6];
          remaining <= load_stripes - 9'd1;
          readable <= load_whole_first;
        end else if (load_stripes != 9'd1) begin
          active <= 1'b1;
          stripe <= segment_end[18:6] + 13'd1;
          remaining <= load_stripes - 9'd2;
          readable <= load_whole_second;
        end else begin
          active <= 1'b0;
          retained <= segment_end[5:4] + load_units[1:0] != 2'd0;
          readable <= 1'b0;
        end

      // Step through the stripes of the segment
      end else if (finish) begin
        active <= 1'b0;
        retained <= whole_current && (segment_end[5:4] != 2'd0);
        readable <= 1'b0;
      end else if (issue) begin
        stripe <= stripe + 13'd1;
        remaining <= remaining - 9'd1;
        readable <= (remaining == 9'd1) ? segment_written : whole_next;
      end else if (active) begin
        readable <= last ? segment_written : whole_current;
      end
    end
  end

  // Count free gather slots of each lane
  // A slot freed by a beat in this cycle is issued again in the same cycle,
  // which two slots a lane need for the full rate.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (!rst_n) begin
        free[l] <= FREE_W'(LANE_SLOTS);
      end else begin
        free[l] <= free[l] - FREE_W'(issue && (lane == 2'(l))) + FREE_W'(lane_release[l]);
      end
    end
  end

  // Space requests to a lane by four cycles
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (!rst_n) begin
        lane_busy[l] <= '0;
      end else begin
        lane_busy[l] <= {lane_busy[l][1:0], issue && (lane == 2'(l))};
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
        flr_req[l] <= issue && (lane == 2'(l));
      end
      issue_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      flr_bank[l] <= stripe[8];
      flr_row[8*l +: 8] <= stripe[16:9];
    end
    issue_lane <= lane;
    issue_whole <= whole_current;
  end

endmodule
