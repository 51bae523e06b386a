// Commit-waiter FIFO
module wla_commit_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         write_cycle,
  input  logic [3:0]   commit_valid,
  input  logic [95:0]  commit_tag,
  input  logic [159:0] commit_end,
  input  logic [2:0]   pop_count,
  output logic [3:0]   window_valid,
  output logic [95:0]  window_tag,
  output logic [159:0] window_end,
  input  logic         mbist_en,
  input  logic         mbist_ce,
  input  logic         mbist_we,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_wdata,
  input  logic         mbist_cmp,
  input  logic         mbist_exp,
  input  logic         mbist_clear,
  output logic [3:0]   mbist_fail
);

  localparam int SRAMS = 4;
  localparam int BUFFER_DEPTH = 8;

  logic [10:0]      write_entry;
  logic [10:0]      read_entry;
  logic [2:0]       buffer_head;
  logic [3:0]       buffer_count;
  logic [7:0][63:0] buffer;
  logic [3:0]       read_enable;
  logic [3:0][7:0]  read_row;
  logic [2:0]       read_count;
  logic [1:0]       read_first;
  logic [3:0][63:0] read_data;

  // pack the granted commits in lane order
  logic [3:0][1:0]  commit_rank;
  logic [2:0]       batch_count;
  logic [3:0][63:0] batch;

  assign commit_rank[0] = 2'd0;
  assign commit_rank[1] = 2'(commit_valid[0]);
  assign commit_rank[2] = 2'(commit_valid[0]) + 2'(commit_valid[1]);
  assign commit_rank[3] = 2'(commit_valid[0]) + 2'(commit_valid[1]) + 2'(commit_valid[2]);
  assign batch_count = 3'(commit_valid[0]) + 3'(commit_valid[1]) + 3'(commit_valid[2]) + 3'(commit_valid[3]);

  always_comb begin
    batch = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (commit_valid[lane]) begin
        batch[commit_rank[lane]] = batch[commit_rank[lane]] | {commit_tag[lane*24 +: 24], commit_end[lane*40 +: 40]};
      end
    end
  end

  // bypass the SRAMs while they hold nothing and the buffer has room
  logic [10:0] stored;
  logic        bypass;

  assign bypass = batch_count != '0 && stored == '0 && read_count == '0 && 4'(batch_count) + buffer_count <= 4'(BUFFER_DEPTH);

  // route each entry to SRAM n mod 4, row n / 4
  logic [3:0]       write_enable;
  logic [3:0][7:0]  write_row;
  logic [3:0][63:0] write_data;

  always_comb begin
    for (int sram = 0; sram < SRAMS; sram++) begin
      logic [1:0] offset;

      offset = 2'(sram) - write_entry[1:0];
      write_enable[sram] = !bypass && 3'(offset) < batch_count;
      write_row[sram] = write_entry[9:2] + 8'(2'(sram) < write_entry[1:0]);
      write_data[sram] = batch[offset];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry <= '0;
    end else begin
      write_entry <= write_entry + 11'(batch_count);
    end
  end

  // issue reads for the next cycle while the buffer has room
  logic [3:0]      read_enable_next;
  logic [3:0][7:0] read_row_next;
  logic [3:0]      buffer_after;
  logic [3:0]      buffer_free;
  logic [2:0]      read_issue;

  assign buffer_after = buffer_count - 4'(pop_count) + 4'(read_count);
  assign buffer_free = 4'(BUFFER_DEPTH) - buffer_after;

  always_comb begin
    read_issue = 3'd4;
    if (stored < 11'(read_issue)) begin
      read_issue = 3'(stored);
    end
    if (buffer_free < 4'(read_issue)) begin
      read_issue = 3'(buffer_free);
    end
    if (!write_cycle) begin
      read_issue = '0;
    end
  end

  // count entries held in the SRAMs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
    end else begin
      stored <= stored + (bypass ? 11'd0 : 11'(batch_count)) - 11'(read_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_entry <= '0;
      read_enable <= '0;
      read_count <= '0;
      read_first <= '0;
    end else begin
      read_entry <= read_entry + 11'(read_issue) + (bypass ? 11'(batch_count) : 11'd0);
      if (write_cycle) begin
        read_count <= read_issue;
        read_first <= read_entry[1:0];
        read_enable <= read_enable_next;
      end
    end
  end

  always_comb begin
    for (int sram = 0; sram < SRAMS; sram++) begin
      logic [1:0] offset;

      offset = 2'(sram) - read_entry[1:0];
      read_enable_next[sram] = 3'(offset) < read_issue;
      read_row_next[sram] = read_entry[9:2] + 8'(2'(sram) < read_entry[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (write_cycle) begin
      read_row <= read_row_next;
    end
  end

  // SRAMs write in the first cycle of a round and read in the second
  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_sram
    wla_sram_256x64 u_sram (
      .clk(clk),
      .test_en(test_en),
      .ce(write_cycle ? write_enable[sram] : read_enable[sram]),
      .we(write_cycle),
      .addr(write_cycle ? write_row[sram] : read_row[sram]),
      .wdata(write_data[sram]),
      .rdata(read_data[sram]),
      .mbist_en(mbist_en),
      .mbist_ce(mbist_ce),
      .mbist_we(mbist_we),
      .mbist_addr(mbist_addr),
      .mbist_wdata(mbist_wdata)
    );
  end

  // append read returns or bypassed entries behind the buffer
  logic [2:0]       append_count;
  logic [3:0][63:0] append_data;
  logic [2:0]       buffer_tail;

  assign append_count = bypass ? batch_count : (write_cycle ? read_count : 3'd0);
  assign buffer_tail = buffer_head + buffer_count[2:0];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      append_data[index] = bypass ? batch[index] : read_data[2'(read_first + 2'(index))];
    end
  end

  logic [7:0][2:0] append_index;

  always_comb begin
    for (int position = 0; position < BUFFER_DEPTH; position++) begin
      append_index[position] = 3'(position) - buffer_tail;
    end
  end

  for (genvar position = 0; position < BUFFER_DEPTH; position++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (append_index[position] < append_count) begin
        buffer[position] <= append_data[append_index[position][1:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_count <= '0;
    end else begin
      buffer_head <= buffer_head + pop_count;
      buffer_count <= buffer_count - 4'(pop_count) + 4'(append_count);
    end
  end

  // present the four oldest entries
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [63:0] entry;

      entry = buffer[3'(buffer_head + 3'(slot))];
      window_valid[slot] = 4'(slot) < buffer_count;
      window_tag[slot*24 +: 24] = entry[63:40];
      window_end[slot*40 +: 40] = entry[39:0];
    end
  end

  // compare MBIST reads one cycle after the operation
  logic compare_pending;
  logic expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      expected <= 1'b0;
      mbist_fail <= '0;
    end else begin
      compare_pending <= mbist_cmp;
      expected <= mbist_exp;
      for (int sram = 0; sram < SRAMS; sram++) begin
        if (mbist_clear) begin
          mbist_fail[sram] <= 1'b0;
        end else if (compare_pending && read_data[sram] != {64{expected}}) begin
          mbist_fail[sram] <= 1'b1;
        end
      end
    end
  end

endmodule
