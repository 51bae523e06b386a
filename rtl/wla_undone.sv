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
  // durable and starts below the tail, so it lies less than 128 KB below
  // the tail and its distance from the tail fits.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    wla_shift_fifo #(
      .WIDTH(13),
      .DEPTH(wla_pkg::UNDONE_RECORDS),
      .COUNT_WIDTH(5)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .test_en(test_en),
      .push(grant_valid[lane]),
      .push_data(grant_units[lane*13 +: 13]),
      .pop(done[lane]),
      .head_valid(head_valid[lane]),
      .head_data(head_units[lane])
    );
  end

  // measure each head from the tail
  logic [3:0][12:0] distance;
  logic [39:4]      tail_first;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      distance[lane] <= head_valid[lane] ? tail_seen[16:4] - head_units[lane] : '0;
    end
    tail_first <= tail_seen;
  end

  // keep the largest distance
  logic [12:0] farthest_low;
  logic [12:0] farthest_high;
  logic [12:0] farthest;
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
