// Oldest undone record
module wla_undone (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [3:0]  grant_valid,
  input  logic [51:0] grant_units,
  input  logic [3:0]  lane_done,
  input  logic [39:0] tail_lsn,
  output logic [39:0] undone_lsn
);

  localparam int LANES = 4;
  localparam int DEPTH = wla_pkg::UNDONE_RECORDS;

  logic [3:0]       done;
  logic [39:4]      tail_seen;
  logic [3:0]       head_valid;
  logic [3:0][12:0] head_units;

  // register the done pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      done <= lane_done;
    end
  end

  // Grants reach the queues one cycle after the tail moves, so the tail
  // is delayed by one cycle to keep the queues and the tail consistent.
  // The tail and distance pipeline has no reset. It holds no state and
  // follows the reset tail within four cycles, long before a segment can
  // be sealed.
  always_ff @(posedge clk) begin
    tail_seen <= tail_lsn[39:4];
  end

  // Only the start LSN bits [16:4] are kept. An undone record is not yet
  // durable and starts below the tail, so it starts 32 bytes to 128 KB
  // below the tail.
  // Each lane keeps its starts in a ring of sixteen entries. The write and
  // read positions are one-hot, so an entry's clock enable and the head
  // select take one gate each.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [DEPTH-1:0]       write_slot;
    logic [DEPTH-1:0]       read_slot;
    logic [4:0]             count;
    logic [DEPTH-1:0][12:0] start;
    logic [12:0]            head;

    // step the ring positions
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot <= DEPTH'(1);
        read_slot <= DEPTH'(1);
        count <= '0;
      end else begin
        if (grant_valid[lane]) begin
          write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
        end
        if (done[lane]) begin
          read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
        end
        count <= count + 5'(grant_valid[lane]) - 5'(done[lane]);
      end
    end

    // write the granted start
    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
      logic        slot_clock;
      logic [12:0] value;

      wla_clock_gate u_gate (
        .clk       (clk),
        .enable    (grant_valid[lane] && write_slot[slot]),
        .test_en   (test_en),
        .gated_clk (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        value <= grant_units[lane*13 +: 13];
      end

      assign start[slot] = value;
    end

    // select the oldest start
    always_comb begin
      head = '0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (read_slot[slot]) begin
          head = head | start[slot];
        end
      end
    end

    assign head_valid[lane] = count != '0;
    assign head_units[lane] = head;
  end

  // measure each head from the tail
  // A head exactly 128 KB below the tail has the tail's kept bits, which
  // the top distance bit marks. This happens when every segment ID is in
  // use and the oldest segment starts with an undone record.
  logic [3:0][13:0] distance;
  logic [39:4]      tail_first;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      distance[lane] <= head_valid[lane] ? {head_units[lane] == tail_seen[16:4], tail_seen[16:4] - head_units[lane]} : '0;
    end
    tail_first <= tail_seen;
  end

  // keep the largest distance
  logic [13:0] farthest_low;
  logic [13:0] farthest_high;
  logic [13:0] farthest;
  logic [39:4] tail_second;

  assign farthest_low = distance[0] > distance[1] ? distance[0] : distance[1];
  assign farthest_high = distance[2] > distance[3] ? distance[2] : distance[3];

  always_ff @(posedge clk) begin
    farthest <= farthest_low > farthest_high ? farthest_low : farthest_high;
    tail_second <= tail_first;
  end

  // step back from the tail
  logic [39:4] undone;

  always_ff @(posedge clk) begin
    undone <= tail_second - 36'(farthest);
  end

  assign undone_lsn = {undone, 4'd0};

endmodule
