// Commit release port stage
module wla_release_port (
  input  logic        clk,
  input  logic        rst_in_n,
  input  logic        rst_sync_n,
  input  logic        test_en,
  input  logic [3:0]  group_valid,
  input  logic [95:0] group_tag,
  output logic        group_credit,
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

  // Close the release port while the core is in reset
  // The copy clears with the reset pin, while the valid registers are
  // cleared only on the second core_clk edge after it.
  logic port_reset_n;
  logic [3:0] head_valid;

  wla_reset_copy u_port_reset (
    .clk      (clk),
    .rst_in_n (rst_in_n),
    .d        (rst_sync_n),
    .q        (port_reset_n)
  );

  assign rel_valid = head_valid & {4{port_reset_n}};

  // The head is the port register. A group from the band goes to the head
  // when the head is free and the skid entry empty, else to the skid entry.
  // Both tag clocks are enabled from local state only, so the band's wires
  // end at register inputs.
  logic        head_free;
  logic [3:0]  skid_valid;
  logic [95:0] skid_tag;

  assign head_free = !head_valid[0] || rel_ready;

  // refill the head from the skid entry first
  logic head_clock;

  wla_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_free),
    .test_en   (test_en),
    .gated_clk (head_clock)
  );

  always_ff @(posedge head_clock) begin
    rel_tag <= skid_valid[0] ? skid_tag : group_tag;
  end

  // load the skid entry while the head is held or the skid drains
  logic skid_clock;

  wla_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (head_free == skid_valid[0]),
    .test_en   (test_en),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_tag <= group_tag;
  end

  // move the valid flags and return a credit for each group taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      skid_valid <= '0;
      group_credit <= 1'b0;
    end else begin
      group_credit <= head_valid[0] && rel_ready;
      if (head_free) begin
        head_valid <= skid_valid[0] ? skid_valid : group_valid;
        skid_valid <= skid_valid[0] ? group_valid : 4'b0000;
      end else if (!skid_valid[0]) begin
        skid_valid <= group_valid;
      end
    end
  end

  // Check that a group never finds both entries full
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(group_valid[0] && !head_free && skid_valid[0]))
      else $error("release group arrived with the port and skid entries full");
    end
  end

  // count tags taken at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_releases <= '0;
    end else begin
      evt_releases <= rel_ready && head_valid[0] ? 3'(head_valid[0]) + 3'(head_valid[1]) + 3'(head_valid[2]) + 3'(head_valid[3]) : 3'd0;
    end
  end

endmodule
