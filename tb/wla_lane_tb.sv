// Lane testbench
`timescale 1ns/1ps

module wla_lane_tb;

  // DUT ports
  logic core_clk;
  logic rst_sync_n;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic rec_tvalid;
  logic rec_tready;
  logic [127:0] rec_tdata;
  logic [15:0] rec_tkeep;
  logic rec_tlast;
  logic [23:0] rec_tag;
  logic rec_commit;
  logic res_req_valid;
  logic [9:0] res_req_units;
  logic res_req_commit;
  logic [23:0] res_req_tag;
  logic res_gnt_valid;
  logic [39:0] res_gnt_lsn;
  logic res_done;
  logic res_enable;
  logic res_frame_error;
  logic res_length_error;
  logic xbo_valid;
  logic xbo_ready;
  logic [1:0] xbo_lane;
  logic xbo_bank;
  logic [7:0] xbo_row;
  logic [3:0] xbo_mask;
  logic [255:0] xbo_data;
  logic [15:0] xbo_ack;
  logic [3:0] xbi_valid;
  logic [3:0] xbi_bank;
  logic [31:0] xbi_row;
  logic [7:0] xbi_src;
  logic [511:0] xbi_data;
  logic [3:0] xbi_written;
  logic [7:0] xbi_written_src;
  logic flr_req;
  logic flr_bank;
  logic [7:0] flr_row;
  logic flr_valid;
  logic [127:0] flr_data;
  logic mbist_en;
  logic mbist_ce;
  logic mbist_we;
  logic [7:0] mbist_addr;
  logic mbist_wdata;
  logic mbist_cmp;
  logic mbist_exp;
  logic mbist_clear;
  logic [7:0] mbist_fail;

  wla_lane dut (.*);

  // Boundary check on the same ports
  wla_lane_check u_check (
    .core_clk(core_clk),
    .rst_sync_n(rst_sync_n),
    .res_req_valid(res_req_valid),
    .res_req_units(res_req_units),
    .res_gnt_valid(res_gnt_valid),
    .res_gnt_lsn(res_gnt_lsn),
    .res_done(res_done),
    .xbo_valid(xbo_valid),
    .xbo_ready(xbo_ready),
    .xbo_lane(xbo_lane),
    .xbo_bank(xbo_bank),
    .xbo_row(xbo_row),
    .xbo_mask(xbo_mask),
    .xbo_ack(xbo_ack)
  );

  localparam int SLOW_CYCLES = 500;
  localparam int BANK_CYCLES = 1000;
  localparam int WRITE_QUEUE = wla_pkg::XBAR_LOOP + wla_pkg::WQ_DEPTH;

  // Run control
  string test_name;
  int errors;
  int unsigned cycle;
  bit running;

  // Host stream
  int record_length;
  int beats_left;
  bit sending;
  bit offered;
  bit first_beat;
  int max_length;
  int send_pct;

  // Reservation
  int request_q[$];
  logic [39:0] tail_lsn;
  int grant_pct;
  int grant_gap;
  int unsigned grants;
  int unsigned dones;

  // Crossbar source
  int ready_pct;
  int ack_delay_max;
  bit ready_seen;
  int unsigned ack_due [16][$];
  int unsigned ack_last [16];
  int slow_position;
  int slow_delay_min;
  int slow_delay_max;

  // Crossbar destination and flush read
  typedef struct {
    logic bank;
    logic [7:0] row;
    logic [1:0] source;
    logic [127:0] data;
    int unsigned ready;
  } queued_unit;

  typedef struct {
    int unsigned due;
    logic bank;
    logic [7:0] row;
  } planned_read;

  typedef struct {
    int unsigned due;
    bit known;
    logic [127:0] data;
  } expected_beat;

  bit bank_on;
  int bank_unit_pct;
  int bank_read_pct;
  int bank_rows;
  int bank_credit [4];
  int read_gap;
  queued_unit write_model [4][$];
  logic [127:0] sram_model [8][256];
  bit sram_known [8][256];
  planned_read read_q [4][$];
  expected_beat beat_q[$];
  logic [3:0] written_expected;
  logic [7:0] written_source_expected;
  int unsigned units_sent;
  int unsigned units_written;
  int unsigned reads_sent;
  int unsigned beats_checked;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
  endfunction

  function automatic void phase(input string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  // Clock
  initial begin : clock_core
    real period;
    period = 0.943;
    void'($value$plusargs("period_ns=%f", period));
    core_clk = 1'b0;
    forever begin
      #(period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Drive the record input, the reservation and the crossbar source
  always @(posedge core_clk) begin
    logic [15:0] ack_vector;
    int destination;
    int unsigned due;
    cycle++;
    if (cycle > 200000) begin
      fail("watchdog");
      $finish;
    end

    if (!running) begin
      rec_tvalid <= 1'b0;
      res_gnt_valid <= 1'b0;
      xbo_ready <= 1'b0;
      xbo_ack <= '0;
      ready_seen = 0;
      request_q.delete();
      sending = 0;
      offered = 0;
      for (int k = 0; k < 16; k++) begin
        ack_due[k].delete();
        ack_last[k] = 0;
      end
    end else begin

      // Count requests, done pulses and accepted beats
      if (res_req_valid) request_q.push_back(int'(res_req_units));
      if (res_done) dones++;
      if (rec_tvalid && rec_tready) begin
        offered = 0;
        first_beat = 0;
        if (beats_left == 0) sending = 0;
        else beats_left--;
      end

      // Offer the next descriptor or payload beat
      if (!sending && max_length >= 0 && $urandom_range(99, 0) < send_pct) begin
        record_length = $urandom_range(max_length, 0);
        beats_left = (record_length + 15) / 16;
        sending = 1;
        first_beat = 1;
      end
      if (sending && !offered) begin
        offered = 1;
        rec_tvalid <= 1'b1;
        rec_tdata <= {$urandom(), $urandom(), $urandom(), $urandom()};
        if (first_beat) rec_tdata <= {104'd0, 8'($urandom()), 3'd0, 13'(record_length)};
        rec_tkeep <= '1;
        rec_tlast <= (beats_left == 0);
        rec_tag <= 24'($urandom());
        rec_commit <= 1'($urandom());
      end else if (!sending) begin
        rec_tvalid <= 1'b0;
      end

      // Grant waiting requests at any phase
      res_gnt_valid <= 1'b0;
      if (grant_gap > 0) grant_gap--;
      if (request_q.size() > 0 && grant_gap == 0 && $urandom_range(99, 0) < grant_pct) begin
        res_gnt_valid <= 1'b1;
        res_gnt_lsn <= tail_lsn;
        tail_lsn = tail_lsn + 40'(16 * request_q.pop_front());
        grants++;
        grant_gap = 1;
      end

      // Take transfers and acknowledge every unit later, in order per position
      if (xbo_valid && ready_seen) begin
        for (int p = 0; p < 4; p++) begin
          if (xbo_mask[p]) begin
            destination = 4 * int'(xbo_lane) + p;
            due = cycle + $urandom_range(ack_delay_max, 3);
            if (destination == slow_position) due = cycle + $urandom_range(slow_delay_max, slow_delay_min);
            if (int'(due - ack_last[destination]) <= 0) due = ack_last[destination] + 1;
            ack_last[destination] = due;
            ack_due[destination].push_back(due);
          end
        end
      end
      ack_vector = '0;
      for (int k = 0; k < 16; k++) begin
        if (ack_due[k].size() > 0 && int'(cycle - ack_due[k][0]) >= 0) begin
          void'(ack_due[k].pop_front());
          ack_vector[k] = 1'b1;
        end
      end
      xbo_ack <= ack_vector;
      ready_seen = xbo_ready;
      xbo_ready <= 1'($urandom_range(99, 0) < ready_pct);
    end
  end

  // Model the write queues and the SRAMs at each edge
  // The lane writes a unit two edges after its pin register takes it, unless
  // its SRAM is read for flush at that edge, and reports it on the next edge.
  // Position p of a stripe is read p + 2 edges after flr_req is driven and
  // comes out on flr_data two edges after its read.
  always @(posedge core_clk) begin : destination
    logic [3:0] read_now;
    logic read_now_bank [4];
    expected_beat beat;
    queued_unit unit;
    planned_read read;
    logic [7:0] row;
    logic bank;

    // Check what the lane shows at this edge
    if (running && bank_on) begin
      for (int p = 0; p < 4; p++) begin
        if (xbi_written[p] !== written_expected[p]) fail($sformatf("xbi_written[%0d] %b, expected %b", p, xbi_written[p], written_expected[p]));
        else if (written_expected[p] && xbi_written_src[2*p +: 2] !== written_source_expected[2*p +: 2]) fail($sformatf("xbi_written_src for position %0d %0d, expected %0d", p, xbi_written_src[2*p +: 2], written_source_expected[2*p +: 2]));
        if (xbi_written[p] === 1'b1) begin
          bank_credit[p]++;
          units_written++;
        end
      end
      if (beat_q.size() > 0 && beat_q[0].due == cycle) begin
        beat = beat_q.pop_front();
        if (flr_valid !== 1'b1) fail("flr_valid low in a beat of a flush read");
        else if (beat.known && flr_data !== beat.data) fail($sformatf("flr_data %h, expected %h", flr_data, beat.data));
        beats_checked++;
      end else if (flr_valid !== 1'b0) begin
        fail("flr_valid high with no flush read beat due");
      end

      // Follow the reads and writes of this edge
      read_now = '0;
      for (int p = 0; p < 4; p++) begin
        if (read_q[p].size() > 0 && read_q[p][0].due == cycle) begin
          read = read_q[p].pop_front();
          read_now[p] = 1'b1;
          read_now_bank[p] = read.bank;
          beat.due = cycle + 2;
          beat.known = sram_known[4 * read.bank + p][read.row];
          beat.data = sram_model[4 * read.bank + p][read.row];
          beat_q.push_back(beat);
        end
      end
      written_expected = '0;
      for (int p = 0; p < 4; p++) begin
        if (write_model[p].size() > 0 && int'(cycle - write_model[p][0].ready) >= 0 && !(read_now[p] && read_now_bank[p] == write_model[p][0].bank)) begin
          unit = write_model[p].pop_front();
          sram_model[4 * unit.bank + p][unit.row] = unit.data;
          sram_known[4 * unit.bank + p][unit.row] = 1;
          written_expected[p] = 1'b1;
          written_source_expected[2*p +: 2] = unit.source;
        end
      end

      // Drive units against credits and reads at most every fourth cycle
      xbi_valid <= '0;
      xbi_bank <= 4'($urandom());
      xbi_row <= {$urandom()};
      xbi_src <= 8'($urandom());
      xbi_data <= {16{$urandom()}};
      for (int p = 0; p < 4; p++) begin
        if (bank_credit[p] > 0 && $urandom_range(99, 0) < bank_unit_pct) begin
          unit.bank = 1'($urandom());
          unit.row = 8'($urandom_range(bank_rows - 1, 0));
          unit.source = 2'($urandom());
          unit.data = {$urandom(), $urandom(), $urandom(), $urandom()};
          unit.ready = cycle + 3;
          write_model[p].push_back(unit);
          bank_credit[p]--;
          units_sent++;
          xbi_valid[p] <= 1'b1;
          xbi_bank[p] <= unit.bank;
          xbi_row[8*p +: 8] <= unit.row;
          xbi_src[2*p +: 2] <= unit.source;
          xbi_data[128*p +: 128] <= unit.data;
        end
      end
      flr_req <= 1'b0;
      if (read_gap > 0) read_gap--;
      if (read_gap == 0 && $urandom_range(99, 0) < bank_read_pct) begin
        bank = 1'($urandom());
        row = 8'($urandom_range(bank_rows - 1, 0));
        flr_req <= 1'b1;
        flr_bank <= bank;
        flr_row <= row;
        for (int p = 0; p < 4; p++) begin
          read.due = cycle + 2 + p;
          read.bank = bank;
          read.row = row;
          read_q[p].push_back(read);
        end
        reads_sent++;
        read_gap = 4;
      end
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic lane_reset();
    running = 0;
    rst_sync_n = 1'b0;
    core_cycles(8);
    @(negedge core_clk);
    rst_sync_n = 1'b1;
    running = 1;
    core_cycles(4);
  endtask

  // Stop new records and wait for every granted record to be done
  task automatic drain();
    int guard;
    max_length = -1;
    guard = 0;
    while ((sending || request_q.size() > 0 || dones != grants) && guard < 20000) begin
      core_cycles(1);
      guard++;
    end
    core_cycles(100);
    if (dones != grants) fail($sformatf("%0d records granted, %0d done", grants, dones));
    phase($sformatf("%0d records granted and done", grants));
  endtask

  // Acknowledge one destination and position late, each in turn
  // The records then wait on their units there, so the done tracker's second
  // compare, right behind a done pulse, meets records that lack only those
  // units.
  task automatic slow_position_steps();
    max_length = 200;
    send_pct = 90;
    grant_pct = 80;
    ready_pct = 90;
    ack_delay_max = 6;
    slow_delay_min = 20;
    slow_delay_max = 40;
    for (int position = 0; position < 16; position++) begin
      slow_position = position;
      phase($sformatf("lane %0d position %0d acknowledges in 20 to 40 cycles, the others within 6", position / 4, position % 4));
      core_cycles(SLOW_CYCLES);
    end
    drain();
    slow_position = -1;
  endtask

  // Crossbar units and flush reads on a few rows of each bank
  // Rows repeat within the depth of a write queue, and the reads take
  // the rows that the queues are writing.
  task automatic bank_steps();
    int guard;
    for (int p = 0; p < 4; p++) begin
      bank_credit[p] = WRITE_QUEUE;
      write_model[p].delete();
      read_q[p].delete();
    end
    beat_q.delete();
    written_expected = '0;
    read_gap = 0;
    units_sent = 0;
    units_written = 0;
    reads_sent = 0;
    beats_checked = 0;
    bank_rows = 4;
    for (int step = 0; step < 3; step++) begin
      bank_unit_pct = 30 + 30 * step;
      bank_read_pct = 90 - 30 * step;
      phase($sformatf("units on %0d%% of cycles per position, flush reads on %0d%% of the free cycles, rows 0 to %0d", bank_unit_pct, bank_read_pct, bank_rows - 1));
      bank_on = 1;
      core_cycles(BANK_CYCLES);
    end
    bank_unit_pct = 0;
    bank_read_pct = 0;
    guard = 0;
    while ((units_written != units_sent || beat_q.size() > 0) && guard < 100) begin
      core_cycles(1);
      guard++;
    end
    core_cycles(4);
    bank_on = 0;
    if (units_written != units_sent) fail($sformatf("%0d units sent to the write queues, %0d reported written", units_sent, units_written));
    phase($sformatf("%0d units written, %0d flush reads with %0d beats checked", units_written, reads_sent, beats_checked));
  endtask

  // Random records, grants at any phase, random ready and acknowledgment delays
  task automatic test_traffic();
    tail_lsn = {8'($urandom()), 28'($urandom()), 4'h0};
    lane_reset();
    for (int step = 0; step < 6; step++) begin
      max_length = (step % 2 == 0) ? 16 : 600;
      send_pct = 90;
      grant_pct = 20 + 15 * step;
      ready_pct = 50 + 10 * step;
      ack_delay_max = (step < 3) ? 40 : 6;
      phase($sformatf("records up to %0d bytes, grant %0d%%, ready %0d%%, acknowledgments within %0d cycles", max_length, grant_pct, ready_pct, ack_delay_max));
      core_cycles(2500);
    end
    drain();
    slow_position_steps();
    bank_steps();
  endtask

  // Fail flags: set by a failing compare, kept, cleared by mbist_clear
  task automatic mbist_op(input logic we, input logic [7:0] addr, input logic data, input logic cmp, input logic exp);
    @(negedge core_clk);
    mbist_ce = 1'b1;
    mbist_we = we;
    mbist_addr = addr;
    mbist_wdata = data;
    mbist_cmp = cmp;
    mbist_exp = exp;
    @(negedge core_clk);
    mbist_ce = 1'b0;
    mbist_we = 1'b0;
    mbist_cmp = 1'b0;
  endtask

  task automatic mbist_clear_flags();
    @(negedge core_clk);
    mbist_clear = 1'b1;
    @(negedge core_clk);
    mbist_clear = 1'b0;
    core_cycles(8);
  endtask

  task automatic expect_flags(input logic [7:0] expected, input string when);
    core_cycles(8);
    if (mbist_fail !== expected) fail($sformatf("mbist_fail %b %s, expected %b", mbist_fail, when, expected));
  endtask

  task automatic test_mbist();
    lane_reset();
    max_length = -1;
    @(negedge core_clk);
    mbist_en = 1'b1;
    core_cycles(4);
    mbist_clear_flags();
    expect_flags(8'h00, "after mbist_clear");

    // Write and read back both backgrounds
    phase("matching compares leave the flags clear");
    for (int row = 0; row < 4; row++) begin
      mbist_op(1'b1, 8'(row), 1'b0, 1'b0, 1'b0);
      mbist_op(1'b0, 8'(row), 1'b0, 1'b1, 1'b0);
      mbist_op(1'b1, 8'(row), 1'b1, 1'b0, 1'b0);
      mbist_op(1'b0, 8'(row), 1'b0, 1'b1, 1'b1);
    end
    expect_flags(8'h00, "after matching compares");

    // One failing compare sets every flag, and matching ones keep them
    phase("a failing compare sets the flags until mbist_clear");
    mbist_op(1'b0, 8'd2, 1'b0, 1'b1, 1'b0);
    expect_flags(8'hFF, "after a failing compare");
    for (int k = 0; k < 5; k++) begin
      mbist_op(1'b0, 8'd2, 1'b0, 1'b1, 1'b1);
    end
    expect_flags(8'hFF, "after matching compares that follow a failure");
    mbist_op(1'b0, 8'd2, 1'b0, 1'b0, 1'b0);
    expect_flags(8'hFF, "after a read without compare");
    mbist_clear_flags();
    expect_flags(8'h00, "after mbist_clear");
    mbist_op(1'b0, 8'd2, 1'b0, 1'b1, 1'b1);
    expect_flags(8'h00, "after a matching compare");
    @(negedge core_clk);
    mbist_en = 1'b0;
    core_cycles(8);
  endtask

  initial begin : main
    errors = 0;
    cycle = 0;
    running = 0;
    rst_sync_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rec_tvalid = 1'b0;
    rec_tdata = '0;
    rec_tkeep = '0;
    rec_tlast = 1'b0;
    rec_tag = '0;
    rec_commit = 1'b0;
    res_gnt_valid = 1'b0;
    res_gnt_lsn = '0;
    res_enable = 1'b1;
    xbo_ready = 1'b0;
    xbo_ack = '0;
    xbi_valid = '0;
    xbi_bank = '0;
    xbi_row = '0;
    xbi_src = '0;
    xbi_data = '0;
    flr_req = 1'b0;
    flr_bank = 1'b0;
    flr_row = '0;
    mbist_en = 1'b0;
    mbist_ce = 1'b0;
    mbist_we = 1'b0;
    mbist_addr = '0;
    mbist_wdata = 1'b0;
    mbist_cmp = 1'b0;
    mbist_exp = 1'b0;
    mbist_clear = 1'b0;
    max_length = -1;
    send_pct = 0;
    grant_pct = 0;
    grant_gap = 0;
    grants = 0;
    dones = 0;
    ready_pct = 0;
    ack_delay_max = 3;
    slow_position = -1;
    slow_delay_min = 0;
    slow_delay_max = 0;
    bank_on = 0;
    bank_unit_pct = 0;
    bank_read_pct = 0;
    bank_rows = 1;
    written_expected = '0;
    written_source_expected = '0;
    sending = 0;
    beats_left = 0;
    ready_seen = 0;
    offered = 0;
    first_beat = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    phase("start");
    case (test_name)
      "traffic": test_traffic();
      "mbist": test_mbist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    phase($sformatf("finished with %0d errors", errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
