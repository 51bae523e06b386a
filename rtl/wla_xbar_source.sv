// Crossbar source holding buffer
module wla_xbar_source (
  input  logic         clk,
  input  logic         test_en,
  input  logic         in_bank,
  input  logic [7:0]   in_row,
  input  logic [255:0] in_data,
  input  logic         take,
  input  logic         tail,
  input  logic         grant,
  input  logic         head,
  output logic         bus_bank,
  output logic [7:0]   bus_row,
  output logic [255:0] bus_data
);

  logic [264:0] entry [2];
  logic [1:0]   entry_clk;
  logic [1:0]   send;

  // Hold two transfers
  for (genvar i = 0; i < 2; i++) begin : g_entry
    wla_clock_gate u_gate (
      .clk       (clk),
      .enable    (take && tail == 1'(i)),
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
    send[0] <= grant && !head;
    send[1] <= grant && head;
  end

  assign {bus_bank, bus_row, bus_data} = ({265{send[0]}} & entry[0]) | ({265{send[1]}} & entry[1]);

endmodule
