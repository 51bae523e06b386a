// Crossbar arbiter
module wla_xbar_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [3:0]  offer_valid,
  input  logic [7:0]  offer_lane,
  input  logic [15:0] offer_mask,
  input  logic [15:0] offer_written,
  output logic [3:0]  source_ready,
  output logic [3:0]  source_take,
  output logic [3:0]  source_grant,
  output logic [15:0] capture_valid,
  output logic [63:0] capture_select,
  output logic [31:0] capture_source
);

  import wla_pkg::*;

  localparam int CREDITS = XBAR_LOOP + WQ_DEPTH;
  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic [2:0]          waiting [4];
  logic [2:0]          waiting_next [4];
  logic [2:0]          head [4];
  logic [2:0]          tail [4];
  logic [3:0]          ready;
  logic [3:0]          ready_seen;
  logic [3:0]          take;
  logic [1:0]          entry_lane [4][3];
  logic [3:0]          entry_mask [4][3];
  logic [11:0]         entry_clk;
  logic [15:0]         written;
  logic [1:0]          pointer [4];
  logic [CREDIT_W-1:0] credit [16];

  logic [3:0]          request_valid;
  logic [1:0]          request_lane [4];
  logic [3:0]          request_mask [4];
  logic [3:0]          grant [4];
  logic [3:0]          first [4];
  logic [3:0]          used [4];
  logic [3:0]          granted;
  logic [3:0]          overlap [4];

  // Step a one-hot holding entry pointer
  function automatic logic [2:0] step(input logic [2:0] entry, input logic advance);
    return advance ? {entry[1:0], entry[2]} : entry;
  endfunction

  // Register the request of every source as its holding entry takes it
  // A transfer is taken when xbo_valid is high and xbo_ready was high in the
  // cycle before, which is what the lane sees through its own ready register.
  assign take = offer_valid & ready_seen;

  for (genvar s = 0; s < 4; s++) begin : g_source
    for (genvar e = 0; e < 3; e++) begin : g_entry
      wla_clock_gate u_gate (
        .clk       (clk),
        .enable    (take[s] && tail[s][e]),
        .test_en   (test_en),
        .gated_clk (entry_clk[3*s + e])
      );

      logic [5:0] value;

      always_ff @(posedge entry_clk[3*s + e]) begin
        value <= {offer_lane[2*s +: 2], offer_mask[4*s +: 4]};
      end

      assign {entry_lane[s][e], entry_mask[s][e]} = value;
    end

    // Select the head request
    always_comb begin
      request_valid[s] = (waiting[s] & head[s]) != '0;
      request_lane[s] = '0;
      request_mask[s] = '0;
      for (int e = 0; e < 3; e++) begin
        request_lane[s] = request_lane[s] | (entry_lane[s][e] & {2{head[s][e]}});
        request_mask[s] = request_mask[s] | (entry_mask[s][e] & {4{head[s][e]}});
      end
    end
  end

  // Find sources whose requests share a position
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 4; j++) begin
        overlap[s][j] = (request_mask[s] & request_mask[j]) != '0;
      end
    end
  end

  // Arbitrate every destination
  // Priority starts at the pointer. A source is granted unless a candidate
  // ahead of it wants one of its positions, so grants never share a
  // position and the first candidate is always granted.
  always_comb begin
    logic [3:0] candidate;
    logic       ahead;

    granted = '0;
    for (int d = 0; d < 4; d++) begin

      // Match destination and credits, counting a credit returned this cycle
      for (int s = 0; s < 4; s++) begin
        candidate[s] = request_valid[s] && (request_lane[s] == 2'(d));
        for (int p = 0; p < 4; p++) begin
          if (request_mask[s][p] && (credit[4*d + p] == '0) && !written[4*d + p]) begin
            candidate[s] = 1'b0;
          end
        end
      end

      // Grant candidates that no candidate ahead of them blocks
      for (int s = 0; s < 4; s++) begin
        first[d][s] = candidate[s];
        grant[d][s] = candidate[s];
        for (int j = 0; j < 4; j++) begin
          ahead = j != s && 2'(j - pointer[d]) < 2'(s - pointer[d]);
          if (ahead && candidate[j]) begin
            first[d][s] = 1'b0;
            if (overlap[s][j]) begin
              grant[d][s] = 1'b0;
            end
          end
        end
      end

      // Collect positions in use
      used[d] = '0;
      for (int s = 0; s < 4; s++) begin
        if (grant[d][s]) begin
          used[d] = used[d] | request_mask[s];
        end
      end
      granted = granted | grant[d];
    end
  end

  // Track the holding entries of every source
  // Ready is high only while at most one entry waits. The transfer that
  // ready allowed in this cycle then still leaves room for the one that the
  // lane may send in the next cycle, before it sees ready fall.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      waiting_next[s] = waiting[s];
      if (granted[s]) begin
        waiting_next[s] = waiting_next[s] & ~head[s];
      end
      if (take[s]) begin
        waiting_next[s] = waiting_next[s] | tail[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        waiting[s] <= '0;
        head[s] <= 3'b001;
        tail[s] <= 3'b001;
      end
      ready <= '0;
      ready_seen <= '0;
      written <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        waiting[s] <= waiting_next[s];
        head[s] <= step(head[s], granted[s]);
        tail[s] <= step(tail[s], take[s]);
        ready[s] <= !(waiting_next[s][0] && waiting_next[s][1])
                 && !(waiting_next[s][0] && waiting_next[s][2])
                 && !(waiting_next[s][1] && waiting_next[s][2]);
      end
      ready_seen <= ready;
      written <= offer_written;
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
        credit[q] <= CREDIT_W'(CREDITS);
      end else begin
        credit[q] <= credit[q] - CREDIT_W'(used[q / 4][q % 4]) + CREDIT_W'(written[q]);
      end
    end
  end

  // Drive every source and destination
  always_comb begin
    source_ready = ready;
    source_take = take;
    source_grant = granted;
    capture_select = '0;
    capture_source = '0;
    for (int d = 0; d < 4; d++) begin
      capture_valid[4*d +: 4] = used[d];
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 4; s++) begin
          if (grant[d][s] && request_mask[s][p]) begin
            capture_select[16*d + 4*p + s] = 1'b1;
            capture_source[8*d + 2*p +: 2] = 2'(s);
          end
        end
      end
    end
  end

endmodule
