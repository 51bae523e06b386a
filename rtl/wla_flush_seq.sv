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
  logic [9:0]        load_units;
  logic [8:0]        load_stripes;
  logic              load;
  logic [18:6]       load_headroom;
  logic              load_whole_first;
  logic              load_whole_second;
  logic              issue;
  logic              issue_open;
  logic              pending;
  logic              last;
  logic [18:6]       headroom;
  logic [18:4]       end_distance;
  logic              whole_current;
  logic              whole_next;
  logic              segment_written;
  logic              finish_keep;
  logic [1:0]        load_active;
  logic [1:0]        load_retained;
  logic [1:0]        load_readable;
  logic [18:6]       load_stripe [2];
  logic [8:0]        load_remaining [2];
  logic              held_load;
  logic              held_active;
  logic              held_retained;
  logic              held_readable;
  logic [18:6]       held_stripe;
  logic [8:0]        held_remaining;
  logic              issued_load;
  logic              issued_active;
  logic              issued_retained;
  logic              issued_readable;
  logic [18:6]       issued_stripe;
  logic [8:0]        issued_remaining;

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
  assign pending = issue_pointer != write_pointer;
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
  // A slot that the gather frees in this cycle counts as free. That release
  // comes from the gather's beat late in the cycle, so it only completes a
  // decision that registers have prepared.
  assign lane = stripe[7:6];
  assign last = remaining == '0;
  assign issue_open = active && readable && (lane_busy[lane] == '0);
  assign issue = issue_open && ((free[lane] != '0) || lane_release[lane]);

  // Prepare a segment load, with and without a kept first stripe
  // A shared stripe is kept for the next segment only if all of it was
  // written when it was read, because a record of the next segment may
  // still be in flight.
  assign load_headroom = undone[18:6] - segment_end[18:6];
  assign load_whole_first = !load_headroom[18] && (load_headroom != '0);
  assign load_whole_second = !load_headroom[18] && (load_headroom[17:7] != '0);

  always_comb begin
    load_active[0] = 1'b1;
    load_retained[0] = 1'b0;
    load_readable[0] = load_whole_first;
    load_stripe[0] = segment_end[18:6];
    load_remaining[0] = load_stripes - 9'd1;
    load_active[1] = load_stripes != 9'd1;
    load_retained[1] = 1'b0;
    load_readable[1] = load_whole_second;
    load_stripe[1] = segment_end[18:6] + 13'd1;
    load_remaining[1] = load_stripes - 9'd2;
    if (load_stripes == 9'd1) begin
      load_retained[1] = segment_end[5:4] + load_units[1:0] != 2'd0;
      load_readable[1] = 1'b0;
      load_stripe[1] = stripe;
      load_remaining[1] = remaining;
    end
  end

  // Prepare the next state without an issue
  assign held_load = !active && pending;

  always_comb begin
    held_active = active;
    held_retained = retained;
    held_readable = readable;
    held_stripe = stripe;
    held_remaining = remaining;
    if (held_load) begin
      held_active = load_active[retained];
      held_retained = load_retained[retained];
      held_readable = load_readable[retained];
      held_stripe = load_stripe[retained];
      held_remaining = load_remaining[retained];
    end else if (active) begin
      held_readable = last ? segment_written : whole_current;
    end
  end

  // Prepare the next state after an issue
  // The last read of a segment loads the next one in the same cycle, skipping
  // its first stripe when that stripe is kept in the gather.
  assign finish_keep = whole_current && (segment_end[5:4] != 2'd0);
  assign issued_load = last && pending;

  always_comb begin
    issued_active = 1'b1;
    issued_retained = retained;
    issued_readable = (remaining == 9'd1) ? segment_written : whole_next;
    issued_stripe = stripe + 13'd1;
    issued_remaining = remaining - 9'd1;
    if (issued_load) begin
      issued_active = load_active[finish_keep];
      issued_retained = load_retained[finish_keep];
      issued_readable = load_readable[finish_keep];
      issued_stripe = load_stripe[finish_keep];
      issued_remaining = load_remaining[finish_keep];
    end else if (last) begin
      issued_active = 1'b0;
      issued_retained = finish_keep;
      issued_readable = 1'b0;
      issued_stripe = stripe;
      issued_remaining = remaining;
    end
  end

  // Select the prepared state with the issue
  assign load = issue ? issued_load : held_load;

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
      issue_pointer <= issue_pointer + 5'(load);
      active <= issue ? issued_active : held_active;
      retained <= issue ? issued_retained : held_retained;
      readable <= issue ? issued_readable : held_readable;
      stripe <= issue ? issued_stripe : held_stripe;
      remaining <= issue ? issued_remaining : held_remaining;

      // Place the first segment after reset at its sealed start
      if (seal_valid && fresh) begin
        fresh <= 1'b0;
        segment_end <= seal_start;
      end
      if (load) begin
        segment_end <= segment_end + 15'(load_units);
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
