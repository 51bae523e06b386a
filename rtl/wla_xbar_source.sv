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
  // Four copies of the selects each drive a quarter of the bus, so the path
  // that crosses the strip starts after one buffer instead of three.
  logic [3:0][2:0] send;
  logic [2:0]      send_next;

  for (genvar i = 0; i < 3; i++) begin : g_send_next
    assign send_next[i] = grant && head[i];
  end

  for (genvar k = 0; k < 4; k++) begin : g_send
    wla_copy #(
      .WIDTH (3)
    ) u_copy (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (send_next),
      .q     (send[k])
    );
  end

  logic [264:0] bus_word;

  for (genvar k = 0; k < 4; k++) begin : g_bus
    localparam int LOW = 67 * k;
    localparam int HIGH = k == 3 ? 264 : 67 * k + 66;

    assign bus_word[HIGH:LOW] = ({(HIGH - LOW + 1){send[k][0]}} & entry[0][HIGH:LOW])
                              | ({(HIGH - LOW + 1){send[k][1]}} & entry[1][HIGH:LOW])
                              | ({(HIGH - LOW + 1){send[k][2]}} & entry[2][HIGH:LOW]);
  end

  assign {bus_bank, bus_row, bus_data} = bus_word;

endmodule
