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
  logic [18:4]       end_distance;
  logic              whole_current;
  logic              whole_next;
  logic              segment_written;
  logic              finish_keep;
  logic [1:0]        load_active;
  logic [1:0]        load_retained;
  logic [1:0]        load_readable;
  logic [1:0]        load_pick [2];
  logic [8:0]        load_remaining [2];
  logic              held_load;
  logic              held_active;
  logic              held_retained;
  logic              held_readable;
  logic [1:0]        held_pick;
  logic [8:0]        held_remaining;
  logic              issued_load;
  logic              issued_active;
  logic              issued_retained;
  logic              issued_readable;
  logic [1:0]        issued_pick;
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

  assign end_distance = undone - segment_end;
  assign segment_written = !end_distance[18];

  // Issue one stripe a cycle into a free gather slot of its lane
  // A slot that the gather frees in this cycle counts as free. That release
  // comes from the gather's beat late in the cycle, so it only completes a
  // decision that registers have prepared.
  logic [3:0] lane_hot;
  logic [3:0] lane_idle;
  logic [3:0] lane_free;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_idle[l] = lane_busy[l] == '0;
      lane_free[l] = free[l] != '0;
    end
  end

  assign lane = stripe[7:6];
  assign last = remaining == '0;
  assign issue_open = active && readable && (lane_hot & lane_idle) != '0;
  assign issue = issue_open && (lane_hot & (lane_free | lane_release)) != '0;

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
    load_pick[0] = 2'd2;
    load_remaining[0] = load_stripes - 9'd1;
    load_active[1] = load_stripes != 9'd1;
    load_retained[1] = 1'b0;
    load_readable[1] = load_whole_second;
    load_pick[1] = 2'd3;
    load_remaining[1] = load_stripes - 9'd2;
    if (load_stripes == 9'd1) begin
      load_retained[1] = segment_end[5:4] + load_units[1:0] != 2'd0;
      load_readable[1] = 1'b0;
      load_pick[1] = 2'd0;
      load_remaining[1] = remaining;
    end
  end

  // Prepare the next state without an issue
  assign held_load = !active && pending;

  always_comb begin
    held_active = active;
    held_retained = retained;
    held_readable = readable;
    held_pick = 2'd0;
    held_remaining = remaining;
    if (held_load) begin
      held_active = load_active[retained];
      held_retained = load_retained[retained];
      held_readable = load_readable[retained];
      held_pick = load_pick[retained];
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
    issued_pick = 2'd1;
    issued_remaining = remaining - 9'd1;
    if (issued_load) begin
      issued_active = load_active[finish_keep];
      issued_retained = load_retained[finish_keep];
      issued_readable = load_readable[finish_keep];
      issued_pick = load_pick[finish_keep];
      issued_remaining = load_remaining[finish_keep];
    end else if (last) begin
      issued_active = 1'b0;
      issued_retained = finish_keep;
      issued_readable = 1'b0;
      issued_pick = 2'd0;
      issued_remaining = remaining;
    end
  end

  // Select the prepared state with the issue
  assign load = issue ? issued_load : held_load;

  // Compare the next stripe with the oldest undone record a cycle ahead
  // The next stripe is this one, the one after it, or the first or second
  // stripe of the segment end. Each option is compared with the undone LSN
  // that the register takes in this edge, and the select that picks the
  // stripe picks its flags, so no compare stands in front of the issue.
  logic [18:6] stripe_option [4];
  logic [3:0]  whole_first_option;
  logic [3:0]  whole_second_option;

  assign stripe_option[0] = stripe;
  assign stripe_option[1] = stripe + 13'd1;
  assign stripe_option[2] = segment_end[18:6];
  assign stripe_option[3] = segment_end[18:6] + 13'd1;

  always_comb begin
    for (int option = 0; option < 4; option++) begin
      logic [18:6] room;

      room = undone_lsn[18:6] - stripe_option[option];
      whole_first_option[option] = !room[18] && (room != '0);
      whole_second_option[option] = !room[18] && (room[17:7] != '0);
    end
  end

  // Decode the next stripe's lane the same way
  logic [3:0] lane_option [4];

  always_comb begin
    for (int option = 0; option < 4; option++) begin
      lane_option[option] = 4'b0001 << stripe_option[option][7:6];
    end
  end

  always_ff @(posedge clk) begin
    whole_current <= issue ? whole_first_option[issued_pick] : whole_first_option[held_pick];
    whole_next <= issue ? whole_second_option[issued_pick] : whole_second_option[held_pick];
    lane_hot <= issue ? lane_option[issued_pick] : lane_option[held_pick];
  end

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
      stripe <= issue ? stripe_option[issued_pick] : stripe_option[held_pick];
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
        free[l] <= free[l] - FREE_W'(issue && lane_hot[l]) + FREE_W'(lane_release[l]);
      end
    end
  end

  // Space requests to a lane by four cycles
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (!rst_n) begin
        lane_busy[l] <= '0;
      end else begin
        lane_busy[l] <= {lane_busy[l][1:0], issue && lane_hot[l]};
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
        flr_req[l] <= issue && lane_hot[l];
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
