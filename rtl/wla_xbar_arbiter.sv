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
  output logic [3:0]  source_grant,
  output logic [11:0] source_waiting,
  output logic [63:0] capture_select
);

  import wla_pkg::*;

  localparam int CREDITS = XBAR_LOOP + WQ_DEPTH;
  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic [2:0]          waiting [4];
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
  logic [CREDIT_W-1:0] credit_next [16];
  logic [15:0]         spent;
  logic [15:0]         no_credit;

  logic [3:0]          request_to [4];
  logic [3:0]          request_mask [4];
  logic [3:0]          grant_mask [4];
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

  // Take transfers by the registered ready
  // A transfer is taken when xbo_valid is high and xbo_ready was high in the
  // cycle before, which is what the lane sees through its own ready register.
  // xbo_valid comes from the lane's pin, about 430 um away, so the take
  // feeds only the holding state and the head request's destination, close
  // to D, and no clock gate.
  assign take = offer_valid & ready_seen;

  for (genvar s = 0; s < 4; s++) begin : g_source

    // Capture the lane's request into the entry that the tail names
    // The tail entry waits only while all three do, and the head entry is
    // never read from its own register, so the capture needs no take.
    for (genvar e = 0; e < 3; e++) begin : g_entry
      wla_clock_gate u_gate (
        .clk       (clk),
        .enable    (tail[s][e]),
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
    // The next head comes from the lane when no entry waits behind the
    // granted head, or when nothing waits at all. The destination is zero
    // while the head entry does not wait, and the take only gates it. The
    // mask loads whether or not the head waits.
    logic       empty;
    logic       held_waits;
    logic       from_lane;
    logic [1:0] held_lane;
    logic [3:0] held_mask;
    logic [3:0] next_to;
    logic [3:0] next_mask;

    always_comb begin
      held_lane = '0;
      held_mask = '0;
      for (int e = 0; e < 3; e++) begin
        held_lane = held_lane | (entry_lane[s][e] & {2{head_after[s][e]}});
        held_mask = held_mask | (entry_mask[s][e] & {4{head_after[s][e]}});
      end
      empty = waiting[s] == '0;
      held_waits = (waiting[s] & head_after[s]) != '0;
      from_lane = granted[s] ? !held_waits : empty;

      for (int d = 0; d < 4; d++) begin
        if (from_lane) begin
          next_to[d] = take[s] && offer_lane[2*s +: 2] == 2'(d);
        end else if (granted[s]) begin
          next_to[d] = held_lane == 2'(d);
        end else begin
          next_to[d] = request_to[s][d];
        end
      end

      if (from_lane) begin
        next_mask = offer_mask[4*s +: 4];
      end else if (granted[s]) begin
        next_mask = held_mask;
      end else begin
        next_mask = request_mask[s];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_to[s] <= '0;
      end else begin
        request_to[s] <= next_to;
      end
      request_mask[s] <= next_mask;
    end

    // Copy the mask for the grant outputs
    // The arbitration reads request_mask, and the positions in use and the
    // destination selects read this copy, so each drives half the loads.
    wla_copy #(
      .WIDTH(4)
    ) u_grant_mask (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (next_mask),
      .q     (grant_mask[s])
    );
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
  // a position and the first candidate is always granted. Everything but the
  // credit match comes from registers alone and settles beside it.
  always_comb begin
    logic [3:0] fits;
    logic [3:0] ahead [4];
    logic [3:0] cede [4];
    logic [3:0] block [4];

    granted = '0;
    for (int d = 0; d < 4; d++) begin

      // Order the sources from the lead
      for (int s = 0; s < 4; s++) begin
        for (int j = 0; j < 4; j++) begin
          ahead[s][j] = 1'b0;
          for (int k = 0; k < 4; k++) begin
            if (lead[d][k] && (j - k + 4) % 4 < (s - k + 4) % 4) begin
              ahead[s][j] = 1'b1;
            end
          end
          cede[s][j] = ahead[s][j] && request_to[j][d];
          block[s][j] = cede[s][j] && overlap[s][j];
        end
      end

      // Match destination and credits
      for (int s = 0; s < 4; s++) begin
        fits[s] = (request_mask[s] & no_credit[4*d +: 4]) == '0;
        candidate[d][s] = request_to[s][d] && fits[s];
      end

      // Grant candidates that no candidate ahead of them blocks
      for (int s = 0; s < 4; s++) begin
        first[d][s] = candidate[d][s] && (cede[s] & fits) == '0;
        grant[d][s] = candidate[d][s] && (block[s] & fits) == '0;
      end

      // Collect positions in use
      used[d] = '0;
      for (int s = 0; s < 4; s++) begin
        used[d] = used[d] | (grant_mask[s] & {4{grant[d][s]}});
      end
      granted = granted | grant[d];
    end
  end

  // Track the holding entries of every source
  // Ready is high only while at most one entry waits. The transfer that
  // ready allowed in this cycle then still leaves room for the one that the
  // lane may send in the next cycle, before it sees ready fall. The take
  // only selects between outcomes formed from registers and the grant.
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
        waiting[s] <= (waiting[s] & ~(head[s] & {3{granted[s]}})) | (tail[s] & {3{take[s]}});
        head[s] <= step(head[s], granted[s]);
        tail[s] <= step(tail[s], take[s]);
        if (take[s]) begin
          ready[s] <= granted[s] ? single(waiting[s]) : waiting[s] == '0;
        end else begin
          ready[s] <= granted[s] ? waiting[s] != 3'b111 : single(waiting[s]);
        end
      end
      ready_seen <= ready;
      written <= offer_written;
    end
  end

  // Check that no transfer arrives while all three entries wait
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 4; s++) begin
        assert (!(take[s] && waiting[s] == 3'b111))
        else $error("crossbar source %0d takes a transfer with all three entries waiting", s);
      end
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
  // The count takes each spent credit one cycle late, from a register of
  // the positions in use, so that no grant reaches the counter. A position
  // has no credit in the next cycle when the count's next state, less a
  // credit spent in this cycle, is zero and the return registered in the
  // same edge is low. The grant only selects between two compares.
  always_comb begin
    for (int q = 0; q < 16; q++) begin
      credit_next[q] = credit[q] + CREDIT_W'(written[q]) - CREDIT_W'(spent[q]);
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 16; q++) begin
      if (!rst_n) begin
        credit[q] <= CREDIT_W'(CREDITS);
        spent[q] <= 1'b0;
        no_credit[q] <= 1'b0;
      end else begin
        credit[q] <= credit_next[q];
        spent[q] <= used[q / 4][q % 4];
        if (used[q / 4][q % 4]) begin
          no_credit[q] <= credit_next[q] == CREDIT_W'(1) && !offer_written[q];
        end else begin
          no_credit[q] <= credit_next[q] == '0 && !offer_written[q];
        end
      end
    end
  end

  // Drive every source and destination
  always_comb begin
    source_ready = ready;
    source_grant = granted;
    for (int s = 0; s < 4; s++) begin
      source_waiting[3*s +: 3] = waiting[s];
    end
    for (int d = 0; d < 4; d++) begin
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 4; s++) begin
          capture_select[16*d + 4*p + s] = grant[d][s] && grant_mask[s][p];
        end
      end
    end
  end

endmodule
