// Crossbar destination select
module wla_xbar_dest (
  input  logic          clk,
  input  logic [15:0]   capture_select,
  input  logic [3:0]    bus_bank,
  input  logic [31:0]   bus_row,
  input  logic [1023:0] bus_data,
  output logic [3:0]    xbi_valid,
  output logic [3:0]    xbi_bank,
  output logic [31:0]   xbi_row,
  output logic [7:0]    xbi_src,
  output logic [511:0]  xbi_data
);

  localparam int SLICES = 4;
  localparam int SLICE_W = 128 / SLICES;

  logic [15:0] select [SLICES];

  // Keep a copy of the select for each slice of the data
  // The arbiter grants nothing during reset, so these clear without one.
  // One select register drove 137 gates spread over 100 um of the crossbar
  // region through four levels of buffers, about 400 ps of the path into
  // lane 0's xbi_data pins (wla_top_place_29). Each copy drives one slice.
  for (genvar c = 0; c < SLICES; c++) begin : g_slice
    wla_copy #(
      .WIDTH(16)
    ) u_select (
      .clk(clk),
      .rst_n(1'b1),
      .d(capture_select),
      .q(select[c])
    );
  end

  // Decode the valid and source of each position from its select
  // The select holds one source at most, so one gate a bit gives both, and
  // the grant's paths from the arbiter end at the select registers alone.
  // Copy 1 drives these and copy 0 the bank and row.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      xbi_valid[p] = select[1][4*p +: 4] != '0;
      xbi_src[2*p] = select[1][4*p + 1] || select[1][4*p + 3];
      xbi_src[2*p + 1] = select[1][4*p + 2] || select[1][4*p + 3];
    end
  end

  // Select one unit per position straight into the lane's input register
  // Even positions come from the low half of a bus, odd ones from the high half.
  always_comb begin
    xbi_bank = '0;
    xbi_row = '0;
    xbi_data = '0;
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 4; s++) begin
        for (int c = 0; c < SLICES; c++) begin
          xbi_data[128*p + SLICE_W*c +: SLICE_W] |=
            bus_data[256*s + 128*(p % 2) + SLICE_W*c +: SLICE_W] & {SLICE_W{select[c][4*p + s]}};
        end
        xbi_bank[p] |= bus_bank[s] & select[0][4*p + s];
        xbi_row[8*p +: 8] |= bus_row[8*s +: 8] & {8{select[0][4*p + s]}};
      end
    end
  end

endmodule
