// Commit release
module wla_release (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   window_valid,
  input  logic [95:0]  window_tag,
  input  logic [159:0] window_end,
  input  logic [39:0]  durable_lsn,
  output logic [2:0]   pop_count,
  output logic [3:0]   rel_valid,
  output logic [95:0]  rel_tag,
  input  logic         rel_ready,
  output logic [2:0]   evt_releases
);

  logic [3:0]  durable_seen;
  logic        skid_valid;
  logic [3:0]  skid_slots;
  logic [95:0] skid_tag;

  // compare the oldest entries with the watermark
  logic [3:0] reached;

  for (genvar slot = 0; slot < 4; slot++) begin : g_reached
    assign reached[slot] = window_valid[slot] && wla_pkg::lsn_at_or_after(window_end[slot*40 +: 40], durable_lsn);
  end

  // offer the durable entries at the head
  logic [3:0] offer_slots;

  always_comb begin
    pop_count = '0;
    if (durable_seen[0]) begin
      pop_count = 3'd1;
    end
    if (durable_seen[1:0] == 2'b11) begin
      pop_count = 3'd2;
    end
    if (durable_seen[2:0] == 3'b111) begin
      pop_count = 3'd3;
    end
    if (durable_seen == 4'b1111) begin
      pop_count = 3'd4;
    end
    if (skid_valid) begin
      pop_count = '0;
    end
  end

  assign offer_slots = ~(4'b1111 << pop_count);

  // Flags follow their entries. A flag set from this cycle's compare moves
  // with the pop, so the release decision itself never waits on a compare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      durable_seen <= '0;
    end else begin
      durable_seen <= (durable_seen | reached) >> pop_count;
    end
  end

  // hold the release port until taken, with one skid batch behind it
  logic take;

  assign take = rel_ready && rel_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= '0;
      rel_tag <= '0;
      skid_valid <= 1'b0;
      skid_slots <= '0;
      skid_tag <= '0;
    end else if (skid_valid) begin
      if (take) begin
        rel_valid <= skid_slots;
        rel_tag <= skid_tag;
        skid_valid <= 1'b0;
      end
    end else if (!rel_valid[0] || take) begin
      rel_valid <= offer_slots;
      if (pop_count != '0) begin
        rel_tag <= window_tag;
      end
    end else if (pop_count != '0) begin
      skid_valid <= 1'b1;
      skid_slots <= offer_slots;
      skid_tag <= window_tag;
    end
  end

  // count tags taken at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_releases <= '0;
    end else begin
      evt_releases <= take ? 3'(rel_valid[0]) + 3'(rel_valid[1]) + 3'(rel_valid[2]) + 3'(rel_valid[3]) : 3'd0;
    end
  end

endmodule
