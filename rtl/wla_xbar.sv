// Stripe crossbar
module wla_xbar (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_en,
  input  logic [3:0]     xbo_valid,
  output logic [3:0]     xbo_ready,
  input  logic [7:0]     xbo_lane,
  input  logic [3:0]     xbo_bank,
  input  logic [31:0]    xbo_row,
  input  logic [15:0]    xbo_mask,
  input  logic [1023:0]  xbo_data,
  output logic [63:0]    xbo_ack,
  output logic [15:0]    xbi_valid,
  output logic [15:0]    xbi_bank,
  output logic [127:0]   xbi_row,
  output logic [31:0]    xbi_src,
  output logic [2047:0]  xbi_data,
  input  logic [15:0]    xbi_written,
  input  logic [31:0]    xbi_written_src
);

  logic [3:0]    grant;
  logic [11:0]   waiting;
  logic [63:0]   capture_select;
  logic [3:0]    bus_bank;
  logic [31:0]   bus_row;
  logic [1023:0] bus_data;

  // Return acknowledgments to each source
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbo_ack <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        for (int q = 0; q < 16; q++) begin
          xbo_ack[16*s + q] <= xbi_written[q] && (xbi_written_src[2*q +: 2] == 2'(s));
        end
      end
    end
  end

  // Arbitrate all sources and destinations in one place
  // One arbiter at the band's centre reaches every lane over at most half the
  // strip, since a request that crosses the whole strip leaves no time in its
  // cycle for arbitration.
  wla_xbar_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .offer_valid    (xbo_valid),
    .offer_lane     (xbo_lane),
    .offer_mask     (xbo_mask),
    .offer_written  (xbi_written),
    .source_ready   (xbo_ready),
    .source_grant   (grant),
    .source_waiting (waiting),
    .capture_select (capture_select)
  );

  for (genvar i = 0; i < 4; i++) begin : g_lane

    // Hold the transfers of each source
    wla_xbar_source u_source (
      .clk      (clk),
      .rst_n    (rst_n),
      .test_en  (test_en),
      .in_valid (xbo_valid[i]),
      .in_ready (xbo_ready[i]),
      .in_bank  (xbo_bank[i]),
      .in_row   (xbo_row[8*i +: 8]),
      .in_data  (xbo_data[256*i +: 256]),
      .waiting  (waiting[3*i +: 3]),
      .grant    (grant[i]),
      .bus_bank (bus_bank[i]),
      .bus_row  (bus_row[8*i +: 8]),
      .bus_data (bus_data[256*i +: 256])
    );

    // Select units for each destination
    wla_xbar_dest u_dest (
      .clk            (clk),
      .capture_select (capture_select[16*i +: 16]),
      .bus_bank       (bus_bank),
      .bus_row        (bus_row),
      .bus_data       (bus_data),
      .xbi_valid      (xbi_valid[4*i +: 4]),
      .xbi_bank       (xbi_bank[4*i +: 4]),
      .xbi_row        (xbi_row[32*i +: 32]),
      .xbi_src        (xbi_src[8*i +: 8]),
      .xbi_data       (xbi_data[512*i +: 512])
    );
  end

endmodule
