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
  logic         slot_read;
  logic         slot_write;
  logic         from_slot;
  logic         from_input;
  logic         slot_load;
  logic         head_clk;
  logic [1:0]   slot_clk;
  logic [264:0] head;
  logic [264:0] slot [2];

  // Keep the oldest transfer in the head entry
  // The copies always grant the oldest transfer, so it sits in the head in
  // the cycle after its grant and leaves at the end of that cycle.
  assign from_slot = send && slot_valid != '0;
  assign from_input = take && (send ? slot_valid == '0 : !head_valid);
  assign slot_load = take && !from_input;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send <= 1'b0;
      head_valid <= 1'b0;
      slot_valid <= '0;
      slot_read <= 1'b0;
      slot_write <= 1'b0;
    end else begin
      send <= grant;
      head_valid <= from_slot || from_input || (head_valid && !send);
      for (int i = 0; i < 2; i++) begin
        slot_valid[i] <= (slot_valid[i] && !(from_slot && slot_read == 1'(i)))
                      || (slot_load && slot_write == 1'(i));
      end
      slot_read <= slot_read ^ from_slot;
      slot_write <= slot_write ^ slot_load;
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
    head <= ({265{from_slot && !slot_read}} & slot[0])
          | ({265{from_slot && slot_read}} & slot[1])
          | ({265{!from_slot}} & {in_bank, in_row, in_data});
  end

  // Hold the transfers behind the head
  // The lane registers xbo_ready, so a transfer can arrive in the cycle
  // after ready falls, and the second slot takes it.
  for (genvar i = 0; i < 2; i++) begin : g_slot
    wla_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_load && slot_write == 1'(i)),
      .test_en   (test_en),
      .gated_clk (slot_clk[i])
    );

    logic [264:0] value;

    always_ff @(posedge slot_clk[i]) begin
      value <= {in_bank, in_row, in_data};
    end

    assign slot[i] = value;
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
