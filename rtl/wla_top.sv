// Write-ahead log assembler top
module wla_top (
  // clocks, resets and scan
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // record input, lane 0
  input  logic         rec0_tvalid,
  output logic         rec0_tready,
  input  logic [127:0] rec0_tdata,
  input  logic [15:0]  rec0_tkeep,
  input  logic         rec0_tlast,
  input  logic [23:0]  rec0_tag,
  input  logic         rec0_commit,

  // record input, lane 1
  input  logic         rec1_tvalid,
  output logic         rec1_tready,
  input  logic [127:0] rec1_tdata,
  input  logic [15:0]  rec1_tkeep,
  input  logic         rec1_tlast,
  input  logic [23:0]  rec1_tag,
  input  logic         rec1_commit,

  // record input, lane 2
  input  logic         rec2_tvalid,
  output logic         rec2_tready,
  input  logic [127:0] rec2_tdata,
  input  logic [15:0]  rec2_tkeep,
  input  logic         rec2_tlast,
  input  logic [23:0]  rec2_tag,
  input  logic         rec2_commit,

  // record input, lane 3
  input  logic         rec3_tvalid,
  output logic         rec3_tready,
  input  logic [127:0] rec3_tdata,
  input  logic [15:0]  rec3_tkeep,
  input  logic         rec3_tlast,
  input  logic [23:0]  rec3_tag,
  input  logic         rec3_commit,

  // flush egress
  output logic         flush_tvalid,
  input  logic         flush_tready,
  output logic [511:0] flush_tdata,
  output logic [63:0]  flush_tkeep,
  output logic         flush_tlast,
  output logic [3:0]   flush_seg_id,
  output logic [39:0]  flush_start_lsn,
  output logic [13:0]  flush_length,

  // flush acknowledgment
  input  logic         ack_valid,
  input  logic [3:0]   ack_seg_id,

  // commit release
  output logic [3:0]   rel_valid,
  output logic [95:0]  rel_tag,
  input  logic         rel_ready,

  // register access
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [11:0]  csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_irq,

  // test access
  input  logic         tap_tck,
  input  logic         tap_trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo
);

  // resets and test enable
  logic          core_reset_n;
  logic          cfg_reset_n;
  logic [3:0]    lane_reset_n;
  logic          control_reset_n;
  logic          scoreboard_reset_n;
  logic          commit_reset_n;
  logic          datapath_reset_n;
  logic          csr_reset_n;
  logic          mbist_reset_n;
  logic          test_en;

  // lane reservation
  logic [3:0]    lane_req_valid;
  logic [39:0]   lane_req_units;
  logic [3:0]    lane_req_commit;
  logic [95:0]   lane_req_tag;
  logic [3:0]    lane_gnt_valid;
  logic [159:0]  lane_gnt_lsn;
  logic [3:0]    lane_done;
  logic          lane_enable;
  logic [3:0]    lane_frame_error;
  logic [3:0]    lane_length_error;

  // crossbar and flush read
  logic [3:0]    xbo_valid;
  logic [3:0]    xbo_ready;
  logic [7:0]    xbo_lane;
  logic [3:0]    xbo_bank;
  logic [31:0]   xbo_row;
  logic [15:0]   xbo_mask;
  logic [1023:0] xbo_data;
  logic [63:0]   xbo_ack;
  logic [15:0]   xbi_valid;
  logic [15:0]   xbi_bank;
  logic [127:0]  xbi_row;
  logic [31:0]   xbi_src;
  logic [2047:0] xbi_data;
  logic [15:0]   xbi_written;
  logic [31:0]   xbi_written_src;
  logic [3:0]    flr_req;
  logic [3:0]    flr_bank;
  logic [31:0]   flr_row;
  logic [3:0]    flr_valid;
  logic [511:0]  flr_data;

  // segments
  logic          seal_valid;
  logic [3:0]    seal_id;
  logic [39:0]   seal_start;
  logic [13:0]   seal_length;
  logic [39:0]   undone_lsn;
  logic          flushed_valid;
  logic [3:0]    flushed_id;
  logic [39:0]   flushed_end;

  // release groups between the band and the port stage
  logic [3:0]    group_valid;
  logic [95:0]   group_tag;
  logic          group_credit;

  // port valids ahead of their reset gates
  logic          flush_valid;
  logic          flush_port_reset_n;

  // MBIST
  logic [3:0]    lane_mbist_en;
  logic [3:0]    lane_mbist_ce;
  logic [3:0]    lane_mbist_we;
  logic [31:0]   lane_mbist_addr;
  logic [3:0]    lane_mbist_wdata;
  logic [3:0]    lane_mbist_cmp;
  logic [3:0]    lane_mbist_exp;
  logic [3:0]    lane_mbist_clear;
  logic [31:0]   lane_mbist_fail;
  logic          control_mbist_en;
  logic          control_mbist_ce;
  logic          control_mbist_we;
  logic [7:0]    control_mbist_addr;
  logic          control_mbist_wdata;
  logic          control_mbist_cmp;
  logic          control_mbist_exp;
  logic          control_mbist_clear;
  logic [3:0]    control_mbist_fail;
  logic          mbist_cmd;
  logic          mbist_tap_start;
  logic          mbist_start;
  logic          mbist_busy;
  logic          mbist_done;
  logic          mbist_pass;
  logic [35:0]   mbist_fail;
  logic          mbist_failed;
  logic          reserve_idle;

  // registers
  logic          cfg_phase;
  logic          write_ctrl;
  logic          write_command;
  logic          write_error;
  logic [3:0]    write_data;
  logic [15:0]   seal_timer;
  logic [39:0]   start_lsn;
  logic          enable;
  logic          load_start;
  logic          seal_cmd;
  logic [2:0]    evt_grants;
  logic          evt_seal;
  logic          evt_ack_error;
  logic [2:0]    evt_releases;
  logic [39:0]   tail_lsn;
  logic [39:0]   flushed_lsn;
  logic [39:0]   durable_lsn;
  logic [3:0]    open_seg_id;
  logic [11:0]   status;
  logic [3:0]    error;
  logic [39:0]   status_tail_lsn;
  logic [39:0]   status_flushed_lsn;
  logic [39:0]   status_durable_lsn;
  logic [31:0]   record_count;
  logic [31:0]   segment_count;
  logic [31:0]   ack_error_count;
  logic [31:0]   frame_error_count;
  logic [31:0]   release_count;

  // scan
  logic [31:0]   lane_scan_out;

  // Synchronize the resets
  wla_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_n)
  );

  wla_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .rst_out_n (cfg_reset_n)
  );

  // Distribute the core reset
  // Each lane and each top unit takes the synchronized reset through a
  // register of its own, placed beside it, so that no single register
  // drives the whole strip. The lane copies are also cleared by the reset
  // pin itself, because each lane closes its record port with its copy.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    wla_reset_copy u_copy (
      .clk      (core_clk),
      .rst_in_n (core_rst_n),
      .d        (core_reset_n),
      .q        (lane_reset_n[lane])
    );
  end

  wla_copy u_control_reset (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_reset_n),
    .q     (control_reset_n)
  );

  wla_copy u_scoreboard_reset (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_reset_n),
    .q     (scoreboard_reset_n)
  );

  // The commit FIFO and its MBIST copy stand at the east end, beyond one
  // cycle's reach from the synchronizer at the west pins, so they take the
  // control unit's reset through one more register. No port sees the cycle
  // that this adds, because the first commit follows the first grant after
  // CTRL.ENABLE, and the FIFO's entries leave only through the release.
  wla_copy u_commit_reset (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (control_reset_n),
    .q     (commit_reset_n)
  );

  wla_copy u_datapath_reset (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_reset_n),
    .q     (datapath_reset_n)
  );

  wla_copy u_csr_reset (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_reset_n),
    .q     (csr_reset_n)
  );

  wla_copy u_mbist_reset (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_reset_n),
    .q     (mbist_reset_n)
  );

  assign test_en = scan_en | test_mode;

  // Lanes, chained for scan
  wla_lane u_lane0 (
    .core_clk         (core_clk),
    .rst_sync_n       (lane_reset_n[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (lane_scan_out[7:0]),
    .rec_tvalid       (rec0_tvalid),
    .rec_tready       (rec0_tready),
    .rec_tdata        (rec0_tdata),
    .rec_tkeep        (rec0_tkeep),
    .rec_tlast        (rec0_tlast),
    .rec_tag          (rec0_tag),
    .rec_commit       (rec0_commit),
    .res_req_valid    (lane_req_valid[0]),
    .res_req_units    (lane_req_units[9:0]),
    .res_req_commit   (lane_req_commit[0]),
    .res_req_tag      (lane_req_tag[23:0]),
    .res_gnt_valid    (lane_gnt_valid[0]),
    .res_gnt_lsn      (lane_gnt_lsn[39:0]),
    .res_done         (lane_done[0]),
    .res_enable       (lane_enable),
    .res_frame_error  (lane_frame_error[0]),
    .res_length_error (lane_length_error[0]),
    .xbo_valid        (xbo_valid[0]),
    .xbo_ready        (xbo_ready[0]),
    .xbo_lane         (xbo_lane[1:0]),
    .xbo_bank         (xbo_bank[0]),
    .xbo_row          (xbo_row[7:0]),
    .xbo_mask         (xbo_mask[3:0]),
    .xbo_data         (xbo_data[255:0]),
    .xbo_ack          (xbo_ack[15:0]),
    .xbi_valid        (xbi_valid[3:0]),
    .xbi_bank         (xbi_bank[3:0]),
    .xbi_row          (xbi_row[31:0]),
    .xbi_src          (xbi_src[7:0]),
    .xbi_data         (xbi_data[511:0]),
    .xbi_written      (xbi_written[3:0]),
    .xbi_written_src  (xbi_written_src[7:0]),
    .flr_req          (flr_req[0]),
    .flr_bank         (flr_bank[0]),
    .flr_row          (flr_row[7:0]),
    .flr_valid        (flr_valid[0]),
    .flr_data         (flr_data[127:0]),
    .mbist_en         (lane_mbist_en[0]),
    .mbist_ce         (lane_mbist_ce[0]),
    .mbist_we         (lane_mbist_we[0]),
    .mbist_addr       (lane_mbist_addr[7:0]),
    .mbist_wdata      (lane_mbist_wdata[0]),
    .mbist_cmp        (lane_mbist_cmp[0]),
    .mbist_exp        (lane_mbist_exp[0]),
    .mbist_clear      (lane_mbist_clear[0]),
    .mbist_fail       (lane_mbist_fail[7:0])
  );

  wla_lane u_lane1 (
    .core_clk         (core_clk),
    .rst_sync_n       (lane_reset_n[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (lane_scan_out[7:0]),
    .scan_out         (lane_scan_out[15:8]),
    .rec_tvalid       (rec1_tvalid),
    .rec_tready       (rec1_tready),
    .rec_tdata        (rec1_tdata),
    .rec_tkeep        (rec1_tkeep),
    .rec_tlast        (rec1_tlast),
    .rec_tag          (rec1_tag),
    .rec_commit       (rec1_commit),
    .res_req_valid    (lane_req_valid[1]),
    .res_req_units    (lane_req_units[19:10]),
    .res_req_commit   (lane_req_commit[1]),
    .res_req_tag      (lane_req_tag[47:24]),
    .res_gnt_valid    (lane_gnt_valid[1]),
    .res_gnt_lsn      (lane_gnt_lsn[79:40]),
    .res_done         (lane_done[1]),
    .res_enable       (lane_enable),
    .res_frame_error  (lane_frame_error[1]),
    .res_length_error (lane_length_error[1]),
    .xbo_valid        (xbo_valid[1]),
    .xbo_ready        (xbo_ready[1]),
    .xbo_lane         (xbo_lane[3:2]),
    .xbo_bank         (xbo_bank[1]),
    .xbo_row          (xbo_row[15:8]),
    .xbo_mask         (xbo_mask[7:4]),
    .xbo_data         (xbo_data[511:256]),
    .xbo_ack          (xbo_ack[31:16]),
    .xbi_valid        (xbi_valid[7:4]),
    .xbi_bank         (xbi_bank[7:4]),
    .xbi_row          (xbi_row[63:32]),
    .xbi_src          (xbi_src[15:8]),
    .xbi_data         (xbi_data[1023:512]),
    .xbi_written      (xbi_written[7:4]),
    .xbi_written_src  (xbi_written_src[15:8]),
    .flr_req          (flr_req[1]),
    .flr_bank         (flr_bank[1]),
    .flr_row          (flr_row[15:8]),
    .flr_valid        (flr_valid[1]),
    .flr_data         (flr_data[255:128]),
    .mbist_en         (lane_mbist_en[1]),
    .mbist_ce         (lane_mbist_ce[1]),
    .mbist_we         (lane_mbist_we[1]),
    .mbist_addr       (lane_mbist_addr[15:8]),
    .mbist_wdata      (lane_mbist_wdata[1]),
    .mbist_cmp        (lane_mbist_cmp[1]),
    .mbist_exp        (lane_mbist_exp[1]),
    .mbist_clear      (lane_mbist_clear[1]),
    .mbist_fail       (lane_mbist_fail[15:8])
  );

  wla_lane u_lane2 (
    .core_clk         (core_clk),
    .rst_sync_n       (lane_reset_n[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (lane_scan_out[15:8]),
    .scan_out         (lane_scan_out[23:16]),
    .rec_tvalid       (rec2_tvalid),
    .rec_tready       (rec2_tready),
    .rec_tdata        (rec2_tdata),
    .rec_tkeep        (rec2_tkeep),
    .rec_tlast        (rec2_tlast),
    .rec_tag          (rec2_tag),
    .rec_commit       (rec2_commit),
    .res_req_valid    (lane_req_valid[2]),
    .res_req_units    (lane_req_units[29:20]),
    .res_req_commit   (lane_req_commit[2]),
    .res_req_tag      (lane_req_tag[71:48]),
    .res_gnt_valid    (lane_gnt_valid[2]),
    .res_gnt_lsn      (lane_gnt_lsn[119:80]),
    .res_done         (lane_done[2]),
    .res_enable       (lane_enable),
    .res_frame_error  (lane_frame_error[2]),
    .res_length_error (lane_length_error[2]),
    .xbo_valid        (xbo_valid[2]),
    .xbo_ready        (xbo_ready[2]),
    .xbo_lane         (xbo_lane[5:4]),
    .xbo_bank         (xbo_bank[2]),
    .xbo_row          (xbo_row[23:16]),
    .xbo_mask         (xbo_mask[11:8]),
    .xbo_data         (xbo_data[767:512]),
    .xbo_ack          (xbo_ack[47:32]),
    .xbi_valid        (xbi_valid[11:8]),
    .xbi_bank         (xbi_bank[11:8]),
    .xbi_row          (xbi_row[95:64]),
    .xbi_src          (xbi_src[23:16]),
    .xbi_data         (xbi_data[1535:1024]),
    .xbi_written      (xbi_written[11:8]),
    .xbi_written_src  (xbi_written_src[23:16]),
    .flr_req          (flr_req[2]),
    .flr_bank         (flr_bank[2]),
    .flr_row          (flr_row[23:16]),
    .flr_valid        (flr_valid[2]),
    .flr_data         (flr_data[383:256]),
    .mbist_en         (lane_mbist_en[2]),
    .mbist_ce         (lane_mbist_ce[2]),
    .mbist_we         (lane_mbist_we[2]),
    .mbist_addr       (lane_mbist_addr[23:16]),
    .mbist_wdata      (lane_mbist_wdata[2]),
    .mbist_cmp        (lane_mbist_cmp[2]),
    .mbist_exp        (lane_mbist_exp[2]),
    .mbist_clear      (lane_mbist_clear[2]),
    .mbist_fail       (lane_mbist_fail[23:16])
  );

  wla_lane u_lane3 (
    .core_clk         (core_clk),
    .rst_sync_n       (lane_reset_n[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (lane_scan_out[23:16]),
    .scan_out         (lane_scan_out[31:24]),
    .rec_tvalid       (rec3_tvalid),
    .rec_tready       (rec3_tready),
    .rec_tdata        (rec3_tdata),
    .rec_tkeep        (rec3_tkeep),
    .rec_tlast        (rec3_tlast),
    .rec_tag          (rec3_tag),
    .rec_commit       (rec3_commit),
    .res_req_valid    (lane_req_valid[3]),
    .res_req_units    (lane_req_units[39:30]),
    .res_req_commit   (lane_req_commit[3]),
    .res_req_tag      (lane_req_tag[95:72]),
    .res_gnt_valid    (lane_gnt_valid[3]),
    .res_gnt_lsn      (lane_gnt_lsn[159:120]),
    .res_done         (lane_done[3]),
    .res_enable       (lane_enable),
    .res_frame_error  (lane_frame_error[3]),
    .res_length_error (lane_length_error[3]),
    .xbo_valid        (xbo_valid[3]),
    .xbo_ready        (xbo_ready[3]),
    .xbo_lane         (xbo_lane[7:6]),
    .xbo_bank         (xbo_bank[3]),
    .xbo_row          (xbo_row[31:24]),
    .xbo_mask         (xbo_mask[15:12]),
    .xbo_data         (xbo_data[1023:768]),
    .xbo_ack          (xbo_ack[63:48]),
    .xbi_valid        (xbi_valid[15:12]),
    .xbi_bank         (xbi_bank[15:12]),
    .xbi_row          (xbi_row[127:96]),
    .xbi_src          (xbi_src[31:24]),
    .xbi_data         (xbi_data[2047:1536]),
    .xbi_written      (xbi_written[15:12]),
    .xbi_written_src  (xbi_written_src[31:24]),
    .flr_req          (flr_req[3]),
    .flr_bank         (flr_bank[3]),
    .flr_row          (flr_row[31:24]),
    .flr_valid        (flr_valid[3]),
    .flr_data         (flr_data[511:384]),
    .mbist_en         (lane_mbist_en[3]),
    .mbist_ce         (lane_mbist_ce[3]),
    .mbist_we         (lane_mbist_we[3]),
    .mbist_addr       (lane_mbist_addr[31:24]),
    .mbist_wdata      (lane_mbist_wdata[3]),
    .mbist_cmp        (lane_mbist_cmp[3]),
    .mbist_exp        (lane_mbist_exp[3]),
    .mbist_clear      (lane_mbist_clear[3]),
    .mbist_fail       (lane_mbist_fail[31:24])
  );

  assign scan_out = lane_scan_out[31:24];

  // Reservation, segments and release
  wla_control u_control (
    .core_clk        (core_clk),
    .rst_n           (control_reset_n),
    .scoreboard_rst_n (scoreboard_reset_n),
    .commit_rst_n    (commit_reset_n),
    .test_en         (test_en),
    .lane_req_valid  (lane_req_valid),
    .lane_req_units  (lane_req_units),
    .lane_req_commit (lane_req_commit),
    .lane_req_tag    (lane_req_tag),
    .lane_gnt_valid  (lane_gnt_valid),
    .lane_gnt_lsn    (lane_gnt_lsn),
    .lane_done       (lane_done),
    .lane_enable     (lane_enable),
    .seal_valid      (seal_valid),
    .seal_id         (seal_id),
    .seal_start      (seal_start),
    .seal_length     (seal_length),
    .undone_lsn      (undone_lsn),
    .flushed_valid   (flushed_valid),
    .flushed_id      (flushed_id),
    .flushed_end     (flushed_end),
    .ack_valid       (ack_valid),
    .ack_seg_id      (ack_seg_id),
    .group_valid     (group_valid),
    .group_tag       (group_tag),
    .group_credit    (group_credit),
    .evt_releases    (evt_releases),
    .enable          (enable),
    .load_start      (load_start),
    .start_lsn       (start_lsn),
    .seal_timer      (seal_timer),
    .seal_cmd        (seal_cmd),
    .evt_grants      (evt_grants),
    .evt_seal        (evt_seal),
    .evt_ack_error   (evt_ack_error),
    .tail_lsn        (tail_lsn),
    .flushed_lsn     (flushed_lsn),
    .durable_lsn     (durable_lsn),
    .open_seg_id     (open_seg_id),
    .reserve_idle    (reserve_idle),
    .mbist_en        (control_mbist_en),
    .mbist_ce        (control_mbist_ce),
    .mbist_we        (control_mbist_we),
    .mbist_addr      (control_mbist_addr),
    .mbist_wdata     (control_mbist_wdata),
    .mbist_cmp       (control_mbist_cmp),
    .mbist_exp       (control_mbist_exp),
    .mbist_clear     (control_mbist_clear),
    .mbist_fail      (control_mbist_fail)
  );

  // Release port stage
  // It is placed at the rel_* pins in the channel between lanes 1 and 2, away
  // from the band, so every signal between the two starts at a register.
  wla_release_port u_release_port (
    .clk          (core_clk),
    .rst_in_n     (core_rst_n),
    .rst_sync_n   (core_reset_n),
    .test_en      (test_en),
    .group_valid  (group_valid),
    .group_tag    (group_tag),
    .group_credit (group_credit),
    .rel_valid    (rel_valid),
    .rel_tag      (rel_tag),
    .rel_ready    (rel_ready),
    .evt_releases (evt_releases)
  );

  // Crossbar and flush
  wla_datapath u_datapath (
    .core_clk        (core_clk),
    .rst_n           (datapath_reset_n),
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
    .xbi_written_src (xbi_written_src),
    .flr_req         (flr_req),
    .flr_bank        (flr_bank),
    .flr_row         (flr_row),
    .flr_valid       (flr_valid),
    .flr_data        (flr_data),
    .seal_valid      (seal_valid),
    .seal_id         (seal_id),
    .seal_start      (seal_start),
    .seal_length     (seal_length),
    .undone_lsn      (undone_lsn),
    .flushed_valid   (flushed_valid),
    .flushed_id      (flushed_id),
    .flushed_end     (flushed_end),
    .flush_tvalid    (flush_valid),
    .flush_tready    (flush_tready),
    .flush_tdata     (flush_tdata),
    .flush_tkeep     (flush_tkeep),
    .flush_tlast     (flush_tlast),
    .flush_seg_id    (flush_seg_id),
    .flush_start_lsn (flush_start_lsn),
    .flush_length    (flush_length)
  );

  // Close the flush port while the core is in reset
  // The valid register behind the pin is cleared only on the second core_clk
  // edge after the reset falls, so the port takes the reset through a copy
  // beside its pins that the reset pin clears. The release port closes in
  // its own stage.
  wla_reset_copy u_flush_port_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .d        (core_reset_n),
    .q        (flush_port_reset_n)
  );

  assign flush_tvalid = flush_valid && flush_port_reset_n;

  // AXI4-Lite registers on cfg_clk
  wla_regfile u_regfile (
    .cfg_clk           (cfg_clk),
    .rst_n             (cfg_reset_n),
    .csr_awvalid       (csr_awvalid),
    .csr_awready       (csr_awready),
    .csr_awaddr        (csr_awaddr),
    .csr_wvalid        (csr_wvalid),
    .csr_wready        (csr_wready),
    .csr_wdata         (csr_wdata),
    .csr_wstrb         (csr_wstrb),
    .csr_bvalid        (csr_bvalid),
    .csr_bready        (csr_bready),
    .csr_bresp         (csr_bresp),
    .csr_arvalid       (csr_arvalid),
    .csr_arready       (csr_arready),
    .csr_araddr        (csr_araddr),
    .csr_rvalid        (csr_rvalid),
    .csr_rready        (csr_rready),
    .csr_rdata         (csr_rdata),
    .csr_rresp         (csr_rresp),
    .csr_irq           (csr_irq),
    .cfg_phase         (cfg_phase),
    .write_ctrl        (write_ctrl),
    .write_command     (write_command),
    .write_error       (write_error),
    .write_data        (write_data),
    .seal_timer        (seal_timer),
    .start_lsn         (start_lsn),
    .status            (status),
    .error             (error),
    .tail_lsn          (status_tail_lsn),
    .flushed_lsn       (status_flushed_lsn),
    .durable_lsn       (status_durable_lsn),
    .record_count      (record_count),
    .segment_count     (segment_count),
    .ack_error_count   (ack_error_count),
    .frame_error_count (frame_error_count),
    .release_count     (release_count),
    .mbist_fail        (mbist_fail)
  );

  // Core-side registers
  wla_core_csr u_core_csr (
    .core_clk           (core_clk),
    .rst_n              (csr_reset_n),
    .cfg_phase          (cfg_phase),
    .write_ctrl         (write_ctrl),
    .write_command      (write_command),
    .write_error        (write_error),
    .write_data         (write_data),
    .enable             (enable),
    .load_start         (load_start),
    .seal_cmd           (seal_cmd),
    .mbist_cmd          (mbist_cmd),
    .mbist_start        (mbist_start),
    .evt_grants         (evt_grants),
    .evt_seal           (evt_seal),
    .evt_ack_error      (evt_ack_error),
    .evt_releases       (evt_releases),
    .lane_frame_error   (lane_frame_error),
    .lane_length_error  (lane_length_error),
    .mbist_failed       (mbist_failed),
    .tail_lsn           (tail_lsn),
    .flushed_lsn        (flushed_lsn),
    .durable_lsn        (durable_lsn),
    .open_seg_id        (open_seg_id),
    .mbist_busy         (mbist_busy),
    .mbist_done         (mbist_done),
    .mbist_pass         (mbist_pass),
    .status             (status),
    .error              (error),
    .status_tail_lsn    (status_tail_lsn),
    .status_flushed_lsn (status_flushed_lsn),
    .status_durable_lsn (status_durable_lsn),
    .record_count       (record_count),
    .segment_count      (segment_count),
    .ack_error_count    (ack_error_count),
    .frame_error_count  (frame_error_count),
    .release_count      (release_count)
  );

  // Test access port
  wla_tap u_tap (
    .tap_tck     (tap_tck),
    .tap_trst_n  (tap_trst_n),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .test_en     (test_en),
    .core_clk    (core_clk),
    .mbist_start (mbist_tap_start),
    .mbist_done  (mbist_done),
    .mbist_pass  (mbist_pass),
    .mbist_fail  (mbist_fail)
  );

  // March C- on all SRAMs
  wla_mbist u_mbist (
    .core_clk            (core_clk),
    .rst_n               (mbist_reset_n),
    .copy_rst_n          ({commit_reset_n, lane_reset_n}),
    .enable              (enable),
    .command_start       (mbist_cmd),
    .tap_start           (mbist_tap_start),
    .reserve_idle        (reserve_idle),
    .log_durable         (status[6]),
    .start               (mbist_start),
    .lane_mbist_en       (lane_mbist_en),
    .lane_mbist_ce       (lane_mbist_ce),
    .lane_mbist_we       (lane_mbist_we),
    .lane_mbist_addr     (lane_mbist_addr),
    .lane_mbist_wdata    (lane_mbist_wdata),
    .lane_mbist_cmp      (lane_mbist_cmp),
    .lane_mbist_exp      (lane_mbist_exp),
    .lane_mbist_clear    (lane_mbist_clear),
    .lane_mbist_fail     (lane_mbist_fail),
    .control_mbist_en    (control_mbist_en),
    .control_mbist_ce    (control_mbist_ce),
    .control_mbist_we    (control_mbist_we),
    .control_mbist_addr  (control_mbist_addr),
    .control_mbist_wdata (control_mbist_wdata),
    .control_mbist_cmp   (control_mbist_cmp),
    .control_mbist_exp   (control_mbist_exp),
    .control_mbist_clear (control_mbist_clear),
    .control_mbist_fail  (control_mbist_fail),
    .busy                (mbist_busy),
    .done                (mbist_done),
    .pass                (mbist_pass),
    .fail                (mbist_fail),
    .failed              (mbist_failed)
  );

endmodule
