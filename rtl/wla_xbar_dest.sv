// Crossbar destination select
module wla_xbar_dest (
  input  logic          clk,
  input  logic [3:0]    capture_valid,
  input  logic [15:0]   capture_select,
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

  logic [15:0] select;

  // Register the grant ahead of its data
  // The arbiter grants nothing during reset, so these clear without one.
  always_ff @(posedge clk) begin
    xbi_valid <= capture_valid;
    select <= capture_select;
    xbi_src <= capture_source;
  end

  // Select one unit per position straight into the lane's input register
  // Even positions come from the low half of a bus, odd ones from the high half.
  always_comb begin
    xbi_bank = '0;
    xbi_row = '0;
    xbi_data = '0;
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 4; s++) begin
        xbi_data[128*p +: 128] |= bus_data[256*s + 128*(p % 2) +: 128] & {128{select[4*p + s]}};
        xbi_bank[p] |= bus_bank[s] & select[4*p + s];
        xbi_row[8*p +: 8] |= bus_row[8*s +: 8] & {8{select[4*p + s]}};
      end
    end
  end

endmodule
