// Commit release port stage
module wla_release_port (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        test_en,
  input  logic [3:0]  group_valid,
  input  logic [95:0] group_tag,
  output logic        group_taken,
  output logic [3:0]  rel_valid,
  output logic [95:0] rel_tag,
  input  logic        rel_ready,
  output logic [2:0]  evt_releases
);

  // take the core reset through a register beside the pins
  logic rst_n;

  wla_copy u_reset (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_sync_n),
    .q     (rst_n)
  );

  // Offer the band's group unless it was taken at the last edge. The band
  // sees group_taken one cycle late and holds the old group meanwhile.
  logic offered;
  logic port_free;
  logic load;

  assign offered = group_valid[0] && !group_taken;
  assign port_free = !rel_valid[0] || rel_ready;
  assign load = offered && port_free;

  // load the port when it is empty or taken
  logic tag_clock;

  wla_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (load),
    .test_en   (test_en),
    .gated_clk (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    rel_tag <= group_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= '0;
      group_taken <= 1'b0;
    end else begin
      group_taken <= load;
      if (port_free) begin
        rel_valid <= offered ? group_valid : 4'b0000;
      end
    end
  end

  // count tags taken at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_releases <= '0;
    end else begin
      evt_releases <= rel_ready && rel_valid[0] ? 3'(rel_valid[0]) + 3'(rel_valid[1]) + 3'(rel_valid[2]) + 3'(rel_valid[3]) : 3'd0;
    end
  end

endmodule
