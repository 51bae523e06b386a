// Top-level testbench
`timescale 1ns/1ps

module wla_tb;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_SEAL_TIMER = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_START_LSN_LO = 12'h010;
  localparam logic [11:0] REG_START_LSN_HI = 12'h014;
  localparam logic [11:0] REG_COMMAND = 12'h018;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_ERROR = 12'h024;
  localparam logic [11:0] REG_TAIL_LSN_LO = 12'h030;
  localparam logic [11:0] REG_FLUSHED_LSN_LO = 12'h038;
  localparam logic [11:0] REG_DURABLE_LSN_LO = 12'h040;
  localparam logic [11:0] REG_RECORD_COUNT = 12'h050;
  localparam logic [11:0] REG_SEGMENT_COUNT = 12'h054;
  localparam logic [11:0] REG_ACK_ERROR_COUNT = 12'h058;
  localparam logic [11:0] REG_FRAME_ERROR_COUNT = 12'h05C;
  localparam logic [11:0] REG_RELEASE_COUNT = 12'h060;
  localparam logic [11:0] REG_MBIST_FAIL_LO = 12'h070;
  localparam logic [11:0] REG_MBIST_FAIL_HI = 12'h074;

  localparam logic [31:0] CMD_CLEAR = 32'h1;
  localparam logic [31:0] CMD_MBIST = 32'h2;
  localparam logic [31:0] CMD_SEAL = 32'h4;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int MAX_PAYLOAD = 8160;
  localparam logic [39:0] HALF_RANGE = 40'h80_0000_0000;

  // Record as the host sends it
  class wla_record;
    int lane;
    logic [23:0] tag;
    logic commit;
    logic [7:0] rtype;
    int desc_len;
    int sent_beats;
    logic [127:0] descriptor;
    logic [127:0] data[];
    logic [15:0] keep[];
    int first_delay;
    int beat_gap;
    int unsigned offer_cycle;
    int unsigned accept_cycle;
    int unsigned done_cycle;

    function int eff_len();
      return (desc_len > MAX_PAYLOAD) ? MAX_PAYLOAD : desc_len;
    endfunction

    function int payload_units();
      return (eff_len() + 15) / 16;
    endfunction

    function int total_bytes();
      return 16 * (2 + payload_units());
    endfunction

    function bit cut();
      return desc_len > MAX_PAYLOAD;
    endfunction

    function bit framing();
      return sent_beats != payload_units();
    endfunction

    function logic [127:0] unit(int k);
      logic [127:0] value;
      value = '0;
      if (k < sent_beats) begin
        for (int j = 0; j < 16; j++) begin
          if (keep[k][j]) value[8*j +: 8] = data[k][8*j +: 8];
        end
      end
      return value;
    endfunction
  endclass

  // Segment whose last beat was accepted
  class wla_segment;
    logic [3:0] id;
    logic [39:0] start_lsn;
    logic [39:0] end_lsn;
    int unsigned due;
    bit acked;
    bit ack_sent;
  endclass

  // Commit record waiting for release
  class wla_commit;
    logic [23:0] tag;
    logic [39:0] end_lsn;
    bit covered;
    int unsigned covered_cycle;
  endclass

  // DUT ports
  logic core_clk;
  logic cfg_clk;
  logic tap_tck;
  logic core_rst_n;
  logic cfg_rst_n;
  logic tap_trst_n;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  logic rec_tvalid [4];
  logic rec_tready [4];
  logic [127:0] rec_tdata [4];
  logic [15:0] rec_tkeep [4];
  logic rec_tlast [4];
  logic [23:0] rec_tag [4];
  logic rec_commit [4];

  logic flush_tvalid;
  logic flush_tready;
  logic [511:0] flush_tdata;
  logic [63:0] flush_tkeep;
  logic flush_tlast;
  logic [3:0] flush_seg_id;
  logic [39:0] flush_start_lsn;
  logic [13:0] flush_length;

  logic ack_valid;
  logic [3:0] ack_seg_id;

  logic [3:0] rel_valid;
  logic [95:0] rel_tag;
  logic rel_ready;

  logic csr_awvalid;
  logic csr_awready;
  logic [11:0] csr_awaddr;
  logic csr_wvalid;
  logic csr_wready;
  logic [31:0] csr_wdata;
  logic [3:0] csr_wstrb;
  logic csr_bvalid;
  logic csr_bready;
  logic [1:0] csr_bresp;
  logic csr_arvalid;
  logic csr_arready;
  logic [11:0] csr_araddr;
  logic csr_rvalid;
  logic csr_rready;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic csr_irq;

  logic tap_tms;
  logic tap_tdi;
  logic tap_tdo;

  // Inputs reach the DUT 100 ps after the bench drives them
  // The tasks drive inputs with nonblocking assignments in the time step of
  // the clock edge that resumed them. With no delay, a zero-delay netlist
  // can let some of its flip-flops take the new value at that edge and
  // others the old one, so the delay stands for the driver's clock-to-output.
  // Clocks and resets, which the bench moves between edges, connect directly.
  localparam real INPUT_DELAY = 0.1;
  wire [$bits(scan_en)-1:0] pin_scan_en;
  assign #(INPUT_DELAY) pin_scan_en = scan_en;
  wire [$bits(test_mode)-1:0] pin_test_mode;
  assign #(INPUT_DELAY) pin_test_mode = test_mode;
  wire [$bits(scan_in)-1:0] pin_scan_in;
  assign #(INPUT_DELAY) pin_scan_in = scan_in;
  wire [$bits(rec_tvalid[0])-1:0] pin_rec0_tvalid;
  assign #(INPUT_DELAY) pin_rec0_tvalid = rec_tvalid[0];
  wire [$bits(rec_tdata[0])-1:0] pin_rec0_tdata;
  assign #(INPUT_DELAY) pin_rec0_tdata = rec_tdata[0];
  wire [$bits(rec_tkeep[0])-1:0] pin_rec0_tkeep;
  assign #(INPUT_DELAY) pin_rec0_tkeep = rec_tkeep[0];
  wire [$bits(rec_tlast[0])-1:0] pin_rec0_tlast;
  assign #(INPUT_DELAY) pin_rec0_tlast = rec_tlast[0];
  wire [$bits(rec_tag[0])-1:0] pin_rec0_tag;
  assign #(INPUT_DELAY) pin_rec0_tag = rec_tag[0];
  wire [$bits(rec_commit[0])-1:0] pin_rec0_commit;
  assign #(INPUT_DELAY) pin_rec0_commit = rec_commit[0];
  wire [$bits(rec_tvalid[1])-1:0] pin_rec1_tvalid;
  assign #(INPUT_DELAY) pin_rec1_tvalid = rec_tvalid[1];
  wire [$bits(rec_tdata[1])-1:0] pin_rec1_tdata;
  assign #(INPUT_DELAY) pin_rec1_tdata = rec_tdata[1];
  wire [$bits(rec_tkeep[1])-1:0] pin_rec1_tkeep;
  assign #(INPUT_DELAY) pin_rec1_tkeep = rec_tkeep[1];
  wire [$bits(rec_tlast[1])-1:0] pin_rec1_tlast;
  assign #(INPUT_DELAY) pin_rec1_tlast = rec_tlast[1];
  wire [$bits(rec_tag[1])-1:0] pin_rec1_tag;
  assign #(INPUT_DELAY) pin_rec1_tag = rec_tag[1];
  wire [$bits(rec_commit[1])-1:0] pin_rec1_commit;
  assign #(INPUT_DELAY) pin_rec1_commit = rec_commit[1];
  wire [$bits(rec_tvalid[2])-1:0] pin_rec2_tvalid;
  assign #(INPUT_DELAY) pin_rec2_tvalid = rec_tvalid[2];
  wire [$bits(rec_tdata[2])-1:0] pin_rec2_tdata;
  assign #(INPUT_DELAY) pin_rec2_tdata = rec_tdata[2];
  wire [$bits(rec_tkeep[2])-1:0] pin_rec2_tkeep;
  assign #(INPUT_DELAY) pin_rec2_tkeep = rec_tkeep[2];
  wire [$bits(rec_tlast[2])-1:0] pin_rec2_tlast;
  assign #(INPUT_DELAY) pin_rec2_tlast = rec_tlast[2];
  wire [$bits(rec_tag[2])-1:0] pin_rec2_tag;
  assign #(INPUT_DELAY) pin_rec2_tag = rec_tag[2];
  wire [$bits(rec_commit[2])-1:0] pin_rec2_commit;
  assign #(INPUT_DELAY) pin_rec2_commit = rec_commit[2];
  wire [$bits(rec_tvalid[3])-1:0] pin_rec3_tvalid;
  assign #(INPUT_DELAY) pin_rec3_tvalid = rec_tvalid[3];
  wire [$bits(rec_tdata[3])-1:0] pin_rec3_tdata;
  assign #(INPUT_DELAY) pin_rec3_tdata = rec_tdata[3];
  wire [$bits(rec_tkeep[3])-1:0] pin_rec3_tkeep;
  assign #(INPUT_DELAY) pin_rec3_tkeep = rec_tkeep[3];
  wire [$bits(rec_tlast[3])-1:0] pin_rec3_tlast;
  assign #(INPUT_DELAY) pin_rec3_tlast = rec_tlast[3];
  wire [$bits(rec_tag[3])-1:0] pin_rec3_tag;
  assign #(INPUT_DELAY) pin_rec3_tag = rec_tag[3];
  wire [$bits(rec_commit[3])-1:0] pin_rec3_commit;
  assign #(INPUT_DELAY) pin_rec3_commit = rec_commit[3];
  wire [$bits(flush_tready)-1:0] pin_flush_tready;
  assign #(INPUT_DELAY) pin_flush_tready = flush_tready;
  wire [$bits(ack_valid)-1:0] pin_ack_valid;
  assign #(INPUT_DELAY) pin_ack_valid = ack_valid;
  wire [$bits(ack_seg_id)-1:0] pin_ack_seg_id;
  assign #(INPUT_DELAY) pin_ack_seg_id = ack_seg_id;
  wire [$bits(rel_ready)-1:0] pin_rel_ready;
  assign #(INPUT_DELAY) pin_rel_ready = rel_ready;
  wire [$bits(csr_awvalid)-1:0] pin_csr_awvalid;
  assign #(INPUT_DELAY) pin_csr_awvalid = csr_awvalid;
  wire [$bits(csr_awaddr)-1:0] pin_csr_awaddr;
  assign #(INPUT_DELAY) pin_csr_awaddr = csr_awaddr;
  wire [$bits(csr_wvalid)-1:0] pin_csr_wvalid;
  assign #(INPUT_DELAY) pin_csr_wvalid = csr_wvalid;
  wire [$bits(csr_wdata)-1:0] pin_csr_wdata;
  assign #(INPUT_DELAY) pin_csr_wdata = csr_wdata;
  wire [$bits(csr_wstrb)-1:0] pin_csr_wstrb;
  assign #(INPUT_DELAY) pin_csr_wstrb = csr_wstrb;
  wire [$bits(csr_bready)-1:0] pin_csr_bready;
  assign #(INPUT_DELAY) pin_csr_bready = csr_bready;
  wire [$bits(csr_arvalid)-1:0] pin_csr_arvalid;
  assign #(INPUT_DELAY) pin_csr_arvalid = csr_arvalid;
  wire [$bits(csr_araddr)-1:0] pin_csr_araddr;
  assign #(INPUT_DELAY) pin_csr_araddr = csr_araddr;
  wire [$bits(csr_rready)-1:0] pin_csr_rready;
  assign #(INPUT_DELAY) pin_csr_rready = csr_rready;
  wire [$bits(tap_tms)-1:0] pin_tap_tms;
  assign #(INPUT_DELAY) pin_tap_tms = tap_tms;
  wire [$bits(tap_tdi)-1:0] pin_tap_tdi;
  assign #(INPUT_DELAY) pin_tap_tdi = tap_tdi;

  wla_top dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .tap_tck(tap_tck),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .tap_trst_n(tap_trst_n),
    .scan_en(pin_scan_en),
    .test_mode(pin_test_mode),
    .scan_in(pin_scan_in),
    .scan_out(scan_out),
    .rec0_tvalid(pin_rec0_tvalid),
    .rec0_tready(rec_tready[0]),
    .rec0_tdata(pin_rec0_tdata),
    .rec0_tkeep(pin_rec0_tkeep),
    .rec0_tlast(pin_rec0_tlast),
    .rec0_tag(pin_rec0_tag),
    .rec0_commit(pin_rec0_commit),
    .rec1_tvalid(pin_rec1_tvalid),
    .rec1_tready(rec_tready[1]),
    .rec1_tdata(pin_rec1_tdata),
    .rec1_tkeep(pin_rec1_tkeep),
    .rec1_tlast(pin_rec1_tlast),
    .rec1_tag(pin_rec1_tag),
    .rec1_commit(pin_rec1_commit),
    .rec2_tvalid(pin_rec2_tvalid),
    .rec2_tready(rec_tready[2]),
    .rec2_tdata(pin_rec2_tdata),
    .rec2_tkeep(pin_rec2_tkeep),
    .rec2_tlast(pin_rec2_tlast),
    .rec2_tag(pin_rec2_tag),
    .rec2_commit(pin_rec2_commit),
    .rec3_tvalid(pin_rec3_tvalid),
    .rec3_tready(rec_tready[3]),
    .rec3_tdata(pin_rec3_tdata),
    .rec3_tkeep(pin_rec3_tkeep),
    .rec3_tlast(pin_rec3_tlast),
    .rec3_tag(pin_rec3_tag),
    .rec3_commit(pin_rec3_commit),
    .flush_tvalid(flush_tvalid),
    .flush_tready(pin_flush_tready),
    .flush_tdata(flush_tdata),
    .flush_tkeep(flush_tkeep),
    .flush_tlast(flush_tlast),
    .flush_seg_id(flush_seg_id),
    .flush_start_lsn(flush_start_lsn),
    .flush_length(flush_length),
    .ack_valid(pin_ack_valid),
    .ack_seg_id(pin_ack_seg_id),
    .rel_valid(rel_valid),
    .rel_tag(rel_tag),
    .rel_ready(pin_rel_ready),
    .csr_awvalid(pin_csr_awvalid),
    .csr_awready(csr_awready),
    .csr_awaddr(pin_csr_awaddr),
    .csr_wvalid(pin_csr_wvalid),
    .csr_wready(csr_wready),
    .csr_wdata(pin_csr_wdata),
    .csr_wstrb(pin_csr_wstrb),
    .csr_bvalid(csr_bvalid),
    .csr_bready(pin_csr_bready),
    .csr_bresp(csr_bresp),
    .csr_arvalid(pin_csr_arvalid),
    .csr_arready(csr_arready),
    .csr_araddr(pin_csr_araddr),
    .csr_rvalid(csr_rvalid),
    .csr_rready(pin_csr_rready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .csr_irq(csr_irq),
    .tap_tms(pin_tap_tms),
    .tap_tdi(pin_tap_tdi),
    .tap_tdo(tap_tdo)
  );

  // Run control
  string test_name;
  int errors;
  int unsigned cycle;
  int unsigned test_start_cycle;
  int unsigned watchdog_cycles;
  bit checking;

  // Host streams
  wla_record send_q [4][$];
  wla_record current [4];
  int beat_index [4];
  int wait_count [4];
  int lane_mode [4];
  int lane_fixed_len [4];
  int lane_max_len;
  int lane_commit_pct;
  int lane_frame_pct;
  int lane_cut_pct;
  int lane_hole_pct;
  int lane_gap_pct;
  int unsigned lane_sequence [4];
  int unsigned lane_last_accept [4];
  int unsigned accepted_records;
  longint unsigned accepted_bytes;

  // Expected log contents
  wla_record expect_q [4][$];
  logic [39:0] start_lsn_reg;
  logic [39:0] log_lsn;
  logic [39:0] durable_lsn;
  logic [3:0] next_seg_id;
  int parse_state;
  wla_record parse_record;
  int parse_index;
  logic [31:0] parse_crc;
  bit wrapped;

  // Egress segment in progress
  bit seg_open;
  int seg_beat;
  logic [3:0] seg_id;
  logic [39:0] seg_start;
  int seg_length;
  bit flush_stalled;
  logic [511:0] held_tdata;
  logic [63:0] held_tkeep;
  logic held_tlast;
  logic [3:0] held_seg_id;
  logic [39:0] held_start_lsn;
  logic [13:0] held_length;

  // Acknowledgments and releases
  wla_segment seg_q[$];
  wla_commit commit_q[$];
  int forced_ack_q[$];
  bit ack_auto;
  int ack_delay_min;
  int ack_delay_max;
  bit ack_with_last;
  bit ack_after_last;
  bit release_stalled;
  logic [3:0] held_rel_valid;
  logic [95:0] held_rel_tag;
  int unsigned release_cycle [int];
  int max_ack_release;

  // Ready patterns: 0 high, 1 random, 2 every second cycle, 3 low
  int flush_ready_mode;
  int flush_ready_pct;
  int rel_ready_mode;
  int rel_ready_pct;
  bit rel_ready_low_in_reset;

  // Traffic counts since the last counter clear
  int unsigned count_records;
  int unsigned count_segments;
  int unsigned count_releases;
  int unsigned count_ack_errors;
  int unsigned count_frame_errors;
  int unsigned count_cut_records;
  bit error_ack;
  bit error_frame;
  bit error_length;

  // Throughput windows
  bit window_open;
  int unsigned window_cycles;
  longint unsigned window_flush_bytes;
  int unsigned window_grants;

  // Reset and enable tracking
  bit core_enable_expected;
  bit tready_check_off;
  int core_reset_cycles;
  int cfg_reset_cycles;
  int core_reset_grace;
  int cfg_reset_grace;
  bit csr_abort;
  bit tap_abort;
  bit csr_aw_taken;
  bit csr_w_taken;
  bit csr_b_taken;
  bit csr_ar_taken;
  bit csr_r_taken;
  logic [1:0] csr_b_resp;
  logic [1:0] csr_r_resp;
  logic [31:0] csr_r_data;
  int unsigned csr_w_cycle;
  realtime csr_w_time;

  // CRC32C
  logic [31:0] crc_table [256];

  // Report a mismatch
  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  // Log a phase
  function automatic void phase(input string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  // Serial LSN order
  function automatic bit at_or_after(input logic [39:0] a, input logic [39:0] b);
    logic [39:0] diff;
    diff = b - a;
    return diff < HALF_RANGE;
  endfunction

  function automatic logic [31:0] crc_unit(input logic [31:0] crc, input logic [127:0] unit);
    logic [31:0] value;
    value = crc;
    for (int j = 0; j < 16; j++) begin
      value = (value >> 8) ^ crc_table[(value[7:0] ^ unit[8*j +: 8])];
    end
    return value;
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [15:0] low_bytes(input int count);
    logic [15:0] mask;
    mask = '0;
    for (int j = 0; j < 16; j++) begin
      if (j < count) mask[j] = 1'b1;
    end
    return mask;
  endfunction

  // Build a record: frame 0 normal, 1 early tlast, 2 late tlast
  function automatic wla_record make_record(input int lane, input int len, input bit commit, input int frame);
    wla_record r;
    int host_beats;
    int units;
    r = new();
    r.lane = lane;
    r.tag = {lane[1:0], lane_sequence[lane][21:0]};
    lane_sequence[lane]++;
    r.commit = commit;
    r.rtype = 8'($urandom());
    r.desc_len = len;
    units = r.payload_units();
    host_beats = (len + 15) / 16;
    r.sent_beats = host_beats;
    if (frame == 1 && units > 0) r.sent_beats = $urandom_range(units - 1, 0);
    if (frame == 2) r.sent_beats = units + $urandom_range(4, 1);
    r.descriptor = random_word();
    r.descriptor[12:0] = 13'(len);
    r.descriptor[23:16] = r.rtype;
    r.data = new[r.sent_beats];
    r.keep = new[r.sent_beats];
    for (int k = 0; k < r.sent_beats; k++) begin
      r.data[k] = random_word();
      r.keep[k] = '1;
      if (lane_hole_pct > 0 && $urandom_range(99, 0) < lane_hole_pct) r.keep[k] = 16'($urandom());
      if (k == units - 1 && (r.eff_len() % 16) != 0) r.keep[k] &= low_bytes(r.eff_len() % 16);
    end
    r.first_delay = 0;
    r.beat_gap = 0;
    r.offer_cycle = 0;
    return r;
  endfunction

  // Pick the next record of a lane in automatic mode
  function automatic wla_record auto_record(input int lane);
    int len;
    int frame;
    bit commit;
    len = lane_fixed_len[lane];
    if (lane_mode[lane] == 1) begin
      case ($urandom_range(9, 0))
        0, 1, 2, 3: len = $urandom_range(255, 0);
        4, 5, 6, 7, 8: len = $urandom_range(lane_max_len / 2, 256);
        default: len = $urandom_range(lane_max_len, 0);
      endcase
    end
    commit = ($urandom_range(99, 0) < lane_commit_pct);
    frame = 0;
    if (lane_frame_pct > 0 && $urandom_range(99, 0) < lane_frame_pct) frame = $urandom_range(2, 1);
    if (lane_cut_pct > 0 && $urandom_range(99, 0) < lane_cut_pct) begin
      len = $urandom_range(8191, MAX_PAYLOAD + 1);
      frame = 0;
    end
    return make_record(lane, len, commit, frame);
  endfunction

  // Start the scoreboard for a log at the given LSN
  function automatic void scoreboard_start(input logic [39:0] lsn);
    log_lsn = lsn;
    durable_lsn = lsn;
    next_seg_id = '0;
    parse_state = 0;
    seg_open = 0;
    wrapped = 0;
    accepted_records = 0;
    accepted_bytes = 0;
  endfunction

  // Forget every core-side expectation
  function automatic void scoreboard_clear();
    for (int i = 0; i < 4; i++) begin
      expect_q[i].delete();
      current[i] = null;
      beat_index[i] = -1;
      wait_count[i] = 0;
    end
    seg_q.delete();
    commit_q.delete();
    forced_ack_q.delete();
    parse_state = 0;
    seg_open = 0;
    flush_stalled = 0;
    release_stalled = 0;
    count_records = 0;
    count_segments = 0;
    count_releases = 0;
    count_ack_errors = 0;
    count_frame_errors = 0;
    count_cut_records = 0;
    error_ack = 0;
    error_frame = 0;
    error_length = 0;
  endfunction

  // Check one 16-byte unit of the flushed log
  function automatic void parse_unit(input logic [127:0] unit);
    int lane;
    logic [39:0] end_lsn;
    wla_commit entry;
    case (parse_state)
      0: begin
        lane = int'(unit[87:86]);
        if (unit[39:0] != log_lsn) fail($sformatf("header LSN %h at log position %h", unit[39:0], log_lsn));
        if (unit[127:89] != '0) fail($sformatf("header reserved bits set at %h", log_lsn));
        if (expect_q[lane].size() == 0) begin
          fail($sformatf("header at %h with tag %h matches no accepted record", log_lsn, unit[87:64]));
          parse_record = null;
        end else begin
          parse_record = expect_q[lane].pop_front();
          if (unit[87:64] != parse_record.tag) fail($sformatf("lane %0d record order: tag %h, expected %h", lane, unit[87:64], parse_record.tag));
          if (unit[47:40] != parse_record.rtype) fail($sformatf("tag %h type %h, expected %h", parse_record.tag, unit[47:40], parse_record.rtype));
          if (int'(unit[63:48]) != parse_record.eff_len()) fail($sformatf("tag %h length %0d, expected %0d", parse_record.tag, unit[63:48], parse_record.eff_len()));
          if (unit[88] != parse_record.commit) fail($sformatf("tag %h commit flag %b", parse_record.tag, unit[88]));
        end
        parse_crc = crc_unit(32'hFFFF_FFFF, unit);
        parse_index = 0;
        count_records++;
        if (parse_record != null && parse_record.payload_units() > 0) parse_state = 1;
        else parse_state = 2;
      end
      1: begin
        if (parse_record != null && unit != parse_record.unit(parse_index)) begin
          fail($sformatf("tag %h payload unit %0d at %h: %h, expected %h", parse_record.tag, parse_index, log_lsn, unit, parse_record.unit(parse_index)));
        end
        parse_crc = crc_unit(parse_crc, unit);
        parse_index++;
        if (parse_record == null || parse_index >= parse_record.payload_units()) parse_state = 2;
      end
      default: begin
        if (unit[31:0] != ~parse_crc) fail($sformatf("trailer CRC %h at %h, expected %h", unit[31:0], log_lsn, ~parse_crc));
        if (unit[127:33] != '0) fail($sformatf("trailer reserved bits set at %h", log_lsn));
        if (parse_record != null) begin
          if (!parse_record.cut() && unit[32] != parse_record.framing()) fail($sformatf("tag %h framing bit %b", parse_record.tag, unit[32]));
          if (parse_record.commit) begin
            end_lsn = log_lsn + 40'd16;
            entry = new();
            entry.tag = parse_record.tag;
            entry.end_lsn = end_lsn;
            entry.covered = 0;
            commit_q.push_back(entry);
          end
        end
        parse_state = 0;
      end
    endcase
    log_lsn = log_lsn + 40'd16;
    if (log_lsn == '0) wrapped = 1;
  endfunction

  // Check one accepted egress beat
  function automatic void flush_beat();
    logic [63:0] keep_expected;
    int beats;
    int valid_bytes;
    wla_segment segment;
    if (!seg_open) begin
      if (flush_seg_id != next_seg_id) fail($sformatf("segment ID %0d, expected %0d", flush_seg_id, next_seg_id));
      if (flush_start_lsn != log_lsn) fail($sformatf("segment start %h, log at %h", flush_start_lsn, log_lsn));
      if (flush_length < 14'd32 || flush_length > 14'd8192 || flush_length[3:0] != 4'd0) fail($sformatf("segment length %0d", flush_length));
      seg_open = 1;
      seg_beat = 0;
      seg_id = flush_seg_id;
      seg_start = flush_start_lsn;
      seg_length = int'(flush_length);
      if (parse_state != 0) fail("segment starts inside a record");
    end else begin
      if (flush_seg_id != seg_id || flush_start_lsn != seg_start || int'(flush_length) != seg_length) fail("segment fields change between beats");
    end
    beats = (seg_length + 63) / 64;
    valid_bytes = seg_length - 64 * seg_beat;
    if (valid_bytes > 64) valid_bytes = 64;
    keep_expected = '0;
    for (int j = 0; j < 64; j++) begin
      if (j < valid_bytes) keep_expected[j] = 1'b1;
    end
    if (flush_tkeep != keep_expected) fail($sformatf("segment %0d beat %0d tkeep %h", seg_id, seg_beat, flush_tkeep));
    if (flush_tlast != (seg_beat == beats - 1)) fail($sformatf("segment %0d beat %0d tlast %b", seg_id, seg_beat, flush_tlast));
    for (int u = 0; u < 4; u++) begin
      if (16 * u < valid_bytes) parse_unit(flush_tdata[128*u +: 128]);
    end
    if (window_open) window_flush_bytes += longint'($countones(flush_tkeep));
    seg_beat++;
    if (seg_beat == beats || flush_tlast) begin
      if (parse_state != 0) fail($sformatf("record spans segment %0d end", seg_id));
      segment = new();
      segment.id = seg_id;
      segment.start_lsn = seg_start;
      segment.end_lsn = seg_start + 40'(seg_length);
      segment.due = cycle + $urandom_range(ack_delay_max, ack_delay_min);
      segment.acked = 0;
      segment.ack_sent = 0;
      seg_q.push_back(segment);
      if (ack_after_last) begin
        forced_ack_q.push_back(int'(seg_id));
        segment.ack_sent = 1;
        ack_after_last = 0;
      end
      next_seg_id = next_seg_id + 4'd1;
      count_segments++;
      seg_open = 0;
    end
  endfunction

  // Take one acknowledgment as the block sees it
  function automatic void take_ack(input logic [3:0] id);
    bit found;
    found = 0;
    foreach (seg_q[k]) begin
      if (!found && seg_q[k].id == id && !seg_q[k].acked) begin
        seg_q[k].acked = 1;
        found = 1;
      end
    end
    if (!found) begin
      count_ack_errors++;
      error_ack = 1;
    end
    while (seg_q.size() > 0 && seg_q[0].acked) begin
      durable_lsn = seg_q[0].end_lsn;
      void'(seg_q.pop_front());
    end
    foreach (commit_q[k]) begin
      if (!commit_q[k].covered && at_or_after(commit_q[k].end_lsn, durable_lsn)) begin
        commit_q[k].covered = 1;
        commit_q[k].covered_cycle = cycle;
      end
    end
  endfunction

  // Check the release slots taken this cycle
  function automatic void take_release();
    logic [23:0] tag;
    int latency;
    wla_commit entry;
    if (rel_valid != 4'b0001 && rel_valid != 4'b0011 && rel_valid != 4'b0111 && rel_valid != 4'b1111) begin
      fail($sformatf("release slots %b not contiguous from slot 0", rel_valid));
    end
    for (int k = 0; k < 4; k++) begin
      if (rel_valid[k]) begin
        tag = rel_tag[24*k +: 24];
        if (commit_q.size() == 0) begin
          fail($sformatf("release of tag %h with no commit record waiting", tag));
        end else begin
          entry = commit_q.pop_front();
          if (tag != entry.tag) fail($sformatf("release slot %0d of tag %h, expected %h in LSN order (rel_valid %b, rel_tag %h)", k, tag, entry.tag, rel_valid, rel_tag));
          if (!at_or_after(entry.end_lsn, durable_lsn)) fail($sformatf("tag %h released before the watermark %h reached %h", tag, durable_lsn, entry.end_lsn));
          if (entry.covered) begin
            latency = int'(cycle - entry.covered_cycle);
            if (latency > max_ack_release) max_ack_release = latency;
          end
        end
        release_cycle[int'(tag)] = cycle;
        count_releases++;
      end
    end
  endfunction

  // Move a host stream by one cycle
  function automatic void host_lane(input int i);
    wla_record r;
    if (rec_tvalid[i] && rec_tready[i]) begin
      r = current[i];
      if (beat_index[i] < 0) begin
        r.accept_cycle = cycle;
        lane_last_accept[i] = cycle;
        accepted_records++;
        accepted_bytes += longint'(r.total_bytes());
        expect_q[i].push_back(r);
        if (window_open) window_grants++;
        if (r.cut()) begin
          count_cut_records++;
          error_length = 1;
        end else if (r.framing()) begin
          count_frame_errors++;
          error_frame = 1;
        end
        if (!core_enable_expected && !tready_check_off) fail($sformatf("lane %0d took a descriptor while disabled", i));
      end
      beat_index[i]++;
      if (beat_index[i] >= r.sent_beats) begin
        r.done_cycle = cycle;
        current[i] = null;
      end else begin
        wait_count[i] = (beat_index[i] == 0) ? r.first_delay : r.beat_gap;
      end
    end
    if (current[i] == null) begin
      if (send_q[i].size() > 0) current[i] = send_q[i].pop_front();
      else if (lane_mode[i] != 0) current[i] = auto_record(i);
      beat_index[i] = -1;
      wait_count[i] = 0;
    end
    rec_tvalid[i] <= 1'b0;
    rec_tdata[i] <= random_word();
    rec_tkeep[i] <= 16'($urandom());
    rec_tlast[i] <= 1'($urandom());
    rec_tag[i] <= 24'($urandom());
    rec_commit[i] <= 1'($urandom());
    if (current[i] != null) begin
      r = current[i];
      if (wait_count[i] > 0) begin
        wait_count[i]--;
      end else if (beat_index[i] < 0 && cycle + 1 < r.offer_cycle) begin
        wait_count[i] = 0;
      end else if (lane_gap_pct > 0 && !rec_tvalid[i] && $urandom_range(99, 0) < lane_gap_pct) begin
        wait_count[i] = 0;
      end else if (beat_index[i] < 0) begin
        rec_tvalid[i] <= 1'b1;
        rec_tdata[i] <= r.descriptor;
        rec_tlast[i] <= (r.sent_beats == 0);
        rec_tag[i] <= r.tag;
        rec_commit[i] <= r.commit;
      end else begin
        rec_tvalid[i] <= 1'b1;
        rec_tdata[i] <= r.data[beat_index[i]];
        rec_tkeep[i] <= r.keep[beat_index[i]];
        rec_tlast[i] <= (beat_index[i] == r.sent_beats - 1);
      end
    end
  endfunction

  // Drive one acknowledgment for the next cycle
  function automatic void drive_ack();
    int candidates[$];
    int pick;
    ack_valid <= 1'b0;
    ack_seg_id <= 4'($urandom());
    if (forced_ack_q.size() > 0) begin
      ack_valid <= 1'b1;
      ack_seg_id <= 4'(forced_ack_q.pop_front());
    end else if (ack_auto) begin
      foreach (seg_q[k]) begin
        if (!seg_q[k].ack_sent && int'(cycle - seg_q[k].due) >= 0) candidates.push_back(k);
      end
      if (candidates.size() > 0) begin
        pick = candidates[$urandom_range(candidates.size() - 1, 0)];
        seg_q[pick].ack_sent = 1;
        ack_valid <= 1'b1;
        ack_seg_id <= seg_q[pick].id;
      end
    end
  endfunction

  function automatic logic ready_pattern(input int mode, input int pct);
    case (mode)
      0: return 1'b1;
      1: return 1'($urandom_range(99, 0) < pct);
      2: return cycle[0];
      default: return 1'b0;
    endcase
  endfunction

  // Hold the design's assertions until the first core reset has acted
  // Every register may start at any value, reset registers too, and the
  // core reset reaches a lane unit through the synchronizer and two more
  // registers. Eight core edges with the reset input low cover that.
  initial begin : assertion_start
    int low_edges;
    $assertoff;
    low_edges = 0;
    while (low_edges < 8) begin
      @(posedge core_clk);
      low_edges = core_rst_n === 1'b0 ? low_edges + 1 : 0;
    end
    $asserton;
  end

  // Core-side monitors and drivers
  always @(posedge core_clk) begin
    cycle++;
    if (cycle - test_start_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d cycles", watchdog_cycles));
      $display("BENCH FAIL: watchdog");
      $finish;
    end

    // Note the core cycle of each write data handshake
    // cfg_clk is already high here on a cfg_clk edge, because both clocks
    // change in one step of the clock process.
    if (cfg_clk && csr_wvalid && csr_wready) begin
      csr_w_cycle = cycle;
      csr_w_time = $realtime;
    end

    if (!core_rst_n) begin
      core_reset_cycles++;
      scoreboard_clear();
      core_enable_expected = 0;
      if (checking && core_reset_cycles > core_reset_grace) begin
        for (int i = 0; i < 4; i++) begin
          if (rec_tready[i]) fail($sformatf("rec%0d_tready 1 on core_clk edge %0d of a core reset, expected 0", i, core_reset_cycles));
        end
        if (flush_tvalid) fail($sformatf("flush_tvalid 1 on core_clk edge %0d of a core reset, expected 0", core_reset_cycles));
        if (rel_valid != '0) fail($sformatf("rel_valid %h on core_clk edge %0d of a core reset, expected 0", rel_valid, core_reset_cycles));
      end
      for (int i = 0; i < 4; i++) begin
        rec_tvalid[i] <= 1'b0;
      end
      ack_valid <= 1'b0;
      flush_tready <= 1'b1;
      rel_ready <= !rel_ready_low_in_reset;
    end else if (checking) begin
      core_reset_cycles = 0;

      // Check releases
      if (release_stalled) begin
        if (rel_valid != held_rel_valid) fail("rel_valid changed while rel_ready was low");
        for (int k = 0; k < 4; k++) begin
          if (held_rel_valid[k] && rel_tag[24*k +: 24] != held_rel_tag[24*k +: 24]) fail("rel_tag changed while rel_ready was low");
        end
      end
      if (rel_valid != '0 && rel_ready) take_release();
      release_stalled = (rel_valid != '0) && !rel_ready;
      held_rel_valid = rel_valid;
      held_rel_tag = rel_tag;

      // Take acknowledgments
      if (ack_valid) take_ack(ack_seg_id);

      // Check egress beats
      if (flush_stalled) begin
        if (!flush_tvalid) fail("flush_tvalid dropped before the beat was accepted");
        if (flush_tdata != held_tdata || flush_tkeep != held_tkeep || flush_tlast != held_tlast) fail("flush beat changed before it was accepted");
        if (flush_seg_id != held_seg_id || flush_start_lsn != held_start_lsn || flush_length != held_length) fail("flush fields changed before the beat was accepted");
      end
      if (flush_tvalid && flush_tready) flush_beat();
      flush_stalled = flush_tvalid && !flush_tready;
      held_tdata = flush_tdata;
      held_tkeep = flush_tkeep;
      held_tlast = flush_tlast;
      held_seg_id = flush_seg_id;
      held_start_lsn = flush_start_lsn;
      held_length = flush_length;

      // Check enable on the record inputs
      for (int i = 0; i < 4; i++) begin
        if (!core_enable_expected && !tready_check_off && rec_tready[i]) fail($sformatf("rec%0d_tready high while disabled", i));
      end

      // Drive the next cycle
      for (int i = 0; i < 4; i++) begin
        host_lane(i);
      end
      drive_ack();
      if (ack_with_last && flush_tvalid && flush_tlast && !flush_tready) begin
        ack_valid <= 1'b1;
        ack_seg_id <= flush_seg_id;
        ack_with_last = 0;
        flush_tready <= 1'b1;
      end else begin
        flush_tready <= ready_pattern(flush_ready_mode, flush_ready_pct);
      end
      rel_ready <= ready_pattern(rel_ready_mode, rel_ready_pct);
      if (window_open) window_cycles++;
    end
  end

  // Sample register handshakes before the edge
  // Tasks read these flags after the cfg edge, because Verilator resumes a
  // waiting task after the edge's nonblocking updates.
  always @(posedge cfg_clk) begin
    csr_aw_taken = csr_awvalid && csr_awready;
    csr_w_taken = csr_wvalid && csr_wready;
    csr_b_taken = csr_bvalid && csr_bready;
    csr_b_resp = csr_bresp;
    csr_ar_taken = csr_arvalid && csr_arready;
    csr_r_taken = csr_rvalid && csr_rready;
    csr_r_data = csr_rdata;
    csr_r_resp = csr_rresp;
  end

  // Check the register port during a cfg reset
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_reset_cycles++;
      if (checking && cfg_reset_cycles > cfg_reset_grace) begin
        if (csr_awready || csr_wready || csr_arready) fail($sformatf("awready %b, wready %b, arready %b on cfg_clk edge %0d of a cfg reset, expected 0", csr_awready, csr_wready, csr_arready, cfg_reset_cycles));
        if (csr_bvalid || csr_rvalid) fail($sformatf("bvalid %b, rvalid %b on cfg_clk edge %0d of a cfg reset, expected 0", csr_bvalid, csr_rvalid, cfg_reset_cycles));
        if (csr_irq) fail($sformatf("csr_irq 1 on cfg_clk edge %0d of a cfg reset, expected 0", cfg_reset_cycles));
      end
    end else begin
      cfg_reset_cycles = 0;
    end
  end

  // Clocks from one time base
  initial begin : clock_core_cfg
    real period;
    real half;
    period = 0.943;
    void'($value$plusargs("period_ns=%f", period));
    half = period / 2.0;
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(half);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(half);
      core_clk = 1'b0;
    end
  end

  initial begin : clock_tap
    tap_tck = 1'b0;
    #(7.31);
    forever begin
      #(10.0);
      tap_tck = ~tap_tck;
    end
  end

  // Register access
  task automatic csr_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp, input logic [3:0] strb = 4'hF, input int order = 0);
    bit aw_pending;
    bit w_pending;
    int aw_delay;
    int w_delay;
    aw_pending = 1;
    w_pending = 1;
    aw_delay = (order == 2) ? 3 : 0;
    w_delay = (order == 1) ? 3 : 0;
    resp = 2'bxx;
    while (aw_pending || w_pending) begin
      csr_awvalid <= aw_pending && aw_delay == 0;
      csr_awaddr <= addr;
      csr_wvalid <= w_pending && w_delay == 0;
      csr_wdata <= data;
      csr_wstrb <= strb;
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        csr_awvalid <= 1'b0;
        csr_wvalid <= 1'b0;
        csr_abort = 1;
        return;
      end
      if (csr_aw_taken) aw_pending = 0;
      if (csr_w_taken) w_pending = 0;
      if (aw_delay > 0) aw_delay--;
      if (w_delay > 0) w_delay--;
    end
    csr_awvalid <= 1'b0;
    csr_wvalid <= 1'b0;
    do begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        csr_abort = 1;
        return;
      end
    end while (!csr_b_taken);
    resp = csr_b_resp;
  endtask

  task automatic csr_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    data = 'x;
    resp = 2'bxx;
    csr_arvalid <= 1'b1;
    csr_araddr <= addr;
    do begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        csr_arvalid <= 1'b0;
        csr_abort = 1;
        return;
      end
    end while (!csr_ar_taken);
    csr_arvalid <= 1'b0;
    do begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        csr_abort = 1;
        return;
      end
    end while (!csr_r_taken);
    data = csr_r_data;
    resp = csr_r_resp;
  endtask

  // Write and expect OKAY
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    csr_write(addr, data, resp);
    if (resp != RESP_OKAY) fail($sformatf("write of %h returned %b", addr, resp));
    if (addr == REG_START_LSN_LO) start_lsn_reg[31:4] = data[31:4];
    if (addr == REG_START_LSN_HI) start_lsn_reg[39:32] = data[7:0];
  endtask

  // Read and expect OKAY
  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    csr_read(addr, data, resp);
    if (resp != RESP_OKAY) fail($sformatf("read of %h returned %b", addr, resp));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
  endtask

  task automatic reg_read_lsn(input logic [11:0] addr, output logic [39:0] lsn);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(addr, low);
    reg_read(addr + 12'd4, high);
    lsn = {high[7:0], low};
  endtask

  // Enable the core and start the scoreboard at START_LSN
  task automatic enable_core();
    scoreboard_start(start_lsn_reg);
    core_enable_expected = 1;
    reg_write(REG_CTRL, 32'h1);
  endtask

  // Wait on core cycles
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Reset pulses at minimum or given length
  task automatic core_reset(input int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (length) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset(input int length);
    @(negedge core_clk);
    cfg_rst_n = 1'b0;
    start_lsn_reg = '0;
    repeat (length) @(posedge cfg_clk);
    @(negedge core_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic tap_reset();
    @(negedge tap_tck);
    tap_trst_n = 1'b0;
    repeat (2) @(posedge tap_tck);
    @(negedge tap_tck);
    tap_trst_n = 1'b1;
  endtask

  // TAP access
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    tdo = 1'b0;
    if (tap_abort) return;
    @(negedge tap_tck);
    if (!tap_trst_n) begin
      tap_abort = 1;
      return;
    end
    tap_tms <= tms;
    tap_tdi <= tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_idle(input int count);
    logic tdo;
    repeat (count) tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_to_reset();
    logic tdo;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int k = 0; k < 4; k++) begin
      tap_step(k == 3, code[k], tdo);
      captured[k] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int k = 0; k < length; k++) begin
      tap_step(k == length - 1, data_in[k], tdo);
      data_out[k] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // Reset every domain and configure
  task automatic bring_up(input logic [39:0] start_lsn, input logic [15:0] seal_timer, input logic [3:0] irq_enable);
    checking = 0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    core_cycles(50);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    scoreboard_clear();
    start_lsn_reg = '0;
    checking = 1;
    core_cycles(8);
    if (start_lsn != '0) begin
      reg_write(REG_START_LSN_LO, start_lsn[31:0]);
      reg_write(REG_START_LSN_HI, {24'd0, start_lsn[39:32]});
    end
    if (seal_timer != 16'h0400) reg_write(REG_SEAL_TIMER, {16'd0, seal_timer});
    if (irq_enable != '0) reg_write(REG_IRQ_ENABLE, {28'd0, irq_enable});
    enable_core();
    phase($sformatf("enabled at LSN %h", start_lsn));
  endtask

  // Stop traffic, seal, acknowledge everything and compare the registers
  task automatic drain_and_check();
    logic [31:0] value;
    logic [39:0] lsn;
    int guard;
    phase("draining");
    for (int i = 0; i < 4; i++) begin
      lane_mode[i] = 0;
    end
    guard = 0;
    while ((current[0] != null || current[1] != null || current[2] != null || current[3] != null ||
            send_q[0].size() + send_q[1].size() + send_q[2].size() + send_q[3].size() > 0) && guard < 40000) begin
      core_cycles(1);
      guard++;
    end
    flush_ready_mode = 0;
    rel_ready_mode = 0;
    ack_auto = 1;
    ack_delay_min = 0;
    ack_delay_max = 8;
    foreach (seg_q[k]) begin
      if (!seg_q[k].ack_sent) seg_q[k].due = cycle;
    end
    guard = 0;
    while ((expect_q[0].size() + expect_q[1].size() + expect_q[2].size() + expect_q[3].size() > 0 ||
            seg_open || seg_q.size() > 0 || commit_q.size() > 0) && guard < 60) begin
      core_cycles(60);
      reg_write(REG_COMMAND, CMD_SEAL);
      guard++;
    end
    core_cycles(100);
    for (int i = 0; i < 4; i++) begin
      if (expect_q[i].size() > 0) fail($sformatf("lane %0d: %0d accepted records never reached the log", i, expect_q[i].size()));
    end
    if (seg_q.size() > 0) fail($sformatf("%0d segments not durable after draining", seg_q.size()));
    if (commit_q.size() > 0) fail($sformatf("%0d commit tags never released", commit_q.size()));
    phase($sformatf("drained: %0d records, %0d segments, %0d releases, log at %h", count_records, count_segments, count_releases, log_lsn));

    // Compare counters and pointers with the traffic
    reg_expect(REG_RECORD_COUNT, count_records);
    reg_expect(REG_SEGMENT_COUNT, count_segments);
    reg_expect(REG_RELEASE_COUNT, count_releases);
    reg_expect(REG_ACK_ERROR_COUNT, count_ack_errors);
    reg_read(REG_FRAME_ERROR_COUNT, value);
    if (value < count_frame_errors || value > count_frame_errors + count_cut_records) fail($sformatf("FRAME_ERROR_COUNT %0d, expected %0d plus at most %0d cut records", value, count_frame_errors, count_cut_records));
    reg_read_lsn(REG_TAIL_LSN_LO, lsn);
    if (lsn != log_lsn) fail($sformatf("TAIL_LSN %h, log at %h", lsn, log_lsn));
    reg_read_lsn(REG_FLUSHED_LSN_LO, lsn);
    if (lsn != log_lsn) fail($sformatf("FLUSHED_LSN %h, log at %h", lsn, log_lsn));
    reg_read_lsn(REG_DURABLE_LSN_LO, lsn);
    if (lsn != durable_lsn) fail($sformatf("DURABLE_LSN %h, expected %h", lsn, durable_lsn));
    reg_expect(REG_STATUS, {20'd0, next_seg_id, 1'b0, 1'b1, 1'b1, 3'b000, 1'b0, 1'b1}, 32'h0000_0F63);
    reg_read(REG_ERROR, value);
    if (value[0] != error_ack) fail($sformatf("ERROR.ACK %b, expected %b", value[0], error_ack));
    if (value[1] != error_frame && !(count_cut_records > 0 && value[1])) fail($sformatf("ERROR.FRAME %b, expected %b", value[1], error_frame));
    if (value[2] != error_length) fail($sformatf("ERROR.LENGTH %b, expected %b", value[2], error_length));
    if (value[3]) fail("ERROR.MBIST set");
  endtask

  // Wait until a lane has no record in hand
  task automatic wait_lane_idle(input int lane);
    while (current[lane] != null || send_q[lane].size() > 0) core_cycles(1);
  endtask

  task automatic set_traffic(input int mode, input int fixed_len, input int commit_pct);
    for (int i = 0; i < 4; i++) begin
      lane_fixed_len[i] = fixed_len;
      lane_commit_pct = commit_pct;
      lane_mode[i] = mode;
    end
  endtask

  // Sustained workload at full rate
  task automatic test_virus_workload();
    real figure;
    bring_up(40'h00_0000_0000, 16'h0400, 4'h0);
    lane_max_len = 4096;
    lane_hole_pct = 10;
    ack_auto = 1;
    ack_delay_min = 4;
    ack_delay_max = 200;
    set_traffic(1, 0, 100);
    phase("all lanes at full rate, every record a commit");
    core_cycles(1500);
    window_flush_bytes = 0;
    window_cycles = 0;
    window_open = 1;
    phase("measurement window open");
    core_cycles(12000);
    window_open = 0;

    // Valid flush bytes (tkeep) accepted in the window over the window's core cycles
    figure = real'(window_flush_bytes) / real'(window_cycles);
    phase($sformatf("%0d valid bytes in %0d cycles", window_flush_bytes, window_cycles));
    $display("FIGURE flush_bytes_per_cycle %0.2f", figure);
    if (figure < 60.0) fail($sformatf("flush_bytes_per_cycle %0.2f below 60.0", figure));
    drain_and_check();
  endtask

  // Grant rate for 32-byte records from an odd unit
  task automatic test_odd32();
    real figure;
    logic [39:0] tail;
    int units;
    bring_up(40'h00_0000_0000, 16'h0400, 4'h0);
    ack_auto = 1;
    ack_delay_min = 4;
    ack_delay_max = 60;
    send_q[0].push_back(make_record(0, 16, 1'b0, 0));
    wait_lane_idle(0);
    core_cycles(40);
    phase("48-byte record placed, 32-byte records on all lanes");
    set_traffic(2, 0, 50);
    core_cycles(600);
    window_grants = 0;
    window_cycles = 0;
    window_open = 1;
    core_cycles(4000);
    window_open = 0;

    // Descriptors accepted on the four inputs in the window over the window's core cycles
    figure = real'(window_grants) / real'(window_cycles);
    phase($sformatf("%0d records in %0d cycles", window_grants, window_cycles));
    $display("FIGURE grants_per_cycle %0.3f", figure);
    if (figure < 1.9) fail($sformatf("grants_per_cycle %0.3f below 1.9", figure));

    // Align 256-byte records on every lane
    phase("256-byte records on all lanes, seal timer 4");
    reg_write(REG_SEAL_TIMER, 32'd4);
    set_traffic(2, 224, 50);
    core_cycles(2000);

    // Hand the split records to lanes 1 and 3
    // From unit 3 the records of lanes 0 and 2 cross a stripe edge and go out
    // as two single-unit transfers. One record on lane 0 moves the tail to
    // unit 1 of a stripe, so lanes 1 and 3 get the split records.
    set_traffic(0, 0, 50);
    for (int i = 0; i < 4; i++) begin
      wait_lane_idle(i);
    end
    core_cycles(40);
    reg_write(REG_SEAL_TIMER, 32'h400);
    reg_read_lsn(REG_TAIL_LSN_LO, tail);
    units = 2 + int'(2'(2'd3 - tail[5:4]));
    send_q[0].push_back(make_record(0, 16 * (units - 2), 1'b0, 0));
    wait_lane_idle(0);
    core_cycles(40);
    reg_read_lsn(REG_TAIL_LSN_LO, tail);
    phase($sformatf("32-byte records on all lanes from unit %0d of a stripe", tail[5:4]));
    set_traffic(2, 0, 50);
    core_cycles(600);
    window_grants = 0;
    window_cycles = 0;
    window_open = 1;
    core_cycles(2000);
    window_open = 0;
    figure = real'(window_grants) / real'(window_cycles);
    phase($sformatf("%0d records in %0d cycles with lanes 1 and 3 on split records", window_grants, window_cycles));
    if (figure < 1.9) fail($sformatf("%0.3f grants a cycle with lanes 1 and 3 on split records, below 1.9", figure));
    drain_and_check();
  endtask

  // Acknowledgment to release without contention
  task automatic test_ack_release();
    int count;
    bit done;
    wla_segment segment;
    bring_up(40'h00_0000_0400, 16'h0000, 4'h0);
    ack_auto = 0;
    max_ack_release = 0;
    for (int round = 0; round < 8; round++) begin
      count = (round % 4) + 1;
      for (int k = 0; k < count; k++) begin
        send_q[(round + k) % 4].push_back(make_record((round + k) % 4, $urandom_range(100, 0), 1'b1, 0));
      end
      for (int i = 0; i < 4; i++) begin
        wait_lane_idle(i);
      end
      core_cycles(40);
      reg_write(REG_COMMAND, CMD_SEAL);
      done = 0;
      while (!done) begin
        core_cycles(1);
        done = (seg_q.size() > 0) && !seg_open;
      end
      core_cycles(30);
      if (commit_q.size() != count) fail($sformatf("%0d commit records waiting, expected %0d", commit_q.size(), count));
      segment = seg_q[0];
      forced_ack_q.push_back(int'(segment.id));
      segment.ack_sent = 1;
      core_cycles(30);
      if (commit_q.size() != 0) fail("tags not released within 30 cycles of the acknowledgment");
      phase($sformatf("round %0d: %0d tags, worst latency so far %0d", round, count, max_ack_release));
    end

    // Edges from ack_valid sampled high to rel_valid sampled with the tag, worst over all tags
    $display("FIGURE ack_release_cycles %0d", max_ack_release);
    if (max_ack_release > 6) fail($sformatf("ack_release_cycles %0d above 6", max_ack_release));
    drain_and_check();
  endtask

  // Traffic across the LSN wrap
  task automatic test_lsn_wrap();
    bring_up(40'hFF_FFFF_B000, 16'h0400, 4'h0);
    lane_max_len = 2048;
    ack_auto = 1;
    ack_delay_min = 2;
    ack_delay_max = 150;
    set_traffic(1, 0, 60);
    phase("traffic from 20 KB below the wrap");
    core_cycles(2500);
    drain_and_check();
    if (!wrapped) fail("log never crossed the wrap");
    phase($sformatf("log ends at %h", log_lsn));
  endtask

  // Timer seal next to slow and long records
  task automatic test_timer_long();
    wla_record late;
    wla_record short_records[$];
    wla_record long_record;
    int unsigned start;
    bring_up(40'h00_0000_1000, 16'd64, 4'h0);
    ack_auto = 1;
    ack_delay_min = 2;
    ack_delay_max = 10;

    // Stale boundary stripe
    phase("32-byte record, timer seal, late payload in the next segment");
    send_q[0].push_back(make_record(0, 0, 1'b1, 0));
    wait_lane_idle(0);
    core_cycles(90);
    late = make_record(1, 32, 1'b1, 0);
    late.first_delay = 300;
    send_q[1].push_back(late);
    wait_lane_idle(1);
    core_cycles(200);
    if (count_segments < 2) fail("segment after the late payload not flushed");

    // Long record after a timer seal
    for (int offset = 56; offset <= 72; offset += 4) begin
      phase($sformatf("long record %0d cycles after the first short_records record", offset));
      short_records.delete();
      for (int k = 0; k < 3; k++) begin
        short_records.push_back(make_record(0, $urandom_range(40, 0), 1'b1, 0));
        send_q[0].push_back(short_records[k]);
      end
      wait_lane_idle(0);
      start = short_records[0].accept_cycle;
      while (int'(cycle - start) < offset) core_cycles(1);
      long_record = make_record(2, MAX_PAYLOAD, 1'b1, 0);
      long_record.beat_gap = 1;
      send_q[2].push_back(long_record);
      wait_lane_idle(2);
      for (int k = 0; k < 3; k++) begin
        if (!release_cycle.exists(int'(short_records[k].tag))) fail($sformatf("tag %h not released while the long record streamed", short_records[k].tag));
        else if (release_cycle[int'(short_records[k].tag)] > long_record.done_cycle) fail($sformatf("tag %h waited for the long record", short_records[k].tag));
        else if (int'(release_cycle[int'(short_records[k].tag)] - start) > 400) fail($sformatf("tag %h released %0d cycles after its record", short_records[k].tag, release_cycle[int'(short_records[k].tag)] - start));
      end
      core_cycles(200);
    end

    // One lane alone, so that its own undone ring gates the flush
    // An 80-byte record and two short ones, with the lane idle in between.
    // The short records are granted while the long one still streams, and
    // three records a round move the long one through every ring position.
    reg_write(REG_SEAL_TIMER, 32'd4);
    for (int lane = 0; lane < 4; lane++) begin
      phase($sformatf("lane %0d alone: an 80-byte record and two short ones, seal timer 4", lane));
      for (int round = 0; round < 16; round++) begin
        send_q[lane].push_back(make_record(lane, 48, 1'b0, 0));
        send_q[lane].push_back(make_record(lane, 0, 1'b0, 0));
        send_q[lane].push_back(make_record(lane, 0, 1'b0, 0));
        wait_lane_idle(lane);
        core_cycles(40);
      end
    end
    drain_and_check();
  endtask

  // Acknowledgments that must be ignored
  task automatic test_ack_errors();
    logic [39:0] lsn;
    logic [31:0] value;
    wla_segment segment;
    bring_up(40'h00_0000_0000, 16'h0000, 4'h1);
    ack_auto = 0;

    // Unknown ID
    phase("acknowledgment of an unused ID");
    forced_ack_q.push_back(5);
    core_cycles(10);
    reg_expect(REG_ACK_ERROR_COUNT, 1);
    reg_expect(REG_ERROR, 32'h1, 32'hF);
    core_cycles(4);
    if (!csr_irq) fail("csr_irq low with ERROR.ACK enabled");
    reg_write(REG_ERROR, 32'h1);
    core_cycles(4);
    if (csr_irq) fail("csr_irq high after ERROR was cleared");

    // Open segment
    phase("acknowledgment of the open segment");
    for (int i = 0; i < 4; i++) begin
      send_q[i].push_back(make_record(i, 100 + 40 * i, 1'b1, 0));
    end
    for (int i = 0; i < 4; i++) begin
      wait_lane_idle(i);
    end
    core_cycles(40);
    reg_expect(REG_STATUS, 32'h0, 32'hF00);
    forced_ack_q.push_back(0);
    core_cycles(10);

    // Streaming segment
    phase("acknowledgment while the segment streams");
    flush_ready_mode = 3;
    reg_write(REG_COMMAND, CMD_SEAL);
    while (!flush_tvalid) core_cycles(1);
    forced_ack_q.push_back(0);
    core_cycles(10);
    flush_ready_mode = 0;
    core_cycles(2);
    flush_ready_mode = 3;
    core_cycles(6);
    forced_ack_q.push_back(0);
    core_cycles(6);
    flush_ready_mode = 0;
    while (seg_q.size() == 0) core_cycles(1);
    reg_read_lsn(REG_DURABLE_LSN_LO, lsn);
    if (lsn != 40'd0) fail($sformatf("DURABLE_LSN moved to %h on ignored acknowledgments", lsn));
    if (commit_q.size() != 4) fail("commit records released on ignored acknowledgments");

    // Good then duplicate
    phase("good and duplicate acknowledgments");
    segment = seg_q[0];
    forced_ack_q.push_back(0);
    forced_ack_q.push_back(0);
    core_cycles(20);

    // Out of order, held until the predecessor
    phase("out-of-order acknowledgments");
    for (int round = 0; round < 2; round++) begin
      send_q[round].push_back(make_record(round, 64, 1'b1, 0));
      wait_lane_idle(round);
      core_cycles(40);
      reg_write(REG_COMMAND, CMD_SEAL);
      while (seg_q.size() < round + 1 || seg_open) core_cycles(1);
    end
    forced_ack_q.push_back(int'(seg_q[1].id));
    seg_q[1].ack_sent = 1;
    core_cycles(20);
    reg_read_lsn(REG_DURABLE_LSN_LO, lsn);
    if (lsn != durable_lsn) fail($sformatf("DURABLE_LSN %h, expected %h while the predecessor is open", lsn, durable_lsn));
    if (commit_q.size() != 2) fail("a release passed an unacknowledged segment");
    forced_ack_q.push_back(int'(seg_q[0].id));
    seg_q[0].ack_sent = 1;
    core_cycles(20);

    // Same cycle as the last beat
    phase("acknowledgment in the cycle of its segment's last beat");
    send_q[2].push_back(make_record(2, 16, 1'b1, 0));
    wait_lane_idle(2);
    core_cycles(40);
    flush_ready_mode = 3;
    ack_with_last = 1;
    reg_write(REG_COMMAND, CMD_SEAL);
    while (ack_with_last) core_cycles(1);
    flush_ready_mode = 0;
    core_cycles(20);

    // acknowledge that segment again so that the watermark can pass it
    forced_ack_q.push_back(int'(seg_q[seg_q.size() - 1].id));
    seg_q[seg_q.size() - 1].ack_sent = 1;
    core_cycles(20);

    // Cycle after the last beat
    phase("acknowledgment in the cycle after its segment's last beat");
    send_q[3].push_back(make_record(3, 48, 1'b1, 0));
    wait_lane_idle(3);
    core_cycles(40);
    ack_after_last = 1;
    reg_write(REG_COMMAND, CMD_SEAL);
    while (ack_after_last) core_cycles(1);
    core_cycles(20);
    if (commit_q.size() != 0) fail("acknowledgment in the cycle after the last beat was not taken");
    phase($sformatf("%0d acknowledgment errors expected", count_ack_errors));
    reg_expect(REG_ACK_ERROR_COUNT, count_ack_errors);
    if (!csr_irq) fail("csr_irq low after acknowledgment errors");
    drain_and_check();
  endtask

  // Full commit FIFO, random ready patterns, framing errors
  task automatic test_backpressure();
    logic [31:0] value;
    int unsigned last;
    bring_up(40'h00_0000_0000, 16'h0100, 4'h0);

    // Fill the commit FIFO
    phase("32-byte commit records without acknowledgments");
    ack_auto = 0;
    set_traffic(2, 0, 100);
    last = 0;
    while (int'(cycle - last) < 400) begin
      core_cycles(50);
      for (int i = 0; i < 4; i++) begin
        if (lane_last_accept[i] > last) last = lane_last_accept[i];
      end
    end
    reg_expect(REG_RECORD_COUNT, 32'd1024);
    reg_expect(REG_RELEASE_COUNT, 32'd0);
    phase($sformatf("grants stopped at %0d commit records", count_records));
    ack_auto = 1;
    ack_delay_min = 0;
    ack_delay_max = 100;
    foreach (seg_q[k]) begin
      seg_q[k].due = cycle + $urandom_range(100, 0);
    end
    core_cycles(1500);

    // Random ready and framing errors
    phase("random ready on flush and release, framing errors and cut lengths");
    set_traffic(1, 0, 50);
    lane_max_len = 1024;
    lane_frame_pct = 15;
    lane_cut_pct = 2;
    lane_gap_pct = 10;
    flush_ready_mode = 1;
    flush_ready_pct = 60;
    rel_ready_mode = 1;
    rel_ready_pct = 50;
    core_cycles(5000);
    lane_frame_pct = 0;
    lane_cut_pct = 0;
    drain_and_check();
  endtask

  // Register reset values, access types and the AXI4-Lite port
  task automatic test_registers();
    logic [31:0] value;
    logic [1:0] resp;
    logic [11:0] unmapped [6];
    bring_up(40'h00_0000_0000, 16'h0400, 4'h0);

    // Reset values before enable
    phase("reset values");
    core_reset(16);
    cfg_reset(8);
    core_cycles(10);
    reg_expect(REG_ID, 32'h5741_0001);
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_SEAL_TIMER, 32'h0000_0400);
    reg_expect(REG_IRQ_ENABLE, 32'h0);
    reg_expect(REG_START_LSN_LO, 32'h0);
    reg_expect(REG_START_LSN_HI, 32'h0);
    reg_expect(REG_COMMAND, 32'h0);
    reg_expect(REG_STATUS, 32'h0, 32'h0000_001F);
    reg_expect(REG_ERROR, 32'h0);
    reg_expect(REG_RECORD_COUNT, 32'h0);
    reg_expect(REG_SEGMENT_COUNT, 32'h0);
    reg_expect(REG_ACK_ERROR_COUNT, 32'h0);
    reg_expect(REG_FRAME_ERROR_COUNT, 32'h0);
    reg_expect(REG_RELEASE_COUNT, 32'h0);
    reg_expect(REG_MBIST_FAIL_LO, 32'h0);
    reg_expect(REG_MBIST_FAIL_HI, 32'h0);

    // Unmapped addresses
    phase("unmapped addresses");
    unmapped = '{12'h01C, 12'h028, 12'h048, 12'h064, 12'h078, 12'hFFC};
    foreach (unmapped[k]) begin
      csr_read(unmapped[k], value, resp);
      if (resp != RESP_SLVERR || value != 32'h0) fail($sformatf("read of unmapped %h: %b %h", unmapped[k], resp, value));
      csr_write(unmapped[k], 32'hFFFF_FFFF, resp);
      if (resp != RESP_SLVERR) fail($sformatf("write of unmapped %h: %b", unmapped[k], resp));
    end
    reg_expect(REG_SEAL_TIMER, 32'h0000_0400);
    reg_expect(REG_IRQ_ENABLE, 32'h0);

    // Field widths and read-only registers
    phase("field widths and read-only registers");
    reg_write(REG_SEAL_TIMER, 32'hFFFF_FFFF);
    reg_expect(REG_SEAL_TIMER, 32'h0000_FFFF);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_000F);
    reg_write(REG_START_LSN_LO, 32'hFFFF_FFFF);
    reg_expect(REG_START_LSN_LO, 32'hFFFF_FFF0);
    reg_write(REG_START_LSN_HI, 32'hFFFF_FFFF);
    reg_expect(REG_START_LSN_HI, 32'h0000_00FF);
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'h5741_0001);
    reg_write(REG_RECORD_COUNT, 32'h55);
    reg_expect(REG_RECORD_COUNT, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h0, 32'h0000_001F);

    // Byte strobes
    phase("byte strobes");
    reg_write(REG_SEAL_TIMER, 32'h0000_1234);
    csr_write(REG_SEAL_TIMER, 32'h0000_ABCD, resp, 4'b0001);
    reg_expect(REG_SEAL_TIMER, 32'h0000_12CD);
    csr_write(REG_SEAL_TIMER, 32'h0000_ABCD, resp, 4'b0010);
    reg_expect(REG_SEAL_TIMER, 32'h0000_ABCD);
    csr_write(REG_SEAL_TIMER, 32'h0000_0000, resp, 4'b0000);
    reg_expect(REG_SEAL_TIMER, 32'h0000_ABCD);

    // Address and data order
    phase("write address and data in both orders");
    csr_write(REG_IRQ_ENABLE, 32'h5, resp, 4'hF, 1);
    reg_expect(REG_IRQ_ENABLE, 32'h5);
    csr_write(REG_IRQ_ENABLE, 32'hA, resp, 4'hF, 2);
    reg_expect(REG_IRQ_ENABLE, 32'hA);
    csr_write(REG_IRQ_ENABLE, 32'h0, resp, 4'hF, 0);
    reg_expect(REG_IRQ_ENABLE, 32'h0);

    // Read and write together
    phase("read and write in the same cycle");
    reg_write(REG_SEAL_TIMER, 32'h0000_0400);
    read_with_write();
    phase("second read address while a response waits");
    reg_write(REG_SEAL_TIMER, 32'h0000_0555);
    read_behind_held_response();
    reg_write(REG_START_LSN_LO, 32'h0);
    reg_write(REG_START_LSN_HI, 32'h0);

    // Counters against traffic
    phase("counters against traffic");
    enable_core();
    reg_expect(REG_CTRL, 32'h1);
    ack_auto = 1;
    ack_delay_min = 0;
    ack_delay_max = 40;
    lane_max_len = 512;
    set_traffic(1, 0, 50);
    core_cycles(1500);
    drain_and_check();

    // Clear command
    phase("COMMAND.CLEAR");
    reg_write(REG_COMMAND, CMD_CLEAR);
    count_records = 0;
    count_segments = 0;
    count_releases = 0;
    count_ack_errors = 0;
    count_frame_errors = 0;
    core_cycles(4);
    reg_expect(REG_RECORD_COUNT, 32'h0);
    reg_expect(REG_SEGMENT_COUNT, 32'h0);
    reg_expect(REG_RELEASE_COUNT, 32'h0);

    // Error events on both cfg phases
    phase("acknowledgment errors on both cfg phases");
    for (int parity = 0; parity < 2; parity++) begin
      @(posedge cfg_clk);
      core_cycles(parity);
      for (int k = 0; k < 7; k++) begin
        forced_ack_q.push_back(15 - k);
      end
      core_cycles(20);
    end
    reg_expect(REG_ACK_ERROR_COUNT, 32'd14);

    // Error flags and interrupt
    phase("ERROR write-one-to-clear and csr_irq");
    if (csr_irq) fail("csr_irq high with IRQ_ENABLE zero");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    core_cycles(4);
    if (!csr_irq) fail("csr_irq low with ERROR.ACK set and enabled");
    reg_write(REG_ERROR, 32'h0);
    reg_expect(REG_ERROR, 32'h1, 32'hF);
    reg_write(REG_ERROR, 32'hE);
    reg_expect(REG_ERROR, 32'h1, 32'hF);
    reg_write(REG_ERROR, 32'h1);
    reg_expect(REG_ERROR, 32'h0, 32'hF);
    error_ack = 0;
    core_cycles(4);
    if (csr_irq) fail("csr_irq high after ERROR.ACK was cleared");

    // Seal command
    phase("COMMAND.SEAL");
    reg_write(REG_SEAL_TIMER, 32'h0);
    send_q[1].push_back(make_record(1, 20, 1'b1, 0));
    wait_lane_idle(1);
    core_cycles(100);
    if (count_segments != 0) fail("segment sealed with the timer off");
    reg_write(REG_COMMAND, CMD_SEAL);
    core_cycles(60);
    if (count_segments != 1) fail($sformatf("%0d segments after one COMMAND.SEAL", count_segments));
    reg_write(REG_COMMAND, CMD_SEAL);
    core_cycles(60);
    if (count_segments != 1) fail("empty segment sealed");

    // Error flags from each lane
    phase("length and framing errors from each lane");
    for (int i = 0; i < 4; i++) begin
      send_q[i].push_back(make_record(i, MAX_PAYLOAD + 1 + 8 * i, 1'b0, 0));
      wait_lane_idle(i);
      core_cycles(40);
      reg_expect(REG_ERROR, 32'h4, 32'h4);
      reg_write(REG_ERROR, 32'h6);
      error_length = 0;
      error_frame = 0;
      reg_expect(REG_ERROR, 32'h0, 32'h6);
      send_q[i].push_back(make_record(i, 64, 1'b0, 1 + i % 2));
      wait_lane_idle(i);
      core_cycles(40);
      reg_expect(REG_ERROR, 32'h2, 32'h6);
      reg_write(REG_ERROR, 32'h2);
      error_frame = 0;
    end

    // Disable and enable again
    phase("CTRL.ENABLE off and on");
    set_traffic(1, 0, 50);
    core_cycles(300);
    core_enable_expected = 0;
    tready_check_off = 1;
    reg_write(REG_CTRL, 32'h0);
    for (int i = 0; i < 4; i++) begin
      lane_mode[i] = 0;
    end
    core_cycles(20);
    reg_expect(REG_CTRL, 32'h0);
    core_cycles(600);
    tready_check_off = 0;
    core_cycles(200);
    reg_write(REG_START_LSN_LO, 32'h0010_0000);
    core_enable_expected = 1;
    reg_write(REG_CTRL, 32'h1);
    set_traffic(1, 0, 50);
    core_cycles(400);
    drain_and_check();
  endtask

  // Offer a second read address while the first response is held
  // The held response must keep its data until it is taken, and must carry
  // the data of its own address.
  task automatic read_behind_held_response();
    logic [31:0] held;
    int quiet;
    @(posedge cfg_clk);
    csr_rready <= 1'b0;
    csr_arvalid <= 1'b1;
    csr_araddr <= REG_ID;
    do @(posedge cfg_clk); while (!csr_rvalid);
    held = csr_rdata;
    csr_araddr <= REG_SEAL_TIMER;
    repeat (8) begin
      @(posedge cfg_clk);
      if (!csr_rvalid) fail("read response dropped before it was taken");
      if (csr_rdata !== held) fail($sformatf("held read response changed from %h to %h", held, csr_rdata));
    end
    if (held !== 32'h5741_0001) fail($sformatf("held read response gave %h, not the ID", held));
    csr_rready <= 1'b1;
    quiet = 0;
    while (quiet < 4) begin
      @(posedge cfg_clk);
      if (csr_ar_taken) csr_arvalid <= 1'b0;
      quiet = (!csr_arvalid && !csr_rvalid) ? quiet + 1 : 0;
    end
  endtask

  // Read and write one register in the same cycle
  task automatic read_with_write();
    bit read_taken;
    bit aw_taken;
    bit w_taken;
    bit same;
    bit read_done;
    bit write_done;
    logic [31:0] data;
    @(posedge cfg_clk);
    csr_arvalid <= 1'b1;
    csr_araddr <= REG_SEAL_TIMER;
    csr_awvalid <= 1'b1;
    csr_awaddr <= REG_SEAL_TIMER;
    csr_wvalid <= 1'b1;
    csr_wdata <= 32'h0000_0777;
    csr_wstrb <= 4'hF;
    read_taken = 0;
    aw_taken = 0;
    w_taken = 0;
    same = 0;
    read_done = 0;
    write_done = 0;
    while (!read_done || !write_done) begin
      @(posedge cfg_clk);
      if (csr_r_taken) begin
        read_done = 1;
        data = csr_r_data;
      end
      if (csr_b_taken) write_done = 1;
      if (csr_ar_taken) begin
        read_taken = 1;
        csr_arvalid <= 1'b0;
        same = !aw_taken && !w_taken && csr_aw_taken && csr_w_taken;
      end
      if (csr_aw_taken) begin
        aw_taken = 1;
        csr_awvalid <= 1'b0;
      end
      if (csr_w_taken) begin
        w_taken = 1;
        csr_wvalid <= 1'b0;
      end
    end
    if (same && data != 32'h0000_0400) fail($sformatf("read beside a write in one cycle returned %h, expected the old value", data));
    reg_expect(REG_SEAL_TIMER, 32'h0000_0777);
    if (same) phase("read and write taken in one cycle");
    else phase("read and write taken in different cycles");
  endtask

  // Poll STATUS until an MBIST run ends
  task automatic mbist_wait(output int busy_cycles, output bit started);
    logic [31:0] status;
    int unsigned first;
    int guard;
    started = 0;
    busy_cycles = 0;
    first = cycle;
    guard = 0;
    do begin
      reg_read(REG_STATUS, status);
      if (status[2] && !started) begin
        started = 1;
        first = cycle;
      end
      guard++;
    end while ((status[2] || (!started && guard < 20)) && guard < 1000);
    if (started) busy_cycles = int'(cycle - first);
  endtask

  task automatic mbist_expect_pass(input string how);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (!status[3] || !status[4]) fail($sformatf("MBIST by %s: STATUS %h, expected done and pass", how, status));
    reg_expect(REG_MBIST_FAIL_LO, 32'h0);
    reg_expect(REG_MBIST_FAIL_HI, 32'h0);
    reg_expect(REG_ERROR, 32'h0, 32'h8);
  endtask

  // MBIST by register and by TAP, TAP instructions
  task automatic test_mbist();
    int busy;
    bit started;
    logic [3:0] captured;
    logic [63:0] data_out;
    logic [31:0] status;
    bring_up(40'h00_0000_0000, 16'h0400, 4'h0);
    core_reset(16);
    core_cycles(10);

    // Register command
    phase("MBIST by COMMAND.MBIST");
    reg_write(REG_COMMAND, CMD_MBIST);
    mbist_wait(busy, started);
    if (!started) fail("MBIST_BUSY never seen after COMMAND.MBIST");
    if (busy < 2400 || busy > 3200) fail($sformatf("MBIST ran %0d cycles", busy));
    mbist_expect_pass("register");
    phase($sformatf("MBIST done in about %0d cycles", busy));

    // TAP identification and bypass
    phase("TAP IDCODE and BYPASS");
    tap_to_reset();
    tap_shift_dr(32, 64'h0, data_out);
    if (data_out[31:0] != 32'h1057_A001) fail($sformatf("IDCODE %h", data_out[31:0]));
    tap_shift_ir(4'hF, captured);
    if (captured != 4'b0001) fail($sformatf("IR capture %b", captured));
    tap_shift_dr(9, 64'h1A5, data_out);
    if (data_out[0] != 1'b0 || data_out[8:1] != 8'hA5) fail($sformatf("BYPASS shifted out %b", data_out[8:0]));
    tap_shift_ir(4'h3, captured);
    tap_shift_dr(4, 64'hF, data_out);
    if (data_out[0] != 1'b0) fail("unused instruction does not capture a zero bypass bit");
    tap_shift_ir(4'h1, captured);
    tap_shift_dr(32, 64'h0, data_out);
    if (data_out[31:0] != 32'h1057_A001) fail($sformatf("IDCODE by instruction %h", data_out[31:0]));

    // TAP start and status
    phase("MBIST by TAP");
    tap_shift_ir(4'h8, captured);
    mbist_wait(busy, started);
    if (!started) fail("MBIST_BUSY never seen after MBIST_START");
    mbist_expect_pass("TAP");
    tap_shift_ir(4'h9, captured);
    tap_shift_dr(38, 64'h0, data_out);
    if (data_out[1:0] != 2'b11 || data_out[37:2] != '0) fail($sformatf("MBIST_STATUS %h", data_out[37:0]));

    // Both requests together
    phase("COMMAND.MBIST and MBIST_START together");
    fork
      tap_shift_ir(4'h8, captured);
      begin
        #(20.0 * 9.5);
        reg_write(REG_COMMAND, CMD_MBIST);
      end
    join
    mbist_wait(busy, started);
    if (!started || busy > 3200) fail($sformatf("joint request: started %b, busy %0d cycles", started, busy));
    core_cycles(400);
    reg_read(REG_STATUS, status);
    if (status[2]) fail("a second MBIST run followed the joint request");
    mbist_expect_pass("both");

    // Sweep an enable write across the TAP start
    // Odd steps start one tck period later, which moves the TAP edge by
    // about half a cfg cycle against the register write.
    phase("CTRL.ENABLE and MBIST_START together");
    tready_check_off = 1;
    for (int step = 0; step < 64; step++) begin
      core_reset(16);
      core_cycles(4);
      repeat (1 + step % 2) @(negedge tap_tck);
      fork
        tap_shift_ir(4'h8, captured);
        begin
          #(198.0 + 0.4715 * (step / 2));
          reg_write(REG_CTRL, 32'h1);
        end
      join
      reg_read(REG_STATUS, status);
      if (status[0] && status[2]) fail($sformatf("step %0d: ENABLED and MBIST_BUSY both set", step));
    end
    core_reset(16);
    core_cycles(10);
    tready_check_off = 0;

    // Ignored while enabled
    phase("MBIST ignored while enabled");
    enable_core();
    reg_write(REG_COMMAND, CMD_MBIST);
    tap_shift_ir(4'h8, captured);
    core_cycles(60);
    reg_expect(REG_STATUS, 32'h1, 32'h5);
    ack_auto = 1;
    ack_delay_min = 0;
    ack_delay_max = 30;
    lane_max_len = 512;
    set_traffic(1, 0, 50);
    core_cycles(800);
    drain_and_check();
  endtask

  // Resets alone, together and across transfers
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] count_before;
    logic [63:0] data_out;
    logic [3:0] captured;
    logic [1:0] resp;
    int busy;
    bit started;
    wla_record partial;
    string outcome;
    int waited;
    real reset_delays [10];
    reset_delays = '{-1.0, 0.5, 1.4, 2.3, 3.2, 4.1, 6.0, 12.0, 30.0, 50.0};
    bring_up(40'h00_0000_0000, 16'h0200, 4'h0);
    ack_auto = 1;
    ack_delay_min = 0;
    ack_delay_max = 80;
    lane_max_len = 1024;

    // Core reset in mid-traffic
    phase("core reset in mid-traffic");
    set_traffic(1, 0, 70);
    core_cycles(1200);
    core_reset(16);
    core_cycles(30);
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_RECORD_COUNT, 32'h0);
    reg_expect(REG_STATUS, 32'h0, 32'h3);
    enable_core();
    core_cycles(1200);

    // Core reset with a release held at the port
    // rel_ready stays low through the reset, so only the port stage's own
    // reset can clear rel_valid.
    phase("core reset while a release waits for rel_ready");
    set_traffic(1, 0, 100);
    rel_ready_mode = 3;
    waited = 0;
    while (rel_valid == '0 && waited < 3000) begin
      core_cycles(1);
      waited++;
    end
    if (rel_valid == '0) fail("no release waiting at the port before the reset");
    core_cycles(20);
    rel_ready_low_in_reset = 1;
    core_reset(16);
    core_cycles(30);
    rel_ready_low_in_reset = 0;
    rel_ready_mode = 0;
    reg_expect(REG_RELEASE_COUNT, 32'h0);
    enable_core();
    core_cycles(1200);

    // Core reset in mid-record
    phase("core reset in mid-record");
    set_traffic(0, 0, 0);
    for (int i = 0; i < 4; i++) begin
      wait_lane_idle(i);
    end
    partial = make_record(2, 1000, 1'b1, 0);
    partial.beat_gap = 2;
    send_q[2].push_back(partial);
    core_cycles(50);
    if (current[2] != partial || beat_index[2] < 2) fail("partial record not in flight");
    core_reset(16);
    set_traffic(1, 0, 70);
    core_cycles(200);
    reg_expect(REG_CTRL, 32'h0);
    enable_core();
    core_cycles(800);
    drain_and_check();

    // cfg reset in mid-traffic
    phase("cfg reset in mid-traffic");
    set_traffic(1, 0, 70);
    fork
      begin
        core_cycles(7);
        cfg_reset(8);
      end
      csr_read(REG_RECORD_COUNT, value, resp);
    join
    csr_abort = 0;
    csr_read(REG_CTRL, value, resp);
    if (resp != RESP_OKAY || value != 32'h1) fail($sformatf("CTRL after cfg reset: %b %h", resp, value));
    reg_expect(REG_SEAL_TIMER, 32'h0400);
    core_cycles(600);
    drain_and_check();

    // TAP reset in mid-shift
    phase("TAP reset in mid-shift");
    fork
      tap_shift_dr(32, 64'h0, data_out);
      begin
        #(20.0 * 12.0);
        tap_reset();
      end
    join
    tap_abort = 0;
    tap_step(1'b0, 1'b0, captured[0]);
    tap_shift_dr(32, 64'h0, data_out);
    if (data_out[31:0] != 32'h1057_A001) fail($sformatf("IDCODE after TAP reset %h", data_out[31:0]));

    // All three together from a random state
    phase("all resets together at minimum length");
    set_traffic(1, 0, 70);
    core_cycles($urandom_range(900, 300));
    fork
      core_reset(16);
      cfg_reset(8);
      tap_reset();
    join
    tap_abort = 0;
    core_cycles(1);
    csr_read(REG_ID, value, resp);
    if (value != 32'h5741_0001) fail($sformatf("ID after all resets %h", value));
    tap_to_reset();
    tap_shift_dr(32, 64'h0, data_out);
    if (data_out[31:0] != 32'h1057_A001) fail("IDCODE after all resets");
    reg_write(REG_SEAL_TIMER, 32'h0200);
    enable_core();
    core_cycles(800);
    drain_and_check();

    // Seal command with a cfg reset at each cycle
    phase("COMMAND.SEAL with a cfg reset in each cycle of the transfer");
    for (int offset = 0; offset < 8; offset++) begin
      reg_write(REG_SEAL_TIMER, 32'h0);
      send_q[0].push_back(make_record(0, 16, 1'b1, 0));
      wait_lane_idle(0);
      core_cycles(40);
      reg_read(REG_SEGMENT_COUNT, count_before);
      fork
        csr_write(REG_COMMAND, CMD_SEAL, resp);
        begin
          do @(posedge cfg_clk); while (!csr_w_taken);
          core_cycles(offset);
          cfg_reset(8);
        end
      join
      csr_abort = 0;
      core_cycles(40);
      reg_read(REG_SEGMENT_COUNT, value);
      if (value != count_before && value != count_before + 1) fail($sformatf("offset %0d: SEGMENT_COUNT %0d after %0d", offset, value, count_before));
      reg_write(REG_COMMAND, CMD_SEAL);
      core_cycles(40);
    end

    // Enable write with a core reset at each cycle
    phase("CTRL.ENABLE with a core reset in each cycle of the transfer");
    reg_write(REG_SEAL_TIMER, 32'h0200);
    set_traffic(0, 0, 0);
    drain_and_check();
    for (int offset = 0; offset < 16; offset++) begin
      core_reset(16);
      core_cycles(4);
      tready_check_off = 1;
      scoreboard_start(start_lsn_reg);
      if (offset < 4) begin
        fork
          reg_write(REG_CTRL, 32'h1);
          begin
            do @(posedge cfg_clk); while (!csr_w_taken);
            core_cycles(offset);
            core_reset(16);
          end
        join
      end else begin
        fork
          core_reset(16);
          begin
            core_cycles(offset + 6);
            reg_write(REG_CTRL, 32'h1);
          end
        join
      end
      core_cycles(30);
      reg_read(REG_CTRL, value);
      scoreboard_start(start_lsn_reg);
      core_enable_expected = value[0];
      core_cycles(4);
      tready_check_off = 0;
      outcome = value[0] ? "taken" : "lost";
      phase($sformatf("offset %0d: enable %s", offset, outcome));
      if (!value[0]) enable_core();
      send_q[offset % 4].push_back(make_record(offset % 4, 40, 1'b1, 0));
      drain_and_check();
    end

    // MBIST request with a TAP reset at each cycle
    phase("MBIST_START with a TAP reset in each cycle of the transfer");
    set_traffic(0, 0, 0);
    drain_and_check();
    core_reset(16);
    core_cycles(4);
    // Update-IR takes effect on the falling edge that starts the tenth step
    for (int step = 0; step < 10; step++) begin
      fork
        tap_shift_ir(4'h8, captured);
        begin
          @(negedge tap_tck);
          #(180.0 + reset_delays[step]);
          tap_trst_n = 1'b0;
          #(40.0);
          tap_trst_n = 1'b1;
        end
      join
      tap_abort = 0;
      tap_to_reset();
      mbist_wait(busy, started);
      if (started) begin
        if (busy > 3200) fail($sformatf("step %0d: MBIST ran %0d cycles", step, busy));
        mbist_expect_pass("TAP with reset");
        core_cycles(200);
        reg_read(REG_STATUS, value);
        if (value[2]) fail($sformatf("step %0d: MBIST started twice", step));
      end
      outcome = started ? "ran once" : "not started";
      phase($sformatf("step %0d: MBIST %s", step, outcome));
    end
    enable_core();
    set_traffic(1, 0, 50);
    core_cycles(500);
    drain_and_check();
  endtask

  // A long record among short ones with the buffer full
  task automatic test_starve();
    wla_record long_record;
    int crossing_pairs [6][2];
    int first;
    int second;
    bring_up(40'h00_0000_0000, 16'h0400, 4'h0);
    ack_auto = 1;
    ack_delay_min = 0;
    ack_delay_max = 20;
    flush_ready_mode = 2;
    for (int i = 0; i < 3; i++) begin
      lane_fixed_len[i] = 0;
      lane_mode[i] = 2;
    end
    lane_commit_pct = 30;
    phase("32-byte records on lanes 0 to 2, flush ready every second cycle");
    core_cycles(3000);
    long_record = make_record(3, MAX_PAYLOAD, 1'b1, 0);
    send_q[3].push_back(long_record);
    phase("8,192-byte record on lane 3");
    wait_lane_idle(3);
    phase($sformatf("long record taken in %0d cycles", long_record.done_cycle - long_record.accept_cycle));
    if (long_record.done_cycle - long_record.accept_cycle > 3600) fail("long record starved");
    core_cycles(500);
    drain_and_check();

    // Two records in one round that both cross the segment end
    reg_write(REG_SEAL_TIMER, 32'h0);
    crossing_pairs = '{'{0, 1}, '{0, 2}, '{0, 3}, '{1, 2}, '{1, 3}, '{2, 3}};
    // Each pair runs twice, with the requests arriving in either cycle of a round
    for (int k = 0; k < 12; k++) begin
      first = crossing_pairs[k / 2][0];
      second = crossing_pairs[k / 2][1];
      phase($sformatf("lanes %0d and %0d cross the segment end in one round", first, second));
      reg_write(REG_COMMAND, CMD_SEAL);
      core_cycles(40);
      send_q[first].push_back(make_record(first, 98 * 16, 1'b1, 0));
      wait_lane_idle(first);
      core_cycles(40 + k % 2);
      send_q[first].push_back(make_record(first, 448 * 16, 1'b1, 0));
      send_q[second].push_back(make_record(second, 298 * 16, 1'b1, 0));
      wait_lane_idle(first);
      wait_lane_idle(second);
      core_cycles(100);
    end
    drain_and_check();
  endtask

  // Random mix of lengths, patterns and acknowledgments
  task automatic test_random_mix();
    bring_up({8'($urandom()), 28'($urandom()), 4'h0}, 16'($urandom_range(600, 40)), 4'h0);
    ack_auto = 1;
    ack_delay_min = 0;
    ack_delay_max = 240;
    lane_max_len = 8191;
    lane_frame_pct = 5;
    lane_hole_pct = 20;
    lane_gap_pct = 20;
    flush_ready_mode = 1;
    flush_ready_pct = 85;
    rel_ready_mode = 1;
    rel_ready_pct = 70;
    set_traffic(1, 0, 60);
    core_cycles(6000);
    lane_frame_pct = 0;
    drain_and_check();
  endtask

  // Write CTRL.ENABLE = 1 with its handshake in the first cfg_clk cycle
  // Record input is held to be closed up to the handshake. The write comes
  // after core_rst_n rises, so the core must take it.
  task automatic enable_after_reset();
    logic [1:0] resp;
    logic [31:0] value;
    scoreboard_start(start_lsn_reg);
    fork
      csr_write(REG_CTRL, 32'h1, resp);
      begin
        do @(posedge cfg_clk); while (!csr_w_taken);
        core_enable_expected = 1;
      end
    join
    if (resp != RESP_OKAY) fail($sformatf("CTRL write in the first cycle after a reset returned %b, expected OKAY", resp));
    reg_read(REG_CTRL, value);
    if (!value[0]) begin
      fail("CTRL.ENABLE written in the first cfg_clk cycle after a core reset was lost, expected it taken");
      reg_write(REG_CTRL, 32'h1);
    end
  endtask

  // Read ID and write IRQ_ENABLE with both valid on the first cfg_clk edge
  task automatic access_after_cfg_reset(input logic [31:0] irq_enable);
    logic [31:0] id_value;
    logic [31:0] value;
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    fork
      csr_read(REG_ID, id_value, read_resp);
      csr_write(REG_IRQ_ENABLE, irq_enable, write_resp);
    join
    if (read_resp != RESP_OKAY || id_value != 32'h5741_0001) fail($sformatf("ID read in the first cycle after a cfg reset gave %b %h, expected OKAY 57410001", read_resp, id_value));
    if (write_resp != RESP_OKAY) fail($sformatf("IRQ_ENABLE write in the first cycle after a cfg reset returned %b, expected OKAY", write_resp));
    reg_expect(REG_IRQ_ENABLE, irq_enable);
    core_cycles(6);
    reg_read(REG_ERROR, value);
    if (csr_irq != ((value[3:0] & irq_enable[3:0]) != '0)) fail($sformatf("csr_irq %b with ERROR %h and IRQ_ENABLE %h", csr_irq, value, irq_enable));
  endtask

  // Port readies and valids from the first edge of each reset alone
  task automatic test_reset_ports();
    real core_points [3];
    real cfg_points [3];
    logic [3:0] ready_seen;
    logic [1:0] resp;
    int waited;
    core_points = '{0.1, 0.47, 0.85};
    cfg_points = '{0.1, 1.0, 1.8};
    bring_up(40'h00_0000_0000, 16'h0100, 4'h1);
    core_reset_grace = 0;
    cfg_reset_grace = 0;
    ack_auto = 1;
    ack_delay_min = 0;
    ack_delay_max = 40;
    lane_max_len = 512;

    // Core reset alone in mid-traffic with releases held
    for (int point = 0; point < 3; point++) begin
      phase($sformatf("core reset falling %0.2f ns after a core_clk edge in mid-traffic", core_points[point]));
      set_traffic(1, 0, 100);
      flush_ready_mode = 1;
      flush_ready_pct = 80;
      rel_ready_mode = 3;
      waited = 0;
      do begin
        core_cycles(1);
        waited++;
        ready_seen = {rec_tready[3], rec_tready[2], rec_tready[1], rec_tready[0]};
      end while (!(flush_tvalid && rel_valid != '0 && $countones(ready_seen) >= 2) && waited < 4000);
      if (!(flush_tvalid && rel_valid != '0 && ready_seen != '0)) fail("no record, flush and release transfer offered before the core reset");
      phase($sformatf("offered at the fall: rec_tready %b, flush_tvalid %b, rel_valid %b", ready_seen, flush_tvalid, rel_valid));
      rel_ready_low_in_reset = 1;
      #(core_points[point]);
      core_rst_n = 1'b0;
      repeat (16) @(posedge core_clk);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      rel_ready_low_in_reset = 0;
      rel_ready_mode = 0;
      flush_ready_mode = 0;
      enable_after_reset();
      core_cycles(400);
    end

    // cfg reset alone with the bus idle and csr_irq high
    set_traffic(0, 0, 0);
    drain_and_check();
    for (int point = 0; point < 3; point++) begin
      phase($sformatf("cfg reset falling %0.2f ns after a cfg_clk edge with the bus idle", cfg_points[point]));
      forced_ack_q.push_back(9);
      core_cycles(10);
      if (!csr_irq) fail("csr_irq low before the cfg reset with ERROR.ACK set and enabled");
      @(posedge cfg_clk);
      if (!(csr_awready && csr_wready && csr_arready)) fail($sformatf("bus not idle before the cfg reset: awready %b, wready %b, arready %b", csr_awready, csr_wready, csr_arready));
      #(cfg_points[point]);
      cfg_rst_n = 1'b0;
      start_lsn_reg = '0;
      repeat (8) @(posedge cfg_clk);
      @(negedge core_clk);
      cfg_rst_n = 1'b1;
      access_after_cfg_reset(32'h1);
    end

    // cfg reset alone with a write in progress and core traffic
    phase("cfg reset with a write address taken and its data held back, in mid-traffic");
    set_traffic(1, 0, 50);
    forced_ack_q.push_back(12);
    core_cycles(300);
    fork
      csr_write(REG_SEAL_TIMER, 32'h0000_0123, resp, 4'hF, 1);
      begin
        do @(posedge cfg_clk); while (!csr_aw_taken);
        #(0.3);
        cfg_rst_n = 1'b0;
        start_lsn_reg = '0;
        repeat (8) @(posedge cfg_clk);
        @(negedge core_clk);
        cfg_rst_n = 1'b1;
      end
    join
    csr_abort = 0;
    access_after_cfg_reset(32'h1);
    reg_expect(REG_SEAL_TIMER, 32'h0000_0400);
    core_cycles(300);

    // cfg reset alone with a read response held by rready low
    phase("cfg reset with a SEAL_TIMER read response held, in mid-traffic");
    @(posedge cfg_clk);
    csr_rready <= 1'b0;
    csr_arvalid <= 1'b1;
    csr_araddr <= REG_SEAL_TIMER;
    do @(posedge cfg_clk); while (!csr_ar_taken);
    csr_arvalid <= 1'b0;
    do @(posedge cfg_clk); while (!csr_rvalid);
    #(0.3);
    cfg_rst_n = 1'b0;
    start_lsn_reg = '0;
    repeat (8) @(posedge cfg_clk);
    @(negedge core_clk);
    cfg_rst_n = 1'b1;
    csr_rready <= 1'b1;
    access_after_cfg_reset(32'h1);
    core_cycles(300);

    // Clear the error flags before the final comparison
    set_traffic(0, 0, 0);
    for (int i = 0; i < 4; i++) begin
      wait_lane_idle(i);
    end
    core_cycles(200);
    reg_write(REG_ERROR, 32'hF);
    error_ack = 0;
    drain_and_check();
  endtask

  // CTRL.ENABLE = 0 written while 1,000-byte records stream
  // A timed pair on one lane offers the second descriptor from 2 cycles
  // before the write's handshake to 4 after it, and on the first edge after
  // the last one that may still take it.
  task automatic test_enable_stop();
    localparam int RECORD_LENGTH = 1000;
    localparam int STOP_CYCLES = 6;
    wla_record stream [3];
    wla_record other;
    logic [39:0] tail;
    logic [39:0] expected_tail;
    int unsigned planned;
    int unsigned handshake;
    int lane;
    int guard;
    string outcome;
    bring_up(40'h00_0000_0100, 16'h0000, 4'h0);
    ack_auto = 1;
    ack_delay_min = 0;
    ack_delay_max = 20;
    lane_commit_pct = 50;
    for (int offset = -2; offset <= STOP_CYCLES + 1; offset++) begin
      if (offset > 4 && offset <= STOP_CYCLES) continue;
      lane = (offset + 4) % 4;
      for (int i = 0; i < 4; i++) begin
        wait_lane_idle(i);
      end
      core_cycles(40);

      // Plan the handshake 41 cfg_clk cycles ahead
      // The record before the timed one starts 6 cycles early to absorb its
      // own grant stalls. The other lanes send at half rate.
      @(posedge cfg_clk);
      @(negedge core_clk);
      planned = cycle + 82;
      for (int k = 0; k < 3; k++) begin
        stream[k] = make_record(lane, RECORD_LENGTH, k == 1, 0);
        send_q[lane].push_back(stream[k]);
      end
      stream[0].offer_cycle = planned + offset - 70;
      stream[1].offer_cycle = planned + offset;
      for (int i = 0; i < 4; i++) begin
        for (int k = 0; k < 2 && i != lane; k++) begin
          other = make_record(i, RECORD_LENGTH, k == 0, 0);
          other.beat_gap = 1;
          other.offer_cycle = planned - 120 + 16 * i;
          send_q[i].push_back(other);
        end
      end
      phase($sformatf("lane %0d: CTRL = 0 with a descriptor offered %0d cycles after the write's handshake", lane, offset));
      repeat (40) @(posedge cfg_clk);
      @(negedge core_clk);
      core_enable_expected = 0;
      tready_check_off = 1;
      reg_write(REG_CTRL, 32'h0);
      handshake = csr_w_cycle;
      if (handshake != planned) fail($sformatf("CTRL write handshake in cycle %0d, planned for %0d", handshake, planned));

      // Let the records in progress finish their input
      while (int'(cycle - handshake) < offset + 160) core_cycles(1);
      if (stream[1].accept_cycle != 0) outcome = $sformatf("taken %0d cycles after the handshake and %0d after the last beat before it", int'(stream[1].accept_cycle - handshake), int'(stream[1].accept_cycle - stream[0].done_cycle));
      else outcome = "not taken";
      phase($sformatf("timed descriptor %s", outcome));
      for (int i = 0; i < 4; i++) begin
        if (current[i] != null && beat_index[i] >= 0) fail($sformatf("lane %0d holds record %h after %0d of its %0d beats, %0d cycles after CTRL = 0, expected the whole record", i, current[i].tag, beat_index[i] + 1, current[i].sent_beats + 1, cycle - handshake));
        if (int'(lane_last_accept[i] - handshake) > STOP_CYCLES) fail($sformatf("lane %0d took a descriptor %0d cycles after CTRL = 0, expected none after %0d", i, lane_last_accept[i] - handshake, STOP_CYCLES));
      end
      tready_check_off = 0;
      core_cycles(20);

      // Every accepted record granted with ENABLE 0
      reg_read_lsn(REG_TAIL_LSN_LO, tail);
      expected_tail = start_lsn_reg + 40'(accepted_bytes);
      if (tail != expected_tail) fail($sformatf("TAIL_LSN %h with ENABLE 0, expected %h after %0d accepted records", tail, expected_tail, accepted_records));
      reg_expect(REG_RECORD_COUNT, accepted_records);

      // Seal and flush with ENABLE 0
      reg_write(REG_COMMAND, CMD_SEAL);
      guard = 0;
      while ((expect_q[0].size() + expect_q[1].size() + expect_q[2].size() + expect_q[3].size() > 0 || seg_open) && guard < 2000) begin
        core_cycles(1);
        guard++;
      end
      for (int i = 0; i < 4; i++) begin
        if (expect_q[i].size() > 0) fail($sformatf("lane %0d: %0d accepted records missing from the log flushed with ENABLE 0", i, expect_q[i].size()));
      end
      reg_expect(REG_STATUS, 32'h20, 32'h21);

      // Enable again
      core_enable_expected = 1;
      reg_write(REG_CTRL, 32'h1);
    end
    set_traffic(0, 0, 0);
    drain_and_check();
  endtask

  // Write CTRL.ENABLE = 0 with no record in progress
  // The lanes see the write a few cycles after its handshake, so the closed
  // record input is checked from 16 cycles on.
  task automatic disable_core();
    core_enable_expected = 0;
    tready_check_off = 1;
    reg_write(REG_CTRL, 32'h0);
    core_cycles(16);
    tready_check_off = 0;
  endtask

  // Short commit records spread over the four lanes
  task automatic send_short_commits(input int count);
    for (int k = 0; k < count; k++) begin
      send_q[k % 4].push_back(make_record(k % 4, 16 * $urandom_range(2, 0), 1'b1, 0));
    end
    for (int i = 0; i < 4; i++) begin
      wait_lane_idle(i);
    end
  endtask

  // Request MBIST and report whether it ran
  task automatic mbist_request(input bit by_tap, output bit started);
    logic [3:0] captured;
    int busy;
    if (by_tap) tap_shift_ir(4'h8, captured);
    else reg_write(REG_COMMAND, CMD_MBIST);
    mbist_wait(busy, started);
    if (started) phase($sformatf("MBIST ran for about %0d cycles", busy));
    else phase("MBIST did not start");
  endtask

  // MBIST requested while the block holds records, segments or tags
  task automatic mbist_live_case(input string title, input logic [39:0] start_lsn, input bit by_tap, input bit hold_flush, input bit in_traffic);
    bit started;
    int guard;
    bring_up(start_lsn, 16'h0000, 4'h0);
    phase(title);
    if (by_tap) tap_to_reset();
    if (in_traffic) begin
      ack_auto = 1;
      ack_delay_min = 0;
      ack_delay_max = 100;
      lane_max_len = 512;
      set_traffic(1, 0, 60);
      core_cycles(800);
      tready_check_off = 1;
      core_enable_expected = 0;
      reg_write(REG_CTRL, 32'h0);
      set_traffic(0, 0, 60);
      mbist_request(by_tap, started);
      core_enable_expected = 1;
      reg_write(REG_CTRL, 32'h1);
      for (int i = 0; i < 4; i++) begin
        wait_lane_idle(i);
      end
      tready_check_off = 0;
    end else begin
      ack_auto = 0;
      if (hold_flush) flush_ready_mode = 3;
      send_short_commits(700);
      core_cycles(40);
      reg_write(REG_COMMAND, CMD_SEAL);
      guard = 0;
      while ((expect_q[0].size() + expect_q[1].size() + expect_q[2].size() + expect_q[3].size() > 0 || seg_open) && !hold_flush && guard < 3000) begin
        core_cycles(1);
        guard++;
      end
      core_cycles(100);
      if (!hold_flush && commit_q.size() != 700) fail($sformatf("%0d commit records in the flushed log, expected 700", commit_q.size()));
      phase($sformatf("%0d segments flushed with %0d tags, none acknowledged", seg_q.size(), commit_q.size()));
      disable_core();
      mbist_request(by_tap, started);
    end

    // Flush and acknowledge everything
    flush_ready_mode = 0;
    ack_auto = 1;
    ack_delay_min = 0;
    ack_delay_max = 8;
    foreach (seg_q[k]) begin
      if (!seg_q[k].ack_sent) seg_q[k].due = cycle;
    end
    guard = 0;
    while ((expect_q[0].size() + expect_q[1].size() + expect_q[2].size() + expect_q[3].size() > 0 || seg_open || seg_q.size() > 0 || commit_q.size() > 0) && guard < 30) begin
      core_cycles(100);
      reg_write(REG_COMMAND, CMD_SEAL);
      guard++;
    end
    for (int i = 0; i < 4; i++) begin
      if (expect_q[i].size() > 0) fail($sformatf("lane %0d: %0d accepted records never reached the log", i, expect_q[i].size()));
    end
    if (commit_q.size() > 0) fail($sformatf("%0d commit tags not released after every segment was acknowledged, %0d released", commit_q.size(), count_releases));
    phase($sformatf("%0d records logged, %0d tags released", count_records, count_releases));

    // MBIST once the block has drained
    disable_core();
    mbist_request(by_tap, started);
    if (!started) fail("MBIST did not start once the block had drained");
    else mbist_expect_pass(by_tap ? "TAP after draining" : "register after draining");

    // Go on after the run
    core_enable_expected = 1;
    reg_write(REG_CTRL, 32'h1);
    lane_max_len = 256;
    set_traffic(1, 0, 50);
    core_cycles(300);
    drain_and_check();
  endtask

  // COMMAND.MBIST right behind CTRL = 0, with one record arriving late
  // The block is otherwise drained, and the record's descriptor comes up to
  // the last edge on which a lane may still take it.
  task automatic mbist_late_record();
    wla_record late;
    int unsigned planned;
    bit started;
    int guard;
    bring_up(40'h00_0000_0010, 16'h0000, 4'h0);
    ack_auto = 1;
    ack_delay_min = 0;
    ack_delay_max = 4;
    for (int offset = 0; offset <= 6; offset += 2) begin
      phase($sformatf("COMMAND.MBIST behind CTRL = 0, a descriptor offered %0d cycles after the CTRL handshake", offset));
      @(posedge cfg_clk);
      @(negedge core_clk);
      planned = cycle + 22;
      late = make_record(offset / 2, 256, 1'b1, 0);
      late.offer_cycle = planned + offset;
      send_q[offset / 2].push_back(late);
      repeat (10) @(posedge cfg_clk);
      @(negedge core_clk);
      core_enable_expected = 0;
      tready_check_off = 1;
      reg_write(REG_CTRL, 32'h0);
      if (csr_w_cycle != planned) fail($sformatf("CTRL write handshake in cycle %0d, planned for %0d", csr_w_cycle, planned));
      mbist_request(1'b0, started);
      if (late.accept_cycle != 0) phase($sformatf("descriptor taken %0d cycles after the CTRL handshake", int'(late.accept_cycle - planned)));
      else phase("descriptor not taken");

      // Log and release the record with ENABLE 0
      guard = 0;
      while ((expect_q[0].size() + expect_q[1].size() + expect_q[2].size() + expect_q[3].size() > 0 || seg_open || seg_q.size() > 0 || commit_q.size() > 0) && guard < 20) begin
        core_cycles(50);
        reg_write(REG_COMMAND, CMD_SEAL);
        guard++;
      end
      for (int i = 0; i < 4; i++) begin
        if (expect_q[i].size() > 0) fail($sformatf("lane %0d: %0d accepted records never reached the log", i, expect_q[i].size()));
      end
      if (commit_q.size() > 0) fail($sformatf("%0d commit tags not released after every segment was acknowledged", commit_q.size()));
      core_enable_expected = 1;
      tready_check_off = 0;
      reg_write(REG_CTRL, 32'h1);
      wait_lane_idle(offset / 2);
    end
    drain_and_check();
  endtask

  task automatic test_mbist_live();
    mbist_live_case("700 commit records flushed and not acknowledged, then CTRL = 0 and COMMAND.MBIST", 40'h00_0000_0010, 1'b0, 1'b0, 1'b0);
    mbist_live_case("the same from START_LSN 0x20010, MBIST by the TAP", 40'h00_0002_0010, 1'b1, 1'b0, 1'b0);
    mbist_live_case("the same with the segments sealed and flush_tready low", 40'h00_0000_0010, 1'b0, 1'b1, 1'b0);
    mbist_live_case("CTRL = 0 and COMMAND.MBIST in mid-traffic", 40'h00_0000_0010, 1'b0, 1'b0, 1'b1);
    mbist_late_record();
  endtask

  // Commit records each followed by an 8 KB record without commit
  task automatic send_far_pairs(input int pairs);
    for (int k = 0; k < pairs; k++) begin
      send_q[k % 4].push_back(make_record(k % 4, $urandom_range(200, 0), 1'b1, 0));
      send_q[k % 4].push_back(make_record(k % 4, MAX_PAYLOAD, 1'b0, 0));
    end
    for (int i = 0; i < 4; i++) begin
      wait_lane_idle(i);
    end
  endtask

  // Seal until every segment is flushed and acknowledged
  task automatic wait_acknowledged();
    int guard;
    guard = 0;
    do begin
      core_cycles(60);
      reg_write(REG_COMMAND, CMD_SEAL);
      guard++;
    end while ((seg_open || seg_q.size() > 0) && guard < 100);
    core_cycles(60);
    if (seg_q.size() > 0) fail($sformatf("%0d segments not acknowledged", seg_q.size()));
  endtask

  // Raise rel_ready with no further acknowledgment and wait for every tag
  task automatic release_waiting(input int limit);
    int unsigned start;
    int unsigned released;
    string distance;
    start = cycle;
    released = count_releases;
    rel_ready_mode = 0;
    while (commit_q.size() > 0 && int'(cycle - start) < limit) core_cycles(1);
    released = count_releases - released;
    if (commit_q.size() > 0) begin
      if (commit_q[0].covered) distance = $sformatf("%0d bytes behind DURABLE_LSN %h", durable_lsn - commit_q[0].end_lsn, durable_lsn);
      else distance = $sformatf("not durable with DURABLE_LSN at %h", durable_lsn);
      fail($sformatf("%0d tags released in the %0d cycles after rel_ready rose and %0d still waiting, the next (tag %h) ending at %h, %s", released, limit, commit_q.size(), commit_q[0].tag, commit_q[0].end_lsn, distance));
    end else begin
      phase($sformatf("%0d tags released in %0d cycles", released, cycle - start));
    end
  endtask

  // Durable tags far behind the watermark
  task automatic test_release_far();
    int unsigned last;
    logic [31:0] value;
    bring_up(40'h00_0000_0000, 16'h0000, 4'h0);
    phase("40 commit records each followed by an 8 KB record, rel_ready low");
    ack_auto = 1;
    ack_delay_min = 0;
    ack_delay_max = 30;
    rel_ready_mode = 3;
    send_far_pairs(40);
    wait_acknowledged();
    if (commit_q.size() != 40) fail($sformatf("%0d durable tags waiting, expected 40", commit_q.size()));
    if (commit_q.size() > 0) phase($sformatf("%0d durable tags waiting, the oldest %0d bytes behind DURABLE_LSN %h", commit_q.size(), durable_lsn - commit_q[0].end_lsn, durable_lsn));
    release_waiting(400);
    drain_and_check();

    // Fill the commit FIFO behind the same records, across the LSN wrap
    // The release port may hold one group of four beside the full FIFO.
    bring_up(40'hFF_FFFC_0000, 16'h0000, 4'h0);
    phase("the same 40 pairs, then 32-byte commit records until grants stop");
    ack_auto = 1;
    ack_delay_min = 0;
    ack_delay_max = 30;
    rel_ready_mode = 3;
    send_far_pairs(40);
    set_traffic(2, 0, 100);
    last = cycle;
    while (int'(cycle - last) < 400) begin
      core_cycles(50);
      for (int i = 0; i < 4; i++) begin
        if (lane_last_accept[i] > last) last = lane_last_accept[i];
      end
    end
    set_traffic(0, 0, 100);
    reg_read(REG_RECORD_COUNT, value);
    if (value < 32'd1064 || value > 32'd1068) fail($sformatf("grants stopped after %0d commit records, expected 1024 to 1028 for a full commit FIFO", value - 32'd40));
    if (seg_q.size() > 0) fail($sformatf("%0d flushed segments not acknowledged", seg_q.size()));
    phase($sformatf("grants stopped after %0d commit records, %0d tags durable", value - 32'd40, commit_q.size()));
    release_waiting(4000);

    // The block goes on
    phase("traffic after the release");
    lane_max_len = 512;
    set_traffic(1, 0, 50);
    core_cycles(600);
    drain_and_check();
  endtask

  // MBIST_STATUS captured as a run starts or a core reset clears the result
  // Capture-DR is left on the third rising tap_tck edge of tap_shift_dr,
  // 70 ns after the falling edge that the sequence starts from. A capture
  // may show the result as it stood six tap_tck cycles before, so a check
  // of a finished run waits four rising edges and captures on the seventh.
  task automatic test_tap_status();
    logic [63:0] data_out;
    logic [3:0] captured;
    realtime capture_time;
    realtime event_time;
    real offset;
    bit by_reset;
    int busy;
    bit started;
    bring_up(40'h00_0000_0000, 16'h0400, 4'h0);
    core_reset(16);
    core_cycles(10);
    tap_to_reset();
    tap_shift_ir(4'h9, captured);
    reg_write(REG_COMMAND, CMD_MBIST);
    mbist_wait(busy, started);
    if (!started) fail("first MBIST run did not start");
    mbist_expect_pass("register");
    repeat (4) @(posedge tap_tck);
    tap_shift_dr(38, 64'h0, data_out);
    if (data_out[37:0] != 38'h3) fail($sformatf("MBIST_STATUS %h after a passing run, expected 3", data_out[37:0]));

    // Sweep the start, then a core reset, across the capture edge
    for (int step = 0; step < 19; step++) begin
      by_reset = step >= 12;
      offset = by_reset ? -52.0 + 9.0 * (step - 12) : -60.0 + 6.0 * step;
      @(negedge tap_tck);
      capture_time = $realtime + 70.0;
      fork
        tap_shift_dr(38, 64'h0, data_out);
        begin
          #(70.0 + offset);
          if (by_reset) begin
            event_time = $realtime;
            core_rst_n = 1'b0;
            repeat (16) @(posedge core_clk);
            @(negedge core_clk);
            core_rst_n = 1'b1;
            core_cycles(4);
          end
          reg_write(REG_COMMAND, CMD_MBIST);
          if (!by_reset) event_time = csr_w_time;
        end
      join
      if (by_reset) phase($sformatf("core reset %0.1f ns from the capture edge: MBIST_STATUS %h", event_time - capture_time, data_out[37:0]));
      else phase($sformatf("COMMAND.MBIST handshake %0.1f ns from the capture edge: MBIST_STATUS %h", event_time - capture_time, data_out[37:0]));
      if (data_out[37:0] != 38'h3 && data_out[37:0] != 38'h0) fail($sformatf("MBIST_STATUS captured %h, expected 3 (the old result) or 0 (cleared)", data_out[37:0]));

      // Capture again while the new run goes on
      tap_shift_dr(38, 64'h0, data_out);
      if (data_out[37:0] != 38'h0) fail($sformatf("MBIST_STATUS %h during a run, expected 0", data_out[37:0]));
      mbist_wait(busy, started);
      if (!started) fail("MBIST run did not start");
      mbist_expect_pass("register");
      repeat (4) @(posedge tap_tck);
    end
    tap_shift_dr(38, 64'h0, data_out);
    if (data_out[37:0] != 38'h3) fail($sformatf("MBIST_STATUS %h after the last run, expected 3", data_out[37:0]));
  endtask

  // One lane of 32-byte records among three lanes of records up to 2 KB
  // The long records often bring three sources into the destination lane
  // that the short lane writes, so the crossbar holds the short lane's
  // source for several cycles while its framer waits between records.
  task automatic test_short_among_long();
    localparam int STEP_CYCLES = 3000;
    bring_up(40'h00_0000_0000, 16'h0400, 4'h0);
    ack_auto = 1;
    ack_delay_min = 0;
    ack_delay_max = 30;
    lane_max_len = 2048;
    for (int short_lane = 0; short_lane < 4; short_lane++) begin
      phase($sformatf("lane %0d on 32-byte records, the others on records up to 2 KB", short_lane));
      for (int i = 0; i < 4; i++) begin
        lane_mode[i] = (i == short_lane) ? 2 : 1;
        lane_fixed_len[i] = 0;
      end
      core_cycles(STEP_CYCLES);
    end
    drain_and_check();
  endtask

  // Known CRC32C values
  task automatic crc_self_check();
    logic [31:0] value;
    logic [127:0] digits;
    value = 32'hFFFF_FFFF;
    digits = 128'h0;
    digits[71:0] = 72'h39_38_37_36_35_34_33_32_31;
    for (int j = 0; j < 9; j++) begin
      value = (value >> 8) ^ crc_table[value[7:0] ^ digits[8*j +: 8]];
    end
    if (~value != 32'hE306_9283) fail($sformatf("CRC32C check value %h", ~value));
    // Record vectors from python3 -m model.crc_vectors
    value = 32'hFFFF_FFFF;
    value = crc_unit(value, 128'h00000000011234560014070000001000);
    value = crc_unit(value, 128'h0f0e0d0c0b0a09080706050403020100);
    value = crc_unit(value, 128'h00000000000000000000000013121110);
    if (~value != 32'h1488fb67) fail("CRC32C record vector");
    value = 32'hFFFF_FFFF;
    value = crc_unit(value, 128'h0000000000c000010000a5fffffffff0);
    if (~value != 32'hfb600785) fail("CRC32C record vector");
    value = 32'hFFFF_FFFF;
    value = crc_unit(value, 128'h00000000018000420040011234567890);
    value = crc_unit(value, 128'h8f8e8d8c8b8a89888786858483828180);
    value = crc_unit(value, 128'h9f9e9d9c9b9a99989796959493929190);
    value = crc_unit(value, 128'h00000000000000000000000000000000);
    value = crc_unit(value, 128'h00000000000000000000000000000000);
    if (~value != 32'hc26698d5) fail("CRC32C record vector");
  endtask

  // Traffic, ready and check settings that every test starts from
  task automatic bench_defaults();
    checking = 0;
    for (int i = 0; i < 4; i++) begin
      send_q[i].delete();
      lane_mode[i] = 0;
      lane_fixed_len[i] = 0;
      lane_last_accept[i] = 0;
    end
    lane_max_len = 1024;
    lane_commit_pct = 50;
    lane_frame_pct = 0;
    lane_cut_pct = 0;
    lane_hole_pct = 0;
    lane_gap_pct = 0;
    ack_auto = 0;
    ack_delay_min = 0;
    ack_delay_max = 0;
    ack_with_last = 0;
    ack_after_last = 0;
    flush_ready_mode = 0;
    flush_ready_pct = 100;
    rel_ready_mode = 0;
    rel_ready_pct = 100;
    rel_ready_low_in_reset = 0;
    window_open = 0;
    window_cycles = 0;
    window_flush_bytes = 0;
    window_grants = 0;
    core_enable_expected = 0;
    tready_check_off = 0;
    core_reset_cycles = 0;
    cfg_reset_cycles = 0;
    core_reset_grace = 4;
    cfg_reset_grace = 3;
    csr_abort = 0;
    tap_abort = 0;
    max_ack_release = 0;
    release_cycle.delete();
    start_lsn_reg = '0;
    scoreboard_clear();
    scoreboard_start('0);
  endtask

  task automatic run_test(input string name);
    case (name)
      "virus_workload": test_virus_workload();
      "odd32": test_odd32();
      "ack_release": test_ack_release();
      "lsn_wrap": test_lsn_wrap();
      "timer_long": test_timer_long();
      "ack_errors": test_ack_errors();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "mbist": test_mbist();
      "resets": test_resets();
      "starve": test_starve();
      "random_mix": test_random_mix();
      "reset_ports": test_reset_ports();
      "enable_stop": test_enable_stop();
      "mbist_live": test_mbist_live();
      "release_far": test_release_far();
      "tap_status": test_tap_status();
      "short_among_long": test_short_among_long();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin : main
    int limit;
    int errors_before;
    logic [31:0] crc;
    string test_list;
    string names[$];
    int first;
    errors = 0;
    cycle = 0;
    test_start_cycle = 0;
    checking = 0;
    watchdog_cycles = 100000;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ack_valid = 1'b0;
    ack_seg_id = '0;
    flush_tready = 1'b1;
    rel_ready = 1'b1;
    csr_awvalid = 1'b0;
    csr_awaddr = '0;
    csr_wvalid = 1'b0;
    csr_wdata = '0;
    csr_wstrb = '0;
    csr_bready = 1'b1;
    csr_arvalid = 1'b0;
    csr_araddr = '0;
    csr_rready = 1'b1;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    for (int i = 0; i < 4; i++) begin
      rec_tvalid[i] = 1'b0;
      rec_tdata[i] = '0;
      rec_tkeep[i] = '0;
      rec_tlast[i] = 1'b0;
      rec_tag[i] = '0;
      rec_commit[i] = 1'b0;
      lane_sequence[i] = 1;
    end
    test_name = "bench";
    bench_defaults();

    // Build the CRC table
    for (int n = 0; n < 256; n++) begin
      crc = 32'(n);
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
      end
      crc_table[n] = crc;
    end
    crc_self_check();

    // Split the test list at commas
    if (!$value$plusargs("test=%s", test_list)) test_list = "virus_workload";
    if ($value$plusargs("watchdog=%d", limit)) watchdog_cycles = limit;
    first = 0;
    for (int k = 0; k <= test_list.len(); k++) begin
      if (k == test_list.len() || test_list[k] == ",") begin
        if (k > first) names.push_back(test_list.substr(first, k - 1));
        first = k + 1;
      end
    end

    // Run each test from its own defaults, with its own watchdog
    foreach (names[n]) begin
      test_name = names[n];
      bench_defaults();
      test_start_cycle = cycle;
      errors_before = errors;
      phase("start");
      run_test(test_name);
      phase($sformatf("finished with %0d errors in %0d cycles", errors - errors_before, cycle - test_start_cycle));
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
