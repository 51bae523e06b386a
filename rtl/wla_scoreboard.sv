// Acknowledgment scoreboard
module wla_scoreboard (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        ack_valid,
  input  logic [3:0]  ack_seg_id,
  input  logic        flushed_valid,
  input  logic [3:0]  flushed_id,
  input  logic [39:0] flushed_end,
  input  logic        load_start,
  input  logic [39:0] start_lsn,
  output logic        evt_ack_error,
  output logic [15:0] retire,
  output logic [39:0] flushed_lsn,
  output logic [39:0] durable_lsn,
  output logic [17:4] durable_retired
);

  // Acknowledgment to release takes 5 cycles: the ack port register, the
  // scoreboard run below, the durable register, the release compare and the
  // rel_ output register, within the specification limit of 6.

  logic             ack_pending;
  logic [3:0]       ack_id;
  logic [15:0]      outstanding;
  logic [15:0]      acked;
  logic [15:0]      oldest;
  logic [39:4]      flushed;
  logic [39:18]     durable_upper;
  logic [17:4]      durable_lower;
  logic [15:0][17:4] segment_end;

  // register the acknowledgment port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_pending <= 1'b0;
      ack_id <= '0;
    end else begin
      ack_pending <= ack_valid;
      ack_id <= ack_seg_id;
    end
  end

  // The last-beat report comes one cycle after the handshake, so it lines
  // up with an acknowledgment taken at the port in the handshake cycle,
  // which is an error, and an acknowledgment one cycle later is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushed <= '0;
    end else begin
      if (load_start) begin
        flushed <= start_lsn[39:4];
      end else if (flushed_valid) begin
        flushed <= flushed_end[39:4];
      end
    end
  end

  assign flushed_lsn = {flushed, 4'd0};

  // Keep only end bits [17:4] of each segment. The segments that wait for
  // the watermark span at most 128 KB, so the upper bits follow from the
  // watermark.
  for (genvar index = 0; index < 16; index++) begin : g_end
    logic        end_clock;
    logic [17:4] stored_end;

    wla_clock_gate u_gate (
      .clk       (clk),
      .enable    (flushed_valid && flushed_id == 4'(index)),
      .test_en   (test_en),
      .gated_clk (end_clock)
    );

    always_ff @(posedge end_clock) begin
      stored_end <= flushed_end[17:4];
    end

    assign segment_end[index] = stored_end;
  end

  // check the acknowledgment
  logic [15:0] hit;
  logic [15:0] complete;

  assign hit = ack_pending ? outstanding & ({15'd0, 1'b1} << ack_id) : '0;
  assign complete = acked | hit;

  // find the acknowledged run from the oldest segment
  logic [15:0] run;

  always_comb begin
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;
    logic [15:0] generate_next;
    logic [15:0] propagate_next;

    generate_bits = complete & oldest;
    propagate_bits = complete;
    for (int level = 0; level < 4; level++) begin
      for (int index = 0; index < 16; index++) begin
        generate_next[index] = generate_bits[index] || (propagate_bits[index] && generate_bits[(index + 16 - (1 << level)) % 16]);
        propagate_next[index] = propagate_bits[index] && propagate_bits[(index + 16 - (1 << level)) % 16];
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    run = generate_bits;
  end

  // move the oldest pointer past the run
  logic [15:0] oldest_next;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      oldest_next[index] = !run[index] && (oldest[index] || run[(index + 15) % 16]);
    end
    if (run == '1) begin
      oldest_next = oldest;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      acked <= '0;
      oldest <= 16'd1;
      retire <= '0;
      evt_ack_error <= 1'b0;
    end else begin
      outstanding <= (outstanding & ~hit) | ({15'd0, flushed_valid} << flushed_id);
      acked <= complete & ~run;
      oldest <= oldest_next;
      retire <= run;
      evt_ack_error <= ack_pending && !outstanding[ack_id];
    end
  end

  // move the watermark to the end of the last retired segment
  logic [17:4] retired_end;
  logic        wrapped;

  always_comb begin
    retired_end = '0;
    for (int index = 0; index < 16; index++) begin
      if (retire[index] && oldest[(index + 1) % 16]) begin
        retired_end = retired_end | segment_end[index];
      end
    end
  end

  // The watermark moves forward by 1 to 8,192 units, so the lower bits
  // wrap exactly when they come out smaller.
  logic [39:18] durable_step;

  assign wrapped = retired_end < durable_lower;
  assign durable_step = durable_upper + 22'd1;

  // The release keeps a copy of the kept bits that skips the start load
  assign durable_retired = (retire != '0) ? retired_end : durable_lower;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      durable_upper <= '0;
      durable_lower <= '0;
    end else if (load_start) begin
      durable_upper <= start_lsn[39:18];
      durable_lower <= start_lsn[17:4];
    end else if (retire != '0) begin
      if (wrapped) begin
        durable_upper <= durable_step;
      end
      durable_lower <= retired_end;
    end
  end

  assign durable_lsn = {durable_upper, durable_lower, 4'd0};

endmodule
