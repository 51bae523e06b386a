// Crossbar source holding buffer
module wla_xbar_source (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         in_valid,
  input  logic         in_ready,
  input  logic         in_bank,
  input  logic [7:0]   in_row,
  input  logic [255:0] in_data,
  input  logic [2:0]   waiting,
  input  logic         grant,
  output logic         bus_bank,
  output logic [7:0]   bus_row,
  output logic [255:0] bus_data
);

  logic         ready_seen;
  logic         take;
  logic         send;
  logic         empty;
  logic         full;
  logic         from_slot;
  logic         refill;
  logic         slot_read;
  logic         slot_read_next;
  logic [2:0]   pick;
  logic         slot_write;
  logic         head_clk;
  logic [1:0]   slot_clk;
  logic [264:0] head;
  logic [264:0] slot_n [2];

  // Check that at most one holding entry waits
  function automatic logic single(input logic [2:0] entries);
    return !(entries[0] && entries[1]) && !(entries[0] && entries[2]) && !(entries[1] && entries[2]);
  endfunction

  // Take transfers by a copy of the arbiter's registered ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= in_ready;
    end
  end

  assign take = in_valid && ready_seen;

  // Follow the arbiter's holding entries
  // The head entry holds the oldest transfer until the end of the cycle
  // after its grant, in which it is sent, and the slots hold the rest. The
  // slots therefore hold exactly the transfers that wait in the arbiter
  // while one is sent, and all but the head's otherwise. A transfer taken
  // while nothing waits in the arbiter goes into the head, any other into
  // the slot that the write pointer names. The take enters only the write
  // pointer and the head's select.
  assign empty = waiting == '0;
  assign full = waiting == 3'b111;
  assign from_slot = send && !empty;
  assign slot_read_next = slot_read ^ from_slot;

  // Register the head's select one cycle ahead
  // The head refills from a slot in the cycle after a grant if another
  // transfer waits or is taken in the grant's cycle. Its three bits are then
  // independent flops to synthesis, and the select stays one AND-OR cell a
  // bit.
  assign refill = grant && (!single(waiting) || take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send <= 1'b0;
      slot_read <= 1'b0;
      slot_write <= 1'b0;
      pick <= 3'b100;
    end else begin
      send <= grant;
      slot_read <= slot_read_next;
      slot_write <= slot_write ^ (take && !empty);
      pick[0] <= refill && !slot_read_next;
      pick[1] <= refill && slot_read_next;
      pick[2] <= !refill;
    end
  end

  // Load the head whenever it is sent or empty
  // It takes the older slot when it is sent while an entry waits, and
  // otherwise the lane's output, so the late xbo_valid reaches no clock
  // gate. The take decides only whether the head then holds a transfer.
  wla_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (send || empty),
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
  // three-input select built from several cells. The slot that the write
  // pointer names loads the lane's output in every cycle unless both slots
  // hold transfers that stay, which is while all three arbiter entries wait
  // and nothing is sent.
  for (genvar i = 0; i < 2; i++) begin : g_slot
    wla_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_write == 1'(i) && !(full && !send)),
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
  // While nothing is sent the bus carries whatever the head holds. Every
  // destination takes a source's bus only under its registered select, so
  // it ignores that value.
  assign {bus_bank, bus_row, bus_data} = head;

endmodule
