// Register file
module wla_regfile (
  input  logic        cfg_clk,
  input  logic        rst_n,

  // AXI4-Lite slave
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  output logic [1:0]  csr_bresp,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  input  logic [11:0] csr_araddr,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,
  output logic        csr_irq,

  // writes taken by the core side
  output logic        cfg_phase,
  output logic        write_ctrl,
  output logic        write_command,
  output logic        write_error,
  output logic [3:0]  write_data,

  // settings
  output logic [15:0] seal_timer,
  output logic [39:0] start_lsn,

  // core-side registers
  input  logic [11:0] status,
  input  logic [3:0]  error,
  input  logic [39:0] tail_lsn,
  input  logic [39:0] flushed_lsn,
  input  logic [39:0] durable_lsn,
  input  logic [31:0] record_count,
  input  logic [31:0] segment_count,
  input  logic [31:0] ack_error_count,
  input  logic [31:0] frame_error_count,
  input  logic [31:0] release_count,
  input  logic [35:0] mbist_fail
);

  // Word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_SEAL_TIMER = 10'h002;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h003;
  localparam logic [9:0] WORD_START_LSN_LO = 10'h004;
  localparam logic [9:0] WORD_START_LSN_HI = 10'h005;
  localparam logic [9:0] WORD_COMMAND = 10'h006;
  localparam logic [9:0] WORD_STATUS = 10'h008;
  localparam logic [9:0] WORD_ERROR = 10'h009;
  localparam logic [9:0] WORD_TAIL_LSN_LO = 10'h00C;
  localparam logic [9:0] WORD_TAIL_LSN_HI = 10'h00D;
  localparam logic [9:0] WORD_FLUSHED_LSN_LO = 10'h00E;
  localparam logic [9:0] WORD_FLUSHED_LSN_HI = 10'h00F;
  localparam logic [9:0] WORD_DURABLE_LSN_LO = 10'h010;
  localparam logic [9:0] WORD_DURABLE_LSN_HI = 10'h011;
  localparam logic [9:0] WORD_RECORD_COUNT = 10'h014;
  localparam logic [9:0] WORD_SEGMENT_COUNT = 10'h015;
  localparam logic [9:0] WORD_ACK_ERROR_COUNT = 10'h016;
  localparam logic [9:0] WORD_FRAME_ERROR_COUNT = 10'h017;
  localparam logic [9:0] WORD_RELEASE_COUNT = 10'h018;
  localparam logic [9:0] WORD_MBIST_FAIL_LO = 10'h01C;
  localparam logic [9:0] WORD_MBIST_FAIL_HI = 10'h01D;

  localparam logic [31:0] ID_VALUE = 32'h5741_0001;
  localparam logic [15:0] SEAL_TIMER_RESET = 16'h0400;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic logic mapped(input logic [9:0] word);
    case (word)
      WORD_ID,
      WORD_CTRL,
      WORD_SEAL_TIMER,
      WORD_IRQ_ENABLE,
      WORD_START_LSN_LO,
      WORD_START_LSN_HI,
      WORD_COMMAND,
      WORD_STATUS,
      WORD_ERROR,
      WORD_TAIL_LSN_LO,
      WORD_TAIL_LSN_HI,
      WORD_FLUSHED_LSN_LO,
      WORD_FLUSHED_LSN_HI,
      WORD_DURABLE_LSN_LO,
      WORD_DURABLE_LSN_HI,
      WORD_RECORD_COUNT,
      WORD_SEGMENT_COUNT,
      WORD_ACK_ERROR_COUNT,
      WORD_FRAME_ERROR_COUNT,
      WORD_RELEASE_COUNT,
      WORD_MBIST_FAIL_LO,
      WORD_MBIST_FAIL_HI: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  endfunction

  logic        aw_full;
  logic [9:0]  aw_word;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        write_fire;
  logic        ar_full;
  logic [9:0]  ar_word;
  logic [3:0]  irq_enable;
  logic [39:4] start_lsn_upper;
  logic [31:0] read_value;
  logic        aw_ready;
  logic        w_ready;
  logic        b_valid;
  logic        ar_ready;
  logic        r_valid;
  logic        irq;

  // Accept one write and one read at a time
  // Each ready is a register loaded from the next state, so the port
  // pins see flops and their reset gates only.
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic aw_full_next;
  logic w_full_next;
  logic b_valid_next;
  logic r_valid_next;

  assign aw_take = csr_awvalid && aw_ready;
  assign w_take = csr_wvalid && w_ready;
  assign ar_take = csr_arvalid && ar_ready;
  assign write_fire = aw_full & w_full;
  assign aw_full_next = aw_take || (aw_full && !write_fire);
  assign w_full_next = w_take || (w_full && !write_fire);
  assign b_valid_next = write_fire || (b_valid && !csr_bready);
  assign r_valid_next = ar_full || (r_valid && !csr_rready);

  // Hold write address and data
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      aw_ready <= 1'b0;
      w_ready <= 1'b0;
      ar_ready <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      aw_ready <= !aw_full_next && !b_valid_next;
      w_ready <= !w_full_next && !b_valid_next;
      ar_ready <= !ar_take && !r_valid_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_take) begin
      aw_word <= csr_awaddr[11:2];
    end

    if (w_take) begin
      w_data <= csr_wdata;
      w_strb <= csr_wstrb;
    end
  end

  // Respond to the write
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      csr_bresp <= RESP_OKAY;
    end else begin
      b_valid <= b_valid_next;
      if (write_fire) begin
        csr_bresp <= mapped(aw_word) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // Write the settings byte by byte
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      seal_timer <= SEAL_TIMER_RESET;
      irq_enable <= '0;
      start_lsn_upper <= '0;
    end else if (write_fire) begin
      if (aw_word == WORD_SEAL_TIMER) begin
        if (w_strb[0]) begin
          seal_timer[7:0] <= w_data[7:0];
        end
        if (w_strb[1]) begin
          seal_timer[15:8] <= w_data[15:8];
        end
      end

      if (aw_word == WORD_IRQ_ENABLE && w_strb[0]) begin
        irq_enable <= w_data[3:0];
      end

      if (aw_word == WORD_START_LSN_LO) begin
        if (w_strb[0]) begin
          start_lsn_upper[7:4] <= w_data[7:4];
        end
        if (w_strb[1]) begin
          start_lsn_upper[15:8] <= w_data[15:8];
        end
        if (w_strb[2]) begin
          start_lsn_upper[23:16] <= w_data[23:16];
        end
        if (w_strb[3]) begin
          start_lsn_upper[31:24] <= w_data[31:24];
        end
      end

      if (aw_word == WORD_START_LSN_HI && w_strb[0]) begin
        start_lsn_upper[39:32] <= w_data[7:0];
      end
    end
  end

  assign start_lsn = {start_lsn_upper, 4'b0};

  // Pass writes to the core for one cfg cycle
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      cfg_phase <= 1'b0;
      write_ctrl <= 1'b0;
      write_command <= 1'b0;
      write_error <= 1'b0;
    end else begin
      cfg_phase <= !cfg_phase;
      write_ctrl <= write_fire && aw_word == WORD_CTRL && w_strb[0];
      write_command <= write_fire && aw_word == WORD_COMMAND && w_strb[0];
      write_error <= write_fire && aw_word == WORD_ERROR && w_strb[0];
    end
  end

  always_ff @(posedge cfg_clk) begin
    write_data <= w_data[3:0];
  end

  // Select the read value
  always_comb begin
    case (ar_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CTRL: read_value = {31'b0, status[0]};
      WORD_SEAL_TIMER: read_value = {16'b0, seal_timer};
      WORD_IRQ_ENABLE: read_value = {28'b0, irq_enable};
      WORD_START_LSN_LO: read_value = start_lsn[31:0];
      WORD_START_LSN_HI: read_value = {24'b0, start_lsn[39:32]};
      WORD_STATUS: read_value = {20'b0, status};
      WORD_ERROR: read_value = {28'b0, error};
      WORD_TAIL_LSN_LO: read_value = tail_lsn[31:0];
      WORD_TAIL_LSN_HI: read_value = {24'b0, tail_lsn[39:32]};
      WORD_FLUSHED_LSN_LO: read_value = flushed_lsn[31:0];
      WORD_FLUSHED_LSN_HI: read_value = {24'b0, flushed_lsn[39:32]};
      WORD_DURABLE_LSN_LO: read_value = durable_lsn[31:0];
      WORD_DURABLE_LSN_HI: read_value = {24'b0, durable_lsn[39:32]};
      WORD_RECORD_COUNT: read_value = record_count;
      WORD_SEGMENT_COUNT: read_value = segment_count;
      WORD_ACK_ERROR_COUNT: read_value = ack_error_count;
      WORD_FRAME_ERROR_COUNT: read_value = frame_error_count;
      WORD_RELEASE_COUNT: read_value = release_count;
      WORD_MBIST_FAIL_LO: read_value = mbist_fail[31:0];
      WORD_MBIST_FAIL_HI: read_value = {28'b0, mbist_fail[35:32]};
      default: read_value = '0;
    endcase
  end

  // Hold the read address
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      ar_full <= 1'b0;
    end else begin
      ar_full <= ar_take;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (ar_take) begin
      ar_word <= csr_araddr[11:2];
    end
  end

  // Return the read data
  // A write that completes on the same edge is seen by the next read only.
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      csr_rresp <= RESP_OKAY;
    end else begin
      r_valid <= r_valid_next;
      if (ar_full) begin
        csr_rresp <= mapped(ar_word) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      csr_rdata <= '0;
    end else if (ar_full) begin
      csr_rdata <= read_value;
    end
  end

  // Raise the interrupt
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(error & irq_enable);
    end
  end

  // Close the port while the cfg domain is in reset
  // rst_n is the synchronizer's output and falls with cfg_rst_n, while the
  // registers behind these pins are cleared only on the next cfg_clk edge.
  assign csr_awready = aw_ready && rst_n;
  assign csr_wready = w_ready && rst_n;
  assign csr_bvalid = b_valid && rst_n;
  assign csr_arready = ar_ready && rst_n;
  assign csr_rvalid = r_valid && rst_n;
  assign csr_irq = irq && rst_n;

endmodule
