// Crossbar destination register
module wla_xbar_dest (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_en,
  input  logic [3:0]    capture_valid,
  input  logic [7:0]    capture_source,
  input  logic [3:0]    bus_bank,
  input  logic [31:0]   bus_row,
  input  logic [1023:0] bus_data,
  output logic [3:0]    xbi_valid,
  output logic [3:0]    xbi_bank,
  output logic [31:0]   xbi_row,
  output logic [7:0]    xbi_src,
  output logic [511:0]  xbi_data
);

  logic [3:0] select_valid;
  logic [7:0] select_source;
  logic [3:0] select_onehot [4];
  logic [3:0] position_clock;

  // Register the grant ahead of its data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= '0;
      xbi_valid <= '0;
    end else begin
      select_valid <= capture_valid;
      xbi_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_source <= capture_source;
    for (int p = 0; p < 4; p++) begin
      select_onehot[p] <= 4'b0001 << capture_source[2*p +: 2];
    end
  end

  // Capture one unit per position, even positions from the low half of a bus
  for (genvar p = 0; p < 4; p++) begin : g_position
    logic [127:0] unit;
    logic         bank;
    logic [7:0]   row;
    logic [127:0] unit_reg;
    logic         bank_reg;
    logic [7:0]   row_reg;
    logic [1:0]   source_reg;

    wla_clock_gate u_gate (
      .clk       (clk),
      .enable    (select_valid[p]),
      .test_en   (test_en),
      .gated_clk (position_clock[p])
    );

    always_comb begin
      unit = '0;
      bank = 1'b0;
      row = '0;
      for (int s = 0; s < 4; s++) begin
        if (select_onehot[p][s]) begin
          unit = unit | bus_data[256*s + 128*(p % 2) +: 128];
          bank = bank | bus_bank[s];
          row = row | bus_row[8*s +: 8];
        end
      end
    end

    always_ff @(posedge position_clock[p]) begin
      unit_reg <= unit;
      bank_reg <= bank;
      row_reg <= row;
      source_reg <= select_source[2*p +: 2];
    end

    assign xbi_data[128*p +: 128] = unit_reg;
    assign xbi_bank[p] = bank_reg;
    assign xbi_row[8*p +: 8] = row_reg;
    assign xbi_src[2*p +: 2] = source_reg;
  end

endmodule
