// Lane stripe packer
module wla_lane_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         unit_valid,
  input  logic [127:0] unit_data,
  input  logic [12:0]  unit_address,
  input  logic         unit_last,
  input  logic         unit_issue,
  output logic         unit_credit,

  output logic         xbo_valid,
  input  logic         crossbar_ready,
  output logic [1:0]   xbo_lane,
  output logic         xbo_bank,
  output logic [7:0]   xbo_row,
  output logic [3:0]   xbo_mask,
  output logic [255:0] xbo_data,

  output logic         sent_valid,
  output logic         sent_last
);

  // Six slots cover the five-cycle credit loop plus one unit waiting for its pair
  localparam int SLOTS = 6;
  localparam int SLOT_W = 128 + 13 + 1;

  logic [SLOTS-1:0]  slot_clk;
  logic [SLOT_W-1:0] slot [SLOTS];
  logic [2:0]        write_pointer;
  logic [2:0]        read_pointer;
  logic [2:0]        next_pointer;
  logic [2:0]        count;
  logic [2:0]        credits;

  logic [12:0]       first_address;
  logic              first_last;
  logic              second_last;
  logic [2:0]        even_pointer;
  logic [2:0]        odd_pointer;
  logic [1:0]        position;
  logic              paired;
  logic              transfer_ready;
  logic              load;
  logic [1:0]        popped;
  logic              transfer_clk;

  // Step a pointer around the slots
  function automatic logic [2:0] step(input logic [2:0] pointer, input logic [1:0] amount);
    logic [3:0] sum;
    sum = 4'(pointer) + 4'(amount);
    return sum >= 4'(SLOTS) ? 3'(sum - 4'(SLOTS)) : sum[2:0];
  endfunction

  // Store units behind their own clock gates
  for (genvar e = 0; e < SLOTS; e++) begin : g_slot
    wla_clock_gate u_gate (
      .clk       (clk),
      .enable    (unit_valid && write_pointer == 3'(e)),
      .test_en   (test_en),
      .gated_clk (slot_clk[e])
    );

    logic [SLOT_W-1:0] value;

    always_ff @(posedge slot_clk[e]) begin
      value <= {unit_last, unit_address, unit_data};
    end

    assign slot[e] = value;
  end

  // Read the two oldest units
  assign next_pointer = step(read_pointer, 2'd1);
  assign {first_last, first_address} = slot[read_pointer][SLOT_W-1:128];
  assign second_last = slot[next_pointer][SLOT_W-1];

  // Put each unit in the half of its position's parity
  // The destination then takes position p from one half of every source bus.
  assign even_pointer = first_address[0] ? next_pointer : read_pointer;
  assign odd_pointer = first_address[0] ? read_pointer : next_pointer;

  // Pair a unit with the next one of its record in the same stripe
  assign position = first_address[1:0];
  assign paired = position != 2'd3 && !first_last;
  assign transfer_ready = count != 0 && (!paired || count >= 3'd2);
  assign popped = load ? (paired ? 2'd2 : 2'd1) : 2'd0;

  // Load the output register when it is empty or taken
  // The lane registers xbo_ready at its pin, and the crossbar takes a
  // transfer in a cycle in which xbo_valid is high and xbo_ready was high in
  // the cycle before, so the registered copy tells exactly what was taken.
  assign load = transfer_ready && (!xbo_valid || crossbar_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits <= 3'(SLOTS);
      xbo_valid <= 1'b0;
      sent_valid <= 1'b0;
    end else begin
      write_pointer <= step(write_pointer, 2'(unit_valid));
      read_pointer <= step(read_pointer, popped);
      count <= count + 3'(unit_valid) - 3'(popped);
      credits <= credits - 3'(unit_issue) + 3'(popped);
      xbo_valid <= load || (xbo_valid && !crossbar_ready);
      sent_valid <= load;
    end
  end

  assign unit_credit = credits != 0;

  // Output register
  wla_clock_gate u_transfer_gate (
    .clk       (clk),
    .enable    (load),
    .test_en   (test_en),
    .gated_clk (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    xbo_lane <= first_address[3:2];
    xbo_bank <= first_address[4];
    xbo_row <= first_address[12:5];
    xbo_mask <= paired ? 4'b0011 << position : 4'b0001 << position;
    xbo_data <= {slot[odd_pointer][127:0], slot[even_pointer][127:0]};
    sent_last <= first_last || (paired && second_last);
  end

endmodule
