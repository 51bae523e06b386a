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
  logic [2:0]          head_after [4];
  logic [2:0]          tail [4];
  logic [3:0]          ready;
  logic [3:0]          ready_seen;
  logic [3:0]          take;
  logic [1:0]          entry_lane [4][3];
  logic [3:0]          entry_mask [4][3];
  logic [11:0]         entry_clk;
  logic [15:0]         written;
  logic [3:0]          lead [4];
  logic [CREDIT_W-1:0] credit [16];
  logic [CREDIT_W-1:0] credit_kept [16];
  logic [CREDIT_W-1:0] credit_spent [16];
  logic [15:0]         credit_zero;
  logic [15:0]         credit_one;
  logic [15:0]         zero_kept;
  logic [15:0]         zero_spent;
  logic [15:0]         no_credit;

  logic [3:0]          request_clk;
  logic [3:0]          request_to [4];
  logic [3:0]          request_mask [4];
  logic [3:0]          grant [4];
  logic [3:0]          first [4];
  logic [3:0]          candidate [4];
  logic [3:0]          used [4];
  logic [3:0]          granted;
  logic [3:0]          overlap [4];

  // Step a one-hot holding entry pointer
  function automatic logic [2:0] step(input logic [2:0] entry, input logic advance);
    return advance ? {entry[1:0], entry[2]} : entry;
  endfunction

  // Check that at most one holding entry waits
  function automatic logic single(input logic [2:0] entries);
    return !(entries[0] && entries[1]) && !(entries[0] && entries[2]) && !(entries[1] && entries[2]);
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

    assign head_after[s] = {head[s][1:0], head[s][2]};

    // Keep the head request in a register of its own
    // It loads when the head moves or a transfer is taken into the head
    // entry. While no entry waits behind the head, the next head can only
    // come from the lane, so the lane's valid and destination go into the
    // register through the select alone.
    logic       direct;
    logic       load;
    logic [1:0] held_lane;
    logic [3:0] held_mask;
    logic [3:0] held_to;
    logic [3:0] offer_to;
    logic [3:0] next_to;
    logic [3:0] next_mask;

    assign direct = rst_n && ready_seen[s] && (tail[s] & (head[s] | head_after[s])) != '0 && (waiting[s] & head_after[s]) == '0;
    assign load = granted[s] || (take[s] && (tail[s] & head[s]) != '0) || !rst_n;

    always_comb begin
      held_lane = '0;
      held_mask = '0;
      for (int e = 0; e < 3; e++) begin
        held_lane = held_lane | (entry_lane[s][e] & {2{head_after[s][e]}});
        held_mask = held_mask | (entry_mask[s][e] & {4{head_after[s][e]}});
      end
      held_to = '0;
      held_to[held_lane] = rst_n && (waiting[s] & head_after[s]) != '0;
      offer_to = '0;
      offer_to[offer_lane[2*s +: 2]] = offer_valid[s];
      next_to = direct ? offer_to : held_to;
      next_mask = direct ? offer_mask[4*s +: 4] : held_mask;
    end

    wla_clock_gate u_request_gate (
      .clk       (clk),
      .enable    (load),
      .test_en   (test_en),
      .gated_clk (request_clk[s])
    );

    logic [7:0] request;

    always_ff @(posedge request_clk[s]) begin
      request <= {next_to, next_mask};
    end

    assign {request_to[s], request_mask[s]} = request;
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
  // Priority starts at the lead source. A source is granted unless a
  // candidate ahead of it wants one of its positions, so grants never share
  // a position and the first candidate is always granted.
  always_comb begin
    logic [3:0] fits;
    logic       ahead;
    logic       cede;
    logic       block;

    granted = '0;
    for (int d = 0; d < 4; d++) begin

      // Match destination and credits
      for (int s = 0; s < 4; s++) begin
        fits[s] = (request_mask[s] & no_credit[4*d +: 4]) == '0;
        candidate[d][s] = request_to[s][d] && fits[s];
      end

      // Grant candidates that no candidate ahead of them blocks
      for (int s = 0; s < 4; s++) begin
        first[d][s] = candidate[d][s];
        grant[d][s] = candidate[d][s];
        for (int j = 0; j < 4; j++) begin
          ahead = 1'b0;
          for (int k = 0; k < 4; k++) begin
            if (lead[d][k] && (j - k + 4) % 4 < (s - k + 4) % 4) begin
              ahead = 1'b1;
            end
          end
          cede = ahead && request_to[j][d];
          block = cede && overlap[s][j];
          if (cede && fits[j]) begin
            first[d][s] = 1'b0;
          end
          if (block && fits[j]) begin
            grant[d][s] = 1'b0;
          end
        end
      end

      // Collect positions in use
      used[d] = '0;
      for (int s = 0; s < 4; s++) begin
        used[d] = used[d] | (request_mask[s] & {4{grant[d][s]}});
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

        // Prepare ready for every outcome of the grant and the take
        // The take follows xbo_valid from the lane's pin, about 400 um away,
        // and the grant comes last from the arbitration, so both only select.
        if (take[s]) begin
          ready[s] <= granted[s] ? single((waiting[s] & ~head[s]) | tail[s]) : single(waiting[s] | tail[s]);
        end else begin
          ready[s] <= granted[s] ? single(waiting[s] & ~head[s]) : single(waiting[s]);
        end
      end
      ready_seen <= ready;
      written <= offer_written;
    end
  end

  // Move the lead past the first grant
  always_ff @(posedge clk) begin
    for (int d = 0; d < 4; d++) begin
      if (!rst_n) begin
        lead[d] <= 4'b0001;
      end else if (candidate[d] != '0) begin
        lead[d] <= {first[d][2:0], first[d][3]};
      end
    end
  end

  // Spend and return credits
  // A position has no credit when its count is zero and no credit returns in
  // the same cycle. This flag is registered from the count's next state and
  // the next return, so the candidates never wait on a compare.
  always_comb begin
    for (int q = 0; q < 16; q++) begin
      credit_zero[q] = credit[q] == '0;
      credit_one[q] = credit[q] == CREDIT_W'(1);
      credit_kept[q] = credit[q];
      zero_kept[q] = credit_zero[q];
      if (written[q]) begin
        credit_kept[q] = credit[q] + CREDIT_W'(1);
        zero_kept[q] = 1'b0;
      end
      credit_spent[q] = credit[q];
      zero_spent[q] = credit_zero[q];
      if (!written[q]) begin
        credit_spent[q] = credit[q] - CREDIT_W'(1);
        zero_spent[q] = credit_one[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 16; q++) begin
      if (!rst_n) begin
        credit[q] <= CREDIT_W'(CREDITS);
        no_credit[q] <= 1'b0;
      end else if (used[q / 4][q % 4]) begin
        credit[q] <= credit_spent[q];
        no_credit[q] <= zero_spent[q] && !offer_written[q];
      end else begin
        credit[q] <= credit_kept[q];
        no_credit[q] <= zero_kept[q] && !offer_written[q];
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
