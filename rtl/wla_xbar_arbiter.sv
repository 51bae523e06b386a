// Crossbar arbiter copy
module wla_xbar_arbiter #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  request_valid,
  input  logic [7:0]  request_lane,
  input  logic [15:0] request_mask,
  input  logic [15:0] written,
  output logic        source_grant,
  output logic [3:0]  capture_valid,
  output logic [7:0]  capture_source
);

  import wla_pkg::*;

  localparam int CREDIT_W = $clog2(WQ_DEPTH + 1);

  logic [CREDIT_W-1:0] credit [16];
  logic [1:0]          pointer [4];
  logic [3:0]          grant [4];
  logic [3:0]          first [4];
  logic [3:0]          used [4];
  logic [3:0]          source_granted;

  // Round-robin pick, one-hot
  function automatic logic [3:0] pick(input logic [3:0] request, input logic [1:0] start);
    logic [3:0] result;
    logic [1:0] index;
    result = '0;
    for (int i = 3; i >= 0; i--) begin
      index = start + 2'(i);
      if (request[index]) begin
        result = '0;
        result[index] = 1'b1;
      end
    end
    return result;
  endfunction

  // Arbitrate every destination
  always_comb begin
    logic [3:0] candidate;
    logic [3:0] second;
    logic [3:0] first_mask;

    source_granted = '0;
    for (int d = 0; d < 4; d++) begin

      // Match destination and credits, counting a credit returned this cycle
      for (int s = 0; s < 4; s++) begin
        candidate[s] = request_valid[s] && (request_lane[2*s +: 2] == 2'(d));
        for (int p = 0; p < 4; p++) begin
          if (request_mask[4*s + p] && (credit[4*d + p] == '0) && !written[4*d + p]) begin
            candidate[s] = 1'b0;
          end
        end
      end

      // Pick the first source
      first[d] = pick(candidate, pointer[d]);
      first_mask = '0;
      for (int s = 0; s < 4; s++) begin
        if (first[d][s]) begin
          first_mask = request_mask[4*s +: 4];
        end
      end

      // Pick a second source on other positions
      for (int s = 0; s < 4; s++) begin
        if (first[d][s] || ((request_mask[4*s +: 4] & first_mask) != '0)) begin
          candidate[s] = 1'b0;
        end
      end
      second = pick(candidate, pointer[d]);
      grant[d] = first[d] | second;

      // Collect positions in use
      used[d] = '0;
      for (int s = 0; s < 4; s++) begin
        if (grant[d][s]) begin
          used[d] = used[d] | request_mask[4*s +: 4];
        end
      end
      source_granted = source_granted | grant[d];
    end
  end

  // Advance pointers past the first grant
  always_ff @(posedge clk) begin
    for (int d = 0; d < 4; d++) begin
      if (!rst_n) begin
        pointer[d] <= '0;
      end else begin
        for (int s = 0; s < 4; s++) begin
          if (first[d][s]) begin
            pointer[d] <= 2'(s + 1);
          end
        end
      end
    end
  end

  // Spend and return credits
  always_ff @(posedge clk) begin
    for (int q = 0; q < 16; q++) begin
      if (!rst_n) begin
        credit[q] <= CREDIT_W'(WQ_DEPTH);
      end else begin
        credit[q] <= credit[q] - CREDIT_W'(used[q / 4][q % 4]) + CREDIT_W'(written[q]);
      end
    end
  end

  // Select own source and destination
  always_comb begin
    source_grant = source_granted[LANE];
    capture_valid = used[LANE];
    capture_source = '0;
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 4; s++) begin
        if (grant[LANE][s] && request_mask[4*s + p]) begin
          capture_source[2*p +: 2] = 2'(s);
        end
      end
    end
  end

endmodule
