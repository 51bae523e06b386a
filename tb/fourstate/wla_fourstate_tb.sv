// Four-state reset check of the top
`timescale 1ns/100fs

module wla_fourstate_tb;

  localparam real CORE_HALF = 0.4715;
  localparam real TCK_HALF = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int TCK_RESET_CYCLES = 2;
  localparam int CHECK_CYCLES = 400;
  localparam int HANDSHAKE_CYCLES = 64;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h020;

  // Clocks, resets and scan
  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  // Record inputs
  logic [3:0]   rec_tvalid;
  wire  [3:0]   rec_tready;
  logic [127:0] rec_tdata;
  logic [15:0]  rec_tkeep;
  logic         rec_tlast;
  logic [23:0]  rec_tag;
  logic         rec_commit;

  // Flush, acknowledgment and release
  wire          flush_tvalid;
  logic         flush_tready;
  wire  [511:0] flush_tdata;
  wire  [63:0]  flush_tkeep;
  wire          flush_tlast;
  wire  [3:0]   flush_seg_id;
  wire  [39:0]  flush_start_lsn;
  wire  [13:0]  flush_length;
  logic         ack_valid;
  logic [3:0]   ack_seg_id;
  wire  [3:0]   rel_valid;
  wire  [95:0]  rel_tag;
  logic         rel_ready;

  // Register access
  logic         csr_awvalid;
  wire          csr_awready;
  logic [11:0]  csr_awaddr;
  logic         csr_wvalid;
  wire          csr_wready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  wire          csr_bvalid;
  logic         csr_bready;
  wire  [1:0]   csr_bresp;
  logic         csr_arvalid;
  wire          csr_arready;
  logic [11:0]  csr_araddr;
  wire          csr_rvalid;
  logic         csr_rready;
  wire  [31:0]  csr_rdata;
  wire  [1:0]   csr_rresp;
  wire          csr_irq;

  // Test access
  logic         tap_tck;
  logic         tap_trst_n;
  logic         tap_tms;
  logic         tap_tdi;
  wire          tap_tdo;

  wla_top dut (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .rec0_tvalid     (rec_tvalid[0]),
    .rec0_tready     (rec_tready[0]),
    .rec0_tdata      (rec_tdata),
    .rec0_tkeep      (rec_tkeep),
    .rec0_tlast      (rec_tlast),
    .rec0_tag        (rec_tag),
    .rec0_commit     (rec_commit),
    .rec1_tvalid     (rec_tvalid[1]),
    .rec1_tready     (rec_tready[1]),
    .rec1_tdata      (rec_tdata),
    .rec1_tkeep      (rec_tkeep),
    .rec1_tlast      (rec_tlast),
    .rec1_tag        (rec_tag),
    .rec1_commit     (rec_commit),
    .rec2_tvalid     (rec_tvalid[2]),
    .rec2_tready     (rec_tready[2]),
    .rec2_tdata      (rec_tdata),
    .rec2_tkeep      (rec_tkeep),
    .rec2_tlast      (rec_tlast),
    .rec2_tag        (rec_tag),
    .rec2_commit     (rec_commit),
    .rec3_tvalid     (rec_tvalid[3]),
    .rec3_tready     (rec_tready[3]),
    .rec3_tdata      (rec_tdata),
    .rec3_tkeep      (rec_tkeep),
    .rec3_tlast      (rec_tlast),
    .rec3_tag        (rec_tag),
    .rec3_commit     (rec_commit),
    .flush_tvalid    (flush_tvalid),
    .flush_tready    (flush_tready),
    .flush_tdata     (flush_tdata),
    .flush_tkeep     (flush_tkeep),
    .flush_tlast     (flush_tlast),
    .flush_seg_id    (flush_seg_id),
    .flush_start_lsn (flush_start_lsn),
    .flush_length    (flush_length),
    .ack_valid       (ack_valid),
    .ack_seg_id      (ack_seg_id),
    .rel_valid       (rel_valid),
    .rel_tag         (rel_tag),
    .rel_ready       (rel_ready),
    .csr_awvalid     (csr_awvalid),
    .csr_awready     (csr_awready),
    .csr_awaddr      (csr_awaddr),
    .csr_wvalid      (csr_wvalid),
    .csr_wready      (csr_wready),
    .csr_wdata       (csr_wdata),
    .csr_wstrb       (csr_wstrb),
    .csr_bvalid      (csr_bvalid),
    .csr_bready      (csr_bready),
    .csr_bresp       (csr_bresp),
    .csr_arvalid     (csr_arvalid),
    .csr_arready     (csr_arready),
    .csr_araddr      (csr_araddr),
    .csr_rvalid      (csr_rvalid),
    .csr_rready      (csr_rready),
    .csr_rdata       (csr_rdata),
    .csr_rresp       (csr_rresp),
    .csr_irq         (csr_irq),
    .tap_tck         (tap_tck),
    .tap_trst_n      (tap_trst_n),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo)
  );

  // Core and cfg clocks from one time base
  // cfg_clk rises with every other core_clk edge, as it does outside the block.
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(CORE_HALF);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(CORE_HALF);
      core_clk = 1'b0;
    end
  end

  // Test clock, unrelated to the core
  initial begin
    tap_tck = 1'b0;
    #(3.17);
    forever begin
      #(TCK_HALF);
      tap_tck = ~tap_tck;
    end
  end

  // Hold every input at a known value from time zero
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rec_tvalid = '0;
    rec_tdata = '0;
    rec_tkeep = '0;
    rec_tlast = 1'b0;
    rec_tag = '0;
    rec_commit = 1'b0;
    flush_tready = 1'b1;
    ack_valid = 1'b0;
    ack_seg_id = '0;
    // Hold rel_ready low. With it high the release port reloads every cycle,
    // which would hide a port register that leaves reset unknown.
    rel_ready = 1'b0;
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
  end

  // Release each reset after its minimum length
  logic core_released;
  logic cfg_released;
  logic tap_released;

  initial begin
    core_rst_n = 1'b0;
    core_released = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    cfg_rst_n = 1'b0;
    cfg_released = 1'b0;
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_released = 1'b1;
  end

  initial begin
    tap_trst_n = 1'b0;
    tap_released = 1'b0;
    repeat (TCK_RESET_CYCLES) @(posedge tap_tck);
    @(negedge tap_tck);
    tap_trst_n = 1'b1;
    tap_released = 1'b1;
  end

  // Check the control outputs in every core cycle once all resets are released
  // Data buses qualified by a valid (tdata, tkeep, segment fields, tags, bresp,
  // rdata, rresp) and scan_out, which only carries data in shift, are left out.
  int checked_cycles = 0;
  int unknown_count = 0;
  logic [31:0] seen = '0;
  logic checking = 1'b0;

  task automatic check_bits(input string name, input logic [3:0] value, input int width, input int index);
    string bit_name;
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        unknown_count++;
        if (width == 1)
          bit_name = name;
        else
          bit_name = $sformatf("%s[%0d]", name, i);
        if (!seen[index + i]) begin
          seen[index + i] = 1'b1;
          $display("fourstate: %s is %b at %0.3f ns, in cycle %0d after the release", bit_name, value[i], $realtime,
                   checked_cycles);
        end
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      check_bits("rec_tready", rec_tready, 4, 0);
      check_bits("flush_tvalid", flush_tvalid, 1, 4);
      check_bits("flush_tlast", flush_tlast, 1, 5);
      check_bits("rel_valid", rel_valid, 4, 6);
      check_bits("csr_awready", csr_awready, 1, 10);
      check_bits("csr_wready", csr_wready, 1, 11);
      check_bits("csr_bvalid", csr_bvalid, 1, 12);
      check_bits("csr_arready", csr_arready, 1, 13);
      check_bits("csr_rvalid", csr_rvalid, 1, 14);
      check_bits("csr_irq", csr_irq, 1, 15);
      check_bits("tap_tdo", tap_tdo, 1, 16);
    end
  end

  // Register access on cfg_clk, with a bound on every handshake
  task automatic csr_write(input logic [11:0] address, input logic [31:0] data);
    int cycles;
    logic address_done;
    logic data_done;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    @(negedge cfg_clk);
    csr_awvalid = 1'b1;
    csr_awaddr = address;
    csr_wvalid = 1'b1;
    csr_wdata = data;
    csr_wstrb = 4'hF;
    while (!(address_done && data_done) && cycles < HANDSHAKE_CYCLES) begin
      @(posedge cfg_clk);
      if (csr_awvalid && csr_awready === 1'b1) address_done = 1'b1;
      if (csr_wvalid && csr_wready === 1'b1) data_done = 1'b1;
      @(negedge cfg_clk);
      if (address_done) csr_awvalid = 1'b0;
      if (data_done) csr_wvalid = 1'b0;
      cycles++;
    end
    while (csr_bvalid !== 1'b1 && cycles < HANDSHAKE_CYCLES) begin
      @(negedge cfg_clk);
      cycles++;
    end
    if (cycles >= HANDSHAKE_CYCLES) $display("fourstate: write of %h got no response", address);
    @(negedge cfg_clk);
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data);
    int cycles;
    cycles = 0;
    data = 'x;
    @(negedge cfg_clk);
    csr_arvalid = 1'b1;
    csr_araddr = address;
    while (csr_arvalid && cycles < HANDSHAKE_CYCLES) begin
      @(posedge cfg_clk);
      if (csr_arready === 1'b1) begin
        @(negedge cfg_clk);
        csr_arvalid = 1'b0;
      end
      cycles++;
    end
    while (csr_rvalid !== 1'b1 && cycles < HANDSHAKE_CYCLES) begin
      @(negedge cfg_clk);
      cycles++;
    end
    data = csr_rdata;
    if (cycles >= HANDSHAKE_CYCLES) $display("fourstate: read of %h got no response", address);
    @(negedge cfg_clk);
  endtask

  // Run the reset, one register write and two reads, then idle
  logic [31:0] read_data;

  initial begin
    wait (core_released && cfg_released && tap_released);
    @(negedge core_clk);
    checking = 1'b1;
    $display("fourstate: all resets released at %0.3f ns, checking control outputs", $realtime);
    csr_read(REG_ID, read_data);
    $display("fourstate: ID reads %h", read_data);
    csr_write(REG_CTRL, 32'h1);
    csr_read(REG_STATUS, read_data);
    $display("fourstate: STATUS reads %h after enable", read_data);
    while (checked_cycles < CHECK_CYCLES) @(posedge core_clk);
    if (unknown_count == 0)
      $display("fourstate: PASS, %0d core cycles, no control output X or Z", checked_cycles);
    else
      $display("fourstate: FAIL, %0d control bits unknown, %0d times over %0d core cycles", $countones(seen),
               unknown_count, checked_cycles);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(20000.0);
    $display("fourstate: FAIL, time-out at %0.3f ns", $realtime);
    $finish;
  end

endmodule
