// Lane partition
module wla_lane #(
  parameter int WQ_DEPTH = wla_pkg::WQ_DEPTH
) (
  input  logic         core_clk,
  input  logic         rst_sync_n,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         rec_tvalid,
  output logic         rec_tready,
  input  logic [127:0] rec_tdata,
  input  logic [15:0]  rec_tkeep,
  input  logic         rec_tlast,
  input  logic [23:0]  rec_tag,
  input  logic         rec_commit,

  output logic         res_req_valid,
  output logic [9:0]   res_req_units,
  output logic         res_req_commit,
  output logic [23:0]  res_req_tag,
  input  logic         res_gnt_valid,
  input  logic [39:0]  res_gnt_lsn,
  output logic         res_done,
  input  logic         res_enable,
  output logic         res_frame_error,
  output logic         res_length_error,

  output logic         xbo_valid,
  input  logic         xbo_ready,
  output logic [1:0]   xbo_lane,
  output logic         xbo_bank,
  output logic [7:0]   xbo_row,
  output logic [3:0]   xbo_mask,
  output logic [255:0] xbo_data,
  input  logic [15:0]  xbo_ack,

  input  logic [3:0]   xbi_valid,
  input  logic [3:0]   xbi_bank,
  input  logic [31:0]  xbi_row,
  input  logic [7:0]   xbi_src,
  input  logic [511:0] xbi_data,
  output logic [3:0]   xbi_written,
  output logic [7:0]   xbi_written_src,

  input  logic         flr_req,
  input  logic         flr_bank,
  input  logic [7:0]   flr_row,
  output logic         flr_valid,
  output logic [127:0] flr_data,

  input  logic         mbist_en,
  input  logic         mbist_ce,
  input  logic         mbist_we,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_wdata,
  input  logic         mbist_cmp,
  input  logic         mbist_exp,
  input  logic         mbist_clear,
  output logic [7:0]   mbist_fail
);

  logic         rst_n;
  logic         port_reset_n;
  logic         test_en;
  logic         ingress_ready;

  logic         beat_offered;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;
  logic [23:0]  beat_tag;
  logic         beat_commit;
  logic         enable;
  logic         grant_valid;
  logic [39:0]  grant_lsn;
  logic [15:0]  written;
  logic         crossbar_ready;

  logic [3:0]   incoming_valid;
  logic [3:0]   incoming_bank;
  logic [31:0]  incoming_row;
  logic [7:0]   incoming_src;
  logic [511:0] incoming_data;

  logic         head_valid;
  logic [127:0] head_data;
  logic [15:0]  head_keep;
  logic         head_last;
  logic         head_pop;

  logic         unit_credit;
  logic         unit_issue;
  logic         unit_valid;
  logic [127:0] unit_data;
  logic [12:0]  unit_address;
  logic         unit_last;

  logic         sent_valid;
  logic         sent_last;

  // Chains are stitched in the flow
  assign scan_out = '0;
  assign test_en = scan_en || test_mode;

  // Close the record port while the core is in reset
  // The top clears rst_sync_n asynchronously with core_rst_n, while the
  // ingress ready register is cleared only two edges later. A copy of the
  // reset that clears with rst_sync_n stands next to the record pins, so the
  // gate in front of rec_tready is reached from a register there and not
  // from the south pins. rst_sync_n is released on a core_clk edge, so the
  // copy's release is timed as recovery.
  wla_reset_copy u_port_reset (
    .clk      (core_clk),
    .rst_in_n (rst_sync_n),
    .d        (rst_sync_n),
    .q        (port_reset_n)
  );

  assign rec_tready = ingress_ready && port_reset_n;

  // Register the reset once more
  always_ff @(posedge core_clk) begin
    rst_n <= rst_sync_n;
  end

  // Register the inputs
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_offered <= 1'b0;
      enable <= 1'b0;
      grant_valid <= 1'b0;
      written <= '0;
      crossbar_ready <= 1'b0;
      incoming_valid <= '0;
    end else begin
      beat_offered <= rec_tvalid;
      enable <= res_enable;
      grant_valid <= res_gnt_valid;
      written <= xbo_ack;
      crossbar_ready <= xbo_ready;
      incoming_valid <= xbi_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_data <= rec_tdata;
    beat_keep <= rec_tkeep;
    beat_last <= rec_tlast;
    beat_tag <= rec_tag;
    beat_commit <= rec_commit;
    grant_lsn <= res_gnt_lsn;
  end

  // Take crossbar units on plain flops
  // These have no clock gate and no enable, so the crossbar's path across
  // the strip ends at a D pin beside the lane's pins.
  always_ff @(posedge core_clk) begin
    incoming_bank <= xbi_bank;
    incoming_row <= xbi_row;
    incoming_src <= xbi_src;
    incoming_data <= xbi_data;
  end

  wla_lane_ingress u_ingress (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .test_en          (test_en),
    .enable           (enable),
    .beat_offered     (beat_offered),
    .beat_data        (beat_data),
    .beat_keep        (beat_keep),
    .beat_last        (beat_last),
    .beat_tag         (beat_tag),
    .beat_commit      (beat_commit),
    .rec_tready       (ingress_ready),
    .res_req_valid    (res_req_valid),
    .res_req_units    (res_req_units),
    .res_req_commit   (res_req_commit),
    .res_req_tag      (res_req_tag),
    .res_length_error (res_length_error),
    .grant            (grant_valid),
    .done             (res_done),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_keep        (head_keep),
    .head_last        (head_last),
    .head_pop         (head_pop)
  );

  wla_lane_framer u_framer (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_en         (test_en),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_keep       (head_keep),
    .head_last       (head_last),
    .head_pop        (head_pop),
    .grant_valid     (grant_valid),
    .grant_lsn       (grant_lsn),
    .unit_credit     (unit_credit),
    .unit_issue      (unit_issue),
    .unit_valid      (unit_valid),
    .unit_data       (unit_data),
    .unit_address    (unit_address),
    .unit_last       (unit_last),
    .res_frame_error (res_frame_error)
  );

  wla_lane_packer u_packer (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .unit_valid     (unit_valid),
    .unit_data      (unit_data),
    .unit_address   (unit_address),
    .unit_last      (unit_last),
    .unit_issue     (unit_issue),
    .unit_credit    (unit_credit),
    .xbo_valid      (xbo_valid),
    .crossbar_ready (crossbar_ready),
    .xbo_lane       (xbo_lane),
    .xbo_bank       (xbo_bank),
    .xbo_row        (xbo_row),
    .xbo_mask       (xbo_mask),
    .xbo_data       (xbo_data),
    .sent_valid     (sent_valid),
    .sent_last      (sent_last)
  );

  wla_lane_done u_done (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .sent_valid (sent_valid),
    .sent_lane  (xbo_lane),
    .sent_mask  (xbo_mask),
    .sent_last  (sent_last),
    .written    (written),
    .res_done   (res_done)
  );

  wla_lane_bank #(
    .WQ_DEPTH (WQ_DEPTH)
  ) u_bank (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_en         (test_en),
    .incoming_valid  (incoming_valid),
    .incoming_bank   (incoming_bank),
    .incoming_row    (incoming_row),
    .incoming_src    (incoming_src),
    .incoming_data   (incoming_data),
    .xbi_written     (xbi_written),
    .xbi_written_src (xbi_written_src),
    .flr_req         (flr_req),
    .flr_bank        (flr_bank),
    .flr_row         (flr_row),
    .flr_valid       (flr_valid),
    .flr_data        (flr_data),
    .mbist_en        (mbist_en),
    .mbist_ce        (mbist_ce),
    .mbist_we        (mbist_we),
    .mbist_addr      (mbist_addr),
    .mbist_wdata     (mbist_wdata),
    .mbist_cmp       (mbist_cmp),
    .mbist_exp       (mbist_exp),
    .mbist_clear     (mbist_clear),
    .mbist_fail      (mbist_fail)
  );

endmodule
