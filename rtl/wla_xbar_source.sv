// Crossbar source holding buffer
module wla_xbar_source (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         in_bank,
  input  logic [7:0]   in_row,
  input  logic [255:0] in_data,
  input  logic         take,
  input  logic         grant,
  output logic         bus_bank,
  output logic [7:0]   bus_row,
  output logic [255:0] bus_data
);

  logic         send;
  logic         head_valid;
  logic [1:0]   slot_valid;
  logic [1:0]   slot_valid_next;
  logic         slot_read;
  logic         slot_read_next;
  logic         slot_write;
  logic [2:0]   pick;
  logic         from_slot;
  logic         from_input;
  logic         slot_load;
  logic         head_clk;
  logic [1:0]   slot_clk;
  logic [264:0] head;
  logic [264:0] slot_n [2];

  // Keep the oldest transfer in the head entry
  // The arbiter always grants the oldest transfer, so it sits in the head in
  // the cycle after its grant and leaves at the end of that cycle.
  assign from_slot = !pick[2];
  assign from_input = take && (send ? slot_valid == '0 : !head_valid);
  assign slot_load = take && !from_input;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      slot_valid_next[i] = (slot_valid[i] && !(from_slot && slot_read == 1'(i)))
                        || (slot_load && slot_write == 1'(i));
    end
    slot_read_next = slot_read ^ from_slot;
  end

  // Register the head's select one cycle ahead
  // Its three bits are then independent flops to synthesis, and the select
  // stays one AND-OR cell a bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send <= 1'b0;
      head_valid <= 1'b0;
      slot_valid <= '0;
      slot_read <= 1'b0;
      slot_write <= 1'b0;
      pick <= 3'b100;
    end else begin
      send <= grant;
      head_valid <= from_slot || from_input || (head_valid && !send);
      slot_valid <= slot_valid_next;
      slot_read <= slot_read_next;
      slot_write <= slot_write ^ slot_load;
      pick[0] <= grant && slot_valid_next != '0 && !slot_read_next;
      pick[1] <= grant && slot_valid_next != '0 && slot_read_next;
      pick[2] <= !(grant && slot_valid_next != '0);
    end
  end

  // Load the head from the older slot or from the lane
  wla_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (from_slot || from_input),
    .test_en   (test_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= ~(({265{pick[0]}} & slot_n[0])
            | ({265{pick[1]}} & slot_n[1])
            | ({265{pick[2]}} & ~{in_bank, in_row, in_data}));
  end

  // Hold the transfers behind the head, inverted
  // The lane registers xbo_ready, so a transfer can arrive in the cycle
  // after ready falls, and the second slot takes it. The kit's flops have
  // only QN and store their input inverted. Keeping the slots inverted lets
  // the head's select map to one AND-OR cell a bit instead of an inverting
  // three-input select built from several cells.
  for (genvar i = 0; i < 2; i++) begin : g_slot
    wla_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_load && slot_write == 1'(i)),
      .test_en   (test_en),
      .gated_clk (slot_clk[i])
    );

    logic [264:0] value;

    always_ff @(posedge slot_clk[i]) begin
      value <= ~{in_bank, in_row, in_data};
    end

    assign slot_n[i] = value;
  end

  // Drive the bus from the head alone
  // The bus keeps the last head while nothing is sent. Every destination
  // takes a source's bus only under its registered select, so it ignores
  // that value.
  assign {bus_bank, bus_row, bus_data} = head;

  // Check that no transfer arrives at a full buffer
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(take && !send && head_valid && slot_valid == 2'b11))
      else $error("crossbar source takes a transfer with all three entries full");
    end
  end

endmodule
