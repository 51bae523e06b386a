// Top control
module wla_control (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scoreboard_rst_n,
  input  logic          commit_rst_n,
  input  logic          test_en,
  // lane reservation
  input  logic [3:0]    lane_req_valid,
  input  logic [39:0]   lane_req_units,
  input  logic [3:0]    lane_req_commit,
  input  logic [95:0]   lane_req_tag,
  output logic [3:0]    lane_gnt_valid,
  output logic [159:0]  lane_gnt_lsn,
  input  logic [3:0]    lane_done,
  output logic          lane_enable,
  // flush datapath
  output logic          seal_valid,
  output logic [3:0]    seal_id,
  output logic [39:0]   seal_start,
  output logic [13:0]   seal_length,
  output logic [39:0]   undone_lsn,
  input  logic          flushed_valid,
  input  logic [3:0]    flushed_id,
  input  logic [39:0]   flushed_end,
  // acknowledgment port and release port stage
  input  logic          ack_valid,
  input  logic [3:0]    ack_seg_id,
  output logic [3:0]    group_valid,
  output logic [95:0]   group_tag,
  input  logic          group_credit,
  input  logic [2:0]    evt_releases,
  // core control and status
  input  logic          enable,
  input  logic          load_start,
  input  logic [39:0]   start_lsn,
  input  logic [15:0]   seal_timer,
  input  logic          seal_cmd,
  output logic [2:0]    evt_grants,
  output logic          evt_seal,
  output logic          evt_ack_error,
  output logic [39:0]   tail_lsn,
  output logic [39:0]   flushed_lsn,
  output logic [39:0]   durable_lsn,
  output logic [3:0]    open_seg_id,
  output logic          reserve_idle,
  // commit-FIFO MBIST
  input  logic          mbist_en,
  input  logic          mbist_ce,
  input  logic          mbist_we,
  input  logic [7:0]    mbist_addr,
  input  logic          mbist_wdata,
  input  logic          mbist_cmp,
  input  logic          mbist_exp,
  input  logic          mbist_clear,
  output logic [3:0]    mbist_fail
);

  logic         seal_request;
  logic         id_free_current;
  logic         id_free_next;
  logic         seal_now;
  logic [9:0]   seal_units;
  logic         open_current;
  logic         open_next;
  logic         round_first;
  logic [3:0]   commit_valid;
  logic [95:0]  commit_tag;
  logic [15:0]  retire;
  logic [17:4]  durable_retired;
  logic [17:4]  watermark;
  logic [1:0]   head_bank;
  logic [3:0]   bank_valid;
  logic [95:0]  bank_tag;
  logic [3:0]   bank_durable;
  logic [2:0]   pop_count;
  logic [2:0]   releases_seen;

  // Register the port stage's release count before the FIFO space uses it.
  // It needs no reset because the port stage clears it in the same reset.
  always_ff @(posedge core_clk) begin
    releases_seen <= evt_releases;
  end

  wla_reserve u_reserve (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .lane_req_valid(lane_req_valid),
    .lane_req_units(lane_req_units),
    .lane_req_commit(lane_req_commit),
    .lane_req_tag(lane_req_tag),
    .lane_gnt_valid(lane_gnt_valid),
    .lane_gnt_lsn(lane_gnt_lsn),
    .lane_enable(lane_enable),
    .enable(enable),
    .load_start(load_start),
    .start_lsn(start_lsn),
    .seal_request(seal_request),
    .id_free_current(id_free_current),
    .id_free_next(id_free_next),
    .seal_now(seal_now),
    .seal_units(seal_units),
    .open_current(open_current),
    .open_next(open_next),
    .round_first(round_first),
    .commit_valid(commit_valid),
    .commit_tag(commit_tag),
    .released(releases_seen),
    .tail_lsn(tail_lsn),
    .evt_grants(evt_grants),
    .idle(reserve_idle)
  );

  wla_sealer u_sealer (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .round_first(round_first),
    .load_start(load_start),
    .start_lsn(start_lsn),
    .seal_timer(seal_timer),
    .seal_cmd(seal_cmd),
    .seal_request(seal_request),
    .id_free_current(id_free_current),
    .id_free_next(id_free_next),
    .seal_now(seal_now),
    .seal_units(seal_units),
    .open_current(open_current),
    .open_next(open_next),
    .retire(retire),
    .seal_valid(seal_valid),
    .seal_id(seal_id),
    .seal_start(seal_start),
    .seal_length(seal_length),
    .open_seg_id(open_seg_id)
  );

  assign evt_seal = seal_valid;

  wla_undone u_undone (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .grant_valid(lane_gnt_valid),
    .grant_units({lane_gnt_lsn[136:124], lane_gnt_lsn[96:84], lane_gnt_lsn[56:44], lane_gnt_lsn[16:4]}),
    .lane_done(lane_done),
    .tail_lsn(tail_lsn),
    .undone_lsn(undone_lsn)
  );

  wla_scoreboard u_scoreboard (
    .clk(core_clk),
    .rst_n(scoreboard_rst_n),
    .test_en(test_en),
    .ack_valid(ack_valid),
    .ack_seg_id(ack_seg_id),
    .flushed_valid(flushed_valid),
    .flushed_id(flushed_id),
    .flushed_end(flushed_end),
    .load_start(load_start),
    .start_lsn(start_lsn),
    .evt_ack_error(evt_ack_error),
    .retire(retire),
    .flushed_lsn(flushed_lsn),
    .durable_lsn(durable_lsn),
    .durable_retired(durable_retired)
  );

  // Copy the watermark for the compares beside the commit FIFO
  // The scoreboard stands at the centre, about 450 um from the bank heads.
  // The copy loads in the same edge as the watermark, so that wire runs ahead
  // of a register. It skips the start LSN, which comes from the register file
  // at the west end, and so lags the watermark for the one cycle after a
  // start load, while no commit entry can wait yet. It needs no reset of its
  // own, because it follows the watermark and the retire flags, which are
  // both zero from the second edge of a core reset.
  wla_copy #(
    .WIDTH(14)
  ) u_watermark_copy (
    .clk(core_clk),
    .rst_n(rst_n),
    .d(durable_retired),
    .q(watermark)
  );

  // Check that the release never compares a waiting entry with a stale copy
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (bank_valid == '0 || watermark == durable_lsn[17:4])
      else $error("watermark copy %h differs from the watermark %h while entries wait", watermark, durable_lsn[17:4]);
    end
  end

  // Register the whole watermark beside the commit FIFO
  // The upper bits come from the scoreboard at the centre and the kept bits
  // from the copy, which agree whenever an entry waits, so the register holds
  // the watermark of the cycle before for the FIFO's end-bit restore and
  // whole-LSN compares.
  logic [39:4] watermark_seen;

  always_ff @(posedge core_clk) begin
    watermark_seen <= {durable_lsn[39:18], watermark};
  end

  // Each commit ends where the next lane of its round starts, and the last
  // granted lane ends at the tail. The FIFO compares its waiting entries
  // with the copy of the watermark's kept bits, and restores and compares
  // whole end LSNs against the registered watermark.
  wla_commit_fifo u_commit_fifo (
    .clk(core_clk),
    .rst_n(commit_rst_n),
    .test_en(test_en),
    .write_cycle(round_first),
    .commit_valid(commit_valid),
    .commit_tag(commit_tag),
    .commit_end({tail_lsn[17:4], lane_gnt_lsn[137:124], lane_gnt_lsn[97:84], lane_gnt_lsn[57:44]}),
    .watermark(watermark),
    .watermark_seen(watermark_seen),
    .pop_count(pop_count),
    .head_bank(head_bank),
    .bank_valid(bank_valid),
    .bank_tag(bank_tag),
    .bank_durable(bank_durable),
    .mbist_en(mbist_en),
    .mbist_ce(mbist_ce),
    .mbist_we(mbist_we),
    .mbist_addr(mbist_addr),
    .mbist_wdata(mbist_wdata),
    .mbist_cmp(mbist_cmp),
    .mbist_exp(mbist_exp),
    .mbist_clear(mbist_clear),
    .mbist_fail(mbist_fail)
  );

  wla_release u_release (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .head_bank(head_bank),
    .bank_tag(bank_tag),
    .bank_durable(bank_durable),
    .pop_count(pop_count),
    .group_valid(group_valid),
    .group_tag(group_tag),
    .group_credit(group_credit)
  );

endmodule
