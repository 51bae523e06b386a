// Crossbar source holding buffer
module wla_xbar_source (
  input  logic         clk,
  input  logic         test_en,
  input  logic         in_bank,
  input  logic [7:0]   in_row,
  input  logic [255:0] in_data,
  input  logic         take,
  input  logic [2:0]   tail,
  input  logic         grant,
  input  logic [2:0]   head,
  output logic         bus_bank,
  output logic [7:0]   bus_row,
  output logic [255:0] bus_data
);

  logic [264:0] entry [3];
  logic [2:0]   entry_clk;
  logic [2:0]   send;

  // Hold three transfers
  // The lane registers xbo_ready, so a transfer can arrive in the cycle
  // after ready falls, and the third entry takes it.
  for (genvar i = 0; i < 3; i++) begin : g_entry
    wla_clock_gate u_gate (
      .clk       (clk),
      .enable    (take && tail[i]),
      .test_en   (test_en),
      .gated_clk (entry_clk[i])
    );

    logic [264:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= {in_bank, in_row, in_data};
    end

    assign entry[i] = value;
  end

  // Drive the granted entry one cycle later, and zeros otherwise
  // The copies grant nothing during reset, so the selects clear without one.
  always_ff @(posedge clk) begin
    send <= {3{grant}} & head;
  end

  assign {bus_bank, bus_row, bus_data} = ({265{send[0]}} & entry[0])
                                       | ({265{send[1]}} & entry[1])
                                       | ({265{send[2]}} & entry[2]);

endmodule
