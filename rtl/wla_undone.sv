// Oldest undone record
module wla_undone (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  grant_valid,
  input  logic [55:0] grant_units,
  input  logic [3:0]  lane_done,
  input  logic [39:0] tail_lsn,
  output logic [39:0] undone_lsn
);

  localparam int LANES = 4;

  logic [3:0]       done;
  logic [39:0]      tail_seen;
  logic [3:0]       head_valid;
  logic [3:0][13:0] head_units;

  // Grants reach the queues one cycle after the tail moves, so the tail
  // is delayed by one cycle to keep the queues and the tail consistent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
      tail_seen <= '0;
    end else begin
      done <= lane_done;
      tail_seen <= tail_lsn;
    end
  end

  // Only the start LSN bits [17:4] are kept. Every undone record lies at
  // most 8,192 units below the tail, so its distance from the tail fits.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    wla_shift_fifo #(
      .WIDTH(14),
      .DEPTH(wla_pkg::UNDONE_RECORDS),
      .COUNT_WIDTH(4)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .push(grant_valid[lane]),
      .push_data(grant_units[lane*14 +: 14]),
      .pop(done[lane]),
      .head_valid(head_valid[lane]),
      .head_data(head_units[lane])
    );
  end

  // measure each head from the tail
  logic [3:0][13:0] distance;
  logic [39:0]      tail_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      distance <= '0;
      tail_first <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        distance[lane] <= head_valid[lane] ? tail_seen[17:4] - head_units[lane] : '0;
      end
      tail_first <= tail_seen;
    end
  end

  // keep the largest distance
  logic [13:0] farthest_low;
  logic [13:0] farthest_high;
  logic [13:0] farthest;
  logic [39:0] tail_second;

  assign farthest_low = distance[0] > distance[1] ? distance[0] : distance[1];
  assign farthest_high = distance[2] > distance[3] ? distance[2] : distance[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      farthest <= '0;
      tail_second <= '0;
    end else begin
      farthest <= farthest_low > farthest_high ? farthest_low : farthest_high;
      tail_second <= tail_first;
    end
  end

  // step back from the tail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      undone_lsn <= '0;
    end else begin
      undone_lsn <= tail_second - {22'd0, farthest, 4'd0};
    end
  end

endmodule
