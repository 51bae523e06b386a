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

  logic [3:0]    request_valid;
  logic [7:0]    request_lane;
  logic [15:0]   request_mask;
  logic [3:0]    source_grant;
  logic [3:0]    bus_bank;
  logic [31:0]   bus_row;
  logic [1023:0] bus_data;
  logic [15:0]   capture_valid;
  logic [31:0]   capture_source;
  logic [15:0]   written;
  logic [31:0]   written_source;

  // Register write reports below each destination
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      written <= xbi_written;
    end
  end

  always_ff @(posedge clk) begin
    written_source <= xbi_written_src;
  end

  // Return acknowledgments below each source
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbo_ack <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        for (int q = 0; q < 16; q++) begin
          xbo_ack[16*s + q] <= written[q] && (written_source[2*q +: 2] == 2'(s));
        end
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_lane

    // Hold requests below the source
    wla_xbar_source u_source (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_en       (test_en),
      .in_valid      (xbo_valid[i]),
      .in_ready      (xbo_ready[i]),
      .in_lane       (xbo_lane[2*i +: 2]),
      .in_bank       (xbo_bank[i]),
      .in_row        (xbo_row[8*i +: 8]),
      .in_mask       (xbo_mask[4*i +: 4]),
      .in_data       (xbo_data[256*i +: 256]),
      .request_valid (request_valid[i]),
      .request_lane  (request_lane[2*i +: 2]),
      .request_mask  (request_mask[4*i +: 4]),
      .grant         (source_grant[i]),
      .bus_bank      (bus_bank[i]),
      .bus_row       (bus_row[8*i +: 8]),
      .bus_data      (bus_data[256*i +: 256])
    );

    // Arbitrate identically below every lane
    wla_xbar_arbiter #(
      .LANE (i)
    ) u_arbiter (
      .clk            (clk),
      .rst_n          (rst_n),
      .request_valid  (request_valid),
      .request_lane   (request_lane),
      .request_mask   (request_mask),
      .written        (written),
      .source_grant   (source_grant[i]),
      .capture_valid  (capture_valid[4*i +: 4]),
      .capture_source (capture_source[8*i +: 8])
    );

    // Capture units below the destination
    wla_xbar_dest u_dest (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_en        (test_en),
      .capture_valid  (capture_valid[4*i +: 4]),
      .capture_source (capture_source[8*i +: 8]),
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
