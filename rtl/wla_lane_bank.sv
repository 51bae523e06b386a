// Lane log buffer banks
module wla_lane_bank #(
  parameter int WQ_DEPTH = wla_pkg::WQ_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic [3:0]   incoming_valid,
  input  logic [3:0]   incoming_bank,
  input  logic [31:0]  incoming_row,
  input  logic [7:0]   incoming_src,
  input  logic [511:0] incoming_data,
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

  // Every unit in flight on the crossbar holds a queue entry, so the queue
  // covers the crossbar's credit loop and WQ_DEPTH more units for conflicts.
  localparam int ENTRY_W = 1 + 8 + 2 + 128;
  localparam int ENTRIES = wla_pkg::XBAR_LOOP + WQ_DEPTH;
  localparam int PTR_W = $clog2(ENTRIES);
  localparam int COUNT_W = $clog2(ENTRIES + 1);

  logic [ENTRY_W-1:0]       queue [4][ENTRIES];
  logic [PTR_W-1:0]         write_pointer [4];
  logic [PTR_W-1:0]         read_pointer [4];
  logic [COUNT_W-1:0]       count [4];
  logic [3:0]               write;

  logic [ENTRY_W-1:0]       head [4];
  logic [3:0]               head_valid;
  logic [3:0]               head_bank;
  logic [7:0]               head_row [4];
  logic [1:0]               head_src [4];
  logic [127:0]             head_data [4];

  logic                     read_request;
  logic                     read_bank_first;
  logic [7:0]               read_row_first;
  logic                     read_bank;
  logic [7:0]               read_row;
  logic [3:0]               read_step;
  logic [3:0]               beat_step;
  logic [1:0][3:0]          read_now;

  logic                     bist_en;
  logic                     bist_ce;
  logic                     bist_we;
  logic [7:0]               bist_addr;
  logic                     bist_wdata;
  logic                     bist_cmp;
  logic                     bist_exp;
  logic                     bist_clear;
  logic                     compare;
  logic                     expected;
  logic                     compare_late;
  logic [7:0]               mismatch;

  logic [7:0]               sram_ce;
  logic [7:0]               sram_we;
  logic [7:0][7:0]          sram_addr;
  logic [7:0][127:0]        sram_rdata;

  // Step a queue pointer
  function automatic logic [PTR_W-1:0] step(input logic [PTR_W-1:0] pointer, input logic advance);
    if (!advance) begin
      return pointer;
    end
    return pointer == PTR_W'(ENTRIES - 1) ? '0 : pointer + PTR_W'(1);
  endfunction

  // Register the flush read request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
    end else begin
      read_request <= flr_req;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_first <= flr_bank;
    read_row_first <= flr_row;
  end

  // Read position p of the stripe p cycles after the request
  // Staggering the four reads keeps each SRAM busy for one cycle only, and
  // every unit is read in the cycle before it goes out on flr_data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_step[3:1] <= '0;
      beat_step <= '0;
    end else begin
      read_step[3:1] <= read_step[2:0];
      beat_step <= read_step;
    end
  end

  assign read_step[0] = read_request;

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_bank <= read_bank_first;
      read_row <= read_row_first;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_read_bank
    assign read_now[b][0] = read_step[0] && read_bank_first == 1'(b);
    for (genvar p = 1; p < 4; p++) begin : g_read_position
      assign read_now[b][p] = read_step[p] && read_bank == 1'(b);
    end
  end

  // Return the unit read in the previous cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flr_valid <= 1'b0;
    end else begin
      flr_valid <= |beat_step;
    end
  end

  // Gather the unit along the SRAM row, west to east
  // The select is an AND-OR chain through the four pin channels, so only
  // 128 wires pass each SRAM pair, where a mux of all eight SRAMs in one
  // place had 1,024 wires converge under the row. Each link is a module of
  // its own, so that synthesis keeps the chain and each link stays in its
  // position's channel.
  logic [127:0] beat_chain [5];

  assign beat_chain[0] = '0;

  for (genvar p = 0; p < 4; p++) begin : g_beat
    wla_lane_read_link #(
      .FIRST (p == 0)
    ) u_link (
      .step       (beat_step[p]),
      .bank       (read_bank),
      .bank0_data (sram_rdata[p]),
      .bank1_data (sram_rdata[4 + p]),
      .chain_in   (beat_chain[p]),
      .chain_out  (beat_chain[p + 1])
    );
  end

  always_ff @(posedge clk) begin
    if (|beat_step) begin
      flr_data <= beat_chain[4];
    end
  end

  // Check that one position is read at a time
  // The port takes at most one request every four cycles, so the steps are
  // one-hot and the chain equals a select by position.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0(beat_step))
      else $error("flush read steps %b overlap", beat_step);
    end
  end

  // Write queue of each position
  // Units come from the lane's input registers. The top sends a unit only
  // against a credit, so a queue never overflows.
  for (genvar p = 0; p < 4; p++) begin : g_queue
    logic [ENTRIES-1:0] entry_clk;

    assign head_valid[p] = count[p] != 0;
    assign head[p] = queue[p][read_pointer[p]];
    assign {head_bank[p], head_row[p], head_src[p], head_data[p]} = head[p];

    // A flush read of the same SRAM goes first, and MBIST owns every SRAM
    assign write[p] = head_valid[p] && !bist_en && !(head_bank[p] ? read_now[1][p] : read_now[0][p]);

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      wla_clock_gate u_gate (
        .clk       (clk),
        .enable    (incoming_valid[p] && write_pointer[p] == PTR_W'(e)),
        .test_en   (test_en),
        .gated_clk (entry_clk[e])
      );

      logic [ENTRY_W-1:0] value;

      always_ff @(posedge entry_clk[e]) begin
        value <= {incoming_bank[p], incoming_row[8*p +: 8], incoming_src[2*p +: 2], incoming_data[128*p +: 128]};
      end

      assign queue[p][e] = value;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[p] <= '0;
        read_pointer[p] <= '0;
        count[p] <= '0;
      end else begin
        write_pointer[p] <= step(write_pointer[p], incoming_valid[p]);
        read_pointer[p] <= step(read_pointer[p], write[p]);
        count[p] <= count[p] + COUNT_W'(incoming_valid[p]) - COUNT_W'(write[p]);
      end
    end
  end

  // Report each write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbi_written <= '0;
    end else begin
      xbi_written <= write;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      xbi_written_src[2*p +: 2] <= head_src[p];
    end
  end

  // Register the MBIST broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_ce <= 1'b0;
      bist_cmp <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= mbist_en;
      bist_ce <= mbist_ce;
      bist_cmp <= mbist_cmp;
      bist_clear <= mbist_clear;
    end
  end

  always_ff @(posedge clk) begin
    bist_we <= mbist_we;
    bist_addr <= mbist_addr;
    bist_wdata <= mbist_wdata;
    bist_exp <= mbist_exp;
  end

  // Eight SRAMs, index 4b+p
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar p = 0; p < 4; p++) begin : g_position
      localparam int S = 4 * b + p;

      assign sram_ce[S] = read_now[b][p] || (write[p] && head_bank[p] == 1'(b));
      assign sram_we[S] = !read_now[b][p];
      assign sram_addr[S] = !read_now[b][p] ? head_row[p] : p == 0 ? read_row_first : read_row;

      wla_sram_256x128 u_sram (
        .clk         (clk),
        .test_en     (test_en),
        .ce          (sram_ce[S]),
        .we          (sram_we[S]),
        .addr        (sram_addr[S]),
        .wdata       (head_data[p]),
        .rdata       (sram_rdata[S]),
        .mbist_en    (bist_en),
        .mbist_ce    (bist_ce),
        .mbist_we    (bist_we),
        .mbist_addr  (bist_addr),
        .mbist_wdata (bist_wdata)
      );
    end
  end

  // Compare the MBIST read word one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare <= 1'b0;
      compare_late <= 1'b0;
    end else begin
      compare <= bist_cmp;
      compare_late <= compare;
    end
  end

  always_ff @(posedge clk) begin
    expected <= bist_exp;
    for (int s = 0; s < 8; s++) begin
      mismatch[s] <= |(sram_rdata[s] ^ {128{expected}});
    end
  end

  // Keep the fail flags until cleared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_fail <= '0;
    end else if (bist_clear) begin
      mbist_fail <= '0;
    end else if (compare_late) begin
      mbist_fail <= mbist_fail | mismatch;
    end
  end

endmodule
