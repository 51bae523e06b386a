// Top datapath
module wla_datapath (
  input  logic           core_clk,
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
  input  logic [31:0]    xbi_written_src,
  output logic [3:0]     flr_req,
  output logic [3:0]     flr_bank,
  output logic [31:0]    flr_row,
  input  logic [3:0]     flr_valid,
  input  logic [511:0]   flr_data,
  input  logic           seal_valid,
  input  logic [3:0]     seal_id,
  input  logic [39:0]    seal_start,
  input  logic [13:0]    seal_length,
  input  logic [39:0]    undone_lsn,
  output logic           flushed_valid,
  output logic [3:0]     flushed_id,
  output logic [39:0]    flushed_end,
  output logic           flush_tvalid,
  input  logic           flush_tready,
  output logic [511:0]   flush_tdata,
  output logic [63:0]    flush_tkeep,
  output logic           flush_tlast,
  output logic [3:0]     flush_seg_id,
  output logic [39:0]    flush_start_lsn,
  output logic [13:0]    flush_length
);

  // Two gather slots a lane cover the eight cycles from a stripe's read to its
  // beat, because a slot freed by a beat is read into again in the same cycle
  localparam int LANE_SLOTS = 2;

  logic        head_valid;
  logic [9:0]  head_units;
  logic        segment_take;
  logic [3:0]  lane_release;
  logic        issue_valid;
  logic [1:0]  issue_lane;
  logic        issue_whole;

  // Crossbar
  wla_xbar u_xbar (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_en         (test_en),
    .xbo_valid       (xbo_valid),
    .xbo_ready       (xbo_ready),
    .xbo_lane        (xbo_lane),
    .xbo_bank        (xbo_bank),
    .xbo_row         (xbo_row),
    .xbo_mask        (xbo_mask),
    .xbo_data        (xbo_data),
    .xbo_ack         (xbo_ack),
    .xbi_valid       (xbi_valid),
    .xbi_bank        (xbi_bank),
    .xbi_row         (xbi_row),
    .xbi_src         (xbi_src),
    .xbi_data        (xbi_data),
    .xbi_written     (xbi_written),
    .xbi_written_src (xbi_written_src)
  );

  // Flush sequencer
  wla_flush_seq #(
    .LANE_SLOTS (LANE_SLOTS)
  ) u_flush_seq (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .seal_valid   (seal_valid),
    .seal_start   (seal_start[18:4]),
    .seal_units   (seal_length[13:4]),
    .undone_lsn   (undone_lsn[18:4]),
    .segment_take (segment_take),
    .lane_release (lane_release),
    .head_valid   (head_valid),
    .head_units   (head_units),
    .issue_valid  (issue_valid),
    .issue_lane   (issue_lane),
    .issue_whole  (issue_whole),
    .flr_req      (flr_req),
    .flr_bank     (flr_bank),
    .flr_row      (flr_row)
  );

  // Flush gather and egress
  wla_flush_gather #(
    .LANE_SLOTS (LANE_SLOTS)
  ) u_flush_gather (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_en         (test_en),
    .flr_valid       (flr_valid),
    .flr_data        (flr_data),
    .issue_valid     (issue_valid),
    .issue_lane      (issue_lane),
    .issue_whole     (issue_whole),
    .head_valid      (head_valid),
    .head_units      (head_units),
    .seal_valid      (seal_valid),
    .seal_start      (seal_start),
    .segment_take    (segment_take),
    .lane_release    (lane_release),
    .flushed_valid   (flushed_valid),
    .flushed_id      (flushed_id),
    .flushed_end     (flushed_end),
    .flush_tvalid    (flush_tvalid),
    .flush_tready    (flush_tready),
    .flush_tdata     (flush_tdata),
    .flush_tkeep     (flush_tkeep),
    .flush_tlast     (flush_tlast),
    .flush_seg_id    (flush_seg_id),
    .flush_start_lsn (flush_start_lsn),
    .flush_length    (flush_length)
  );

endmodule
