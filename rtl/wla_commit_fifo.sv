// Commit-waiter FIFO
module wla_commit_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         write_cycle,
  input  logic [3:0]   commit_valid,
  input  logic [95:0]  commit_tag,
  input  logic [55:0]  commit_end,
  input  logic [17:4]  watermark,
  input  logic [39:4]  watermark_seen,
  input  logic [2:0]   pop_count,
  output logic [1:0]   head_bank,
  output logic [3:0]   bank_valid,
  output logic [95:0]  bank_tag,
  output logic [3:0]   bank_durable,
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

  // Register the granted commits on their way from the centre
  // The SRAMs stand at the east end of the band, about 500 um from the
  // reservation unit, so the entries and the round phase take a register
  // stage first. The reservation unit counts an entry as used from its
  // grant, so this stage needs no room of its own, and the whole FIFO
  // simply runs one cycle later.
  localparam int SRAMS = 4;
  localparam int ENTRY_W = 38;
  localparam int BUFFER_DEPTH = 8;

  logic             entry_first;
  logic [3:0]       entry_valid;
  logic [2:0]       entry_count;
  logic [3:0][3:0]  entry_route;
  logic [95:0]      entry_tag;
  logic [55:0]      entry_end;
  logic [9:0]       write_entry;

  // Rank the granted commits in lane order and route the commit of rank r
  // to SRAM (write pointer + r) mod 4 before the stage, so that behind it
  // each SRAM selects its entry with one AND-OR. Commits come at most every
  // other cycle, so the stage is empty whenever new ones arrive, and the
  // write pointer does not move before they are written.
  logic [3:0][1:0] commit_rank;
  logic [2:0]      commit_count;
  logic [3:0]      route_valid;
  logic [3:0][3:0] route;

  assign commit_rank[0] = 2'd0;
  assign commit_rank[1] = 2'(commit_valid[0]);
  assign commit_rank[2] = 2'(commit_valid[0]) + 2'(commit_valid[1]);
  assign commit_rank[3] = 2'(commit_valid[0]) + 2'(commit_valid[1]) + 2'(commit_valid[2]);
  assign commit_count = 3'(commit_valid[0]) + 3'(commit_valid[1]) + 3'(commit_valid[2]) + 3'(commit_valid[3]);

  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_route
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign route[sram][lane] = commit_valid[lane] && commit_rank[lane] == 2'(2'(sram) - write_entry[1:0]);
    end

    assign route_valid[sram] = route[sram] != '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_first <= 1'b0;
      entry_valid <= '0;
      entry_count <= '0;
    end else begin
      entry_first <= write_cycle;
      entry_valid <= route_valid;
      entry_count <= commit_count;
    end
  end

  always_ff @(posedge clk) begin
    entry_route <= route;
    entry_tag <= commit_tag;
    entry_end <= commit_end;
  end

  // Check that commits never come in two cycles in a row
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (entry_valid == '0 || commit_valid == '0)
      else $error("commits %b arrived behind entries %b", commit_valid, entry_valid);
    end
  end

  // An SRAM word holds the tag and end LSN bits [39:4], a head-buffer entry
  // the tag and bits [17:4]. A durable tag can wait for rel_ready while the
  // watermark moves on by any distance, so each entry is compared on its
  // whole LSN as it leaves its SRAM and on the kept bits after that.
  logic [9:0]       read_entry;
  logic [10:0]      stored;
  logic [3:0]       buffer_count;
  logic [3:0]       read_enable;
  logic [7:0]       read_row;
  logic [1:0]       read_first;
  logic [2:0]       read_count;
  logic [3:0][63:0] read_data;

  // select each SRAM's entry
  logic [3:0][ENTRY_W-1:0] batch_data;

  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_select
    logic [3:0][ENTRY_W-1:0] term;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign term[lane] = {ENTRY_W{entry_route[sram][lane]}} & {entry_tag[lane*24 +: 24], entry_end[lane*14 +: 14]};
    end

    assign batch_data[sram] = term[0] | term[1] | term[2] | term[3];
  end

  // Restore the upper end bits from the watermark of the cycle before
  // A new entry ends after that watermark and at most 128 KB past it,
  // because its segment took a free ID before the grant, against a
  // watermark no newer than this one. Its bits [39:18] are therefore the
  // watermark's, or one more where its kept bits have wrapped, which is
  // exactly when bit 17 is set in the watermark and clear in the end. The
  // register beside the FIFO takes the scoreboard's 450 um wire out of the
  // write path, which missed by 89.7 ps at placement (wla_top_place_42).
  logic [3:0]        lane_wrapped;
  logic [39:18]      upper_next;
  logic [3:0][39:18] batch_upper;

  for (genvar lane = 0; lane < 4; lane++) begin : g_wrapped
    assign lane_wrapped[lane] = watermark_seen[17] && !entry_end[lane*14 + 13];
  end

  assign upper_next = watermark_seen[39:18] + 22'd1;

  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_upper
    assign batch_upper[sram] = (entry_route[sram] & lane_wrapped) != '0 ? upper_next : watermark_seen[39:18];
  end

  // Check that every new entry ends after that watermark and at most 128 KB past it
  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_window
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!entry_valid[sram] || 14'(batch_data[sram][13:0] - watermark_seen[17:4] - 14'd1) < 14'd8192)
        else $error("commit entry with end bits [17:4] %h lies outside 128 KB after the watermark's %h", batch_data[sram][13:0], watermark_seen[17:4]);
      end
    end
  end

  // Bypass the SRAMs while they hold nothing and the buffer has room
  // The flag is formed a cycle ahead, below, and kept in one register for
  // each bank and one for the counters, because each bank's copy selects
  // the 76 inputs of its head and second entries.
  logic [4:0] bypass_copy;
  logic       bypass;

  assign bypass = bypass_copy[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry <= '0;
    end else begin
      write_entry <= write_entry + 10'(entry_count);
    end
  end

  // issue reads for the next cycle while the buffer has room
  // The release decides this cycle's pops late in the cycle, and the room
  // that they free counts at once. So the read count and the counters that
  // follow it are formed from registers for every pop count, and the pop
  // count only selects one set.
  logic [10:0]      stored_kept;
  logic [9:0]       read_base;
  logic [3:0]       buffer_free [5];
  logic [2:0]       read_choice [5];
  logic [10:0]      stored_choice [5];
  logic [9:0]       read_entry_choice [5];
  logic [3:0]       read_enable_table [5];
  logic [3:0]       read_enable_choice;

  assign stored_kept = stored + (bypass ? 11'd0 : 11'(entry_count));
  assign read_base = read_entry + (bypass ? 10'(entry_count) : 10'd0);

  always_comb begin
    for (int pops = 0; pops < 5; pops++) begin
      buffer_free[pops] = 4'(BUFFER_DEPTH) - (buffer_count - 4'(pops) + 4'(read_count));
      read_choice[pops] = 3'd4;
      if (stored < 11'(read_choice[pops])) begin
        read_choice[pops] = 3'(stored);
      end
      if (buffer_free[pops] < 4'(read_choice[pops])) begin
        read_choice[pops] = 3'(buffer_free[pops]);
      end
      if (!entry_first) begin
        read_choice[pops] = '0;
      end
      stored_choice[pops] = stored_kept - 11'(read_choice[pops]);
      read_entry_choice[pops] = read_base + 10'(read_choice[pops]);
      for (int sram = 0; sram < SRAMS; sram++) begin
        read_enable_choice[sram] = 3'(2'(2'(sram) - read_entry[1:0])) < read_choice[pops];
      end
      read_enable_table[pops] = read_enable_choice;
    end
  end

  // select the set of this cycle's pop count
  // The select is an AND-OR of one-hot terms, so that synthesis keeps the
  // five sets apart rather than sharing one adder behind a multiplexer.
  logic [4:0]  pop_hot;
  logic [2:0]  read_issue;
  logic [10:0] stored_next;
  logic [9:0]  read_entry_next;
  logic [3:0]  read_enable_next;

  always_comb begin
    for (int pops = 0; pops < 4; pops++) begin
      pop_hot[pops] = pop_count == 3'(pops);
    end
    pop_hot[4] = pop_count > 3'd3;
    read_issue = '0;
    stored_next = '0;
    read_entry_next = '0;
    read_enable_next = '0;
    for (int pops = 0; pops < 5; pops++) begin
      read_issue = read_issue | ({3{pop_hot[pops]}} & read_choice[pops]);
      stored_next = stored_next | ({11{pop_hot[pops]}} & stored_choice[pops]);
      read_entry_next = read_entry_next | ({10{pop_hot[pops]}} & read_entry_choice[pops]);
      read_enable_next = read_enable_next | ({4{pop_hot[pops]}} & read_enable_table[pops]);
    end
  end

  // count entries held in the SRAMs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
    end else begin
      stored <= stored_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_entry <= '0;
      read_enable <= '0;
      read_count <= '0;
    end else begin
      read_entry <= read_entry_next;
      if (entry_first) begin
        read_count <= read_issue;
        read_enable <= read_enable_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_first) begin
      read_row <= read_entry[9:2];
      read_first <= read_entry[1:0];
    end
  end

  // SRAMs write in the first cycle of a round and read in the second
  logic [7:0] write_row;
  logic [7:0] write_row_next;

  assign write_row = write_entry[9:2];
  assign write_row_next = write_entry[9:2] + 8'd1;

  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_sram
    logic       write_enable;
    logic [7:0] sram_row;

    // An entry placed before the write pointer's SRAM is on the next row.
    assign write_enable = !bypass_copy[sram] && entry_valid[sram];
    assign sram_row = entry_first ? (2'(sram) < write_entry[1:0] ? write_row_next : write_row)
                                  : (2'(sram) < read_first ? read_row + 8'd1 : read_row);

    wla_sram_256x64 u_sram (
      .clk(clk),
      .test_en(test_en),
      .ce(entry_first ? write_enable : read_enable[sram]),
      .we(entry_first),
      .addr(sram_row),
      .wdata({4'd0, batch_upper[sram], batch_data[sram]}),
      .rdata(read_data[sram]),
      .mbist_en(mbist_en),
      .mbist_ce(mbist_ce),
      .mbist_we(mbist_we),
      .mbist_addr(mbist_addr),
      .mbist_wdata(mbist_wdata)
    );
  end

  // Head buffer: two entries per SRAM, the older one in slot 0. Entries of
  // SRAM n arrive in order, either from a read or bypassed, so each bank is
  // a two-entry queue and the four bank heads are the four oldest entries.
  logic [3:0] arrive;
  logic [3:0] popped;

  always_comb begin
    for (int sram = 0; sram < SRAMS; sram++) begin
      arrive[sram] = bypass_copy[sram] ? entry_valid[sram] : entry_first && read_enable[sram];
      popped[sram] = 3'(2'(2'(sram) - head_bank)) < pop_count;
    end
  end

  // form the next bypass flag for every pop count
  // The granted commits come from the reservation unit, about 250 um away,
  // late in the cycle. The room in the buffer is therefore compared for
  // every commit count from registers, and the commits only select a result.
  logic [2:0] arrive_count;
  logic [4:0] commit_hot;
  logic [4:0] bypass_table;
  logic       bypass_next;

  assign arrive_count = 3'(arrive[0]) + 3'(arrive[1]) + 3'(arrive[2]) + 3'(arrive[3]);

  always_comb begin
    for (int count = 0; count < 5; count++) begin
      commit_hot[count] = commit_count == 3'(count);
    end
  end

  always_comb begin
    for (int pops = 0; pops < 5; pops++) begin
      logic [3:0] buffer_after;
      logic       reads_after;
      logic [4:0] room;

      buffer_after = buffer_count - 4'(pops) + 4'(arrive_count);
      reads_after = entry_first ? read_choice[pops] != '0 : read_count != '0;
      room[0] = 1'b0;
      for (int count = 1; count < 5; count++) begin
        room[count] = 4'(count) + buffer_after <= 4'(BUFFER_DEPTH);
      end
      bypass_table[pops] = stored_choice[pops] == '0 && !reads_after && (commit_hot & room) != '0;
    end
  end

  assign bypass_next = (pop_hot & bypass_table) != '0;

  for (genvar copy = 0; copy < 5; copy++) begin : g_bypass
    wla_copy #(
      .RESET(1'b1)
    ) u_copy (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (bypass_next),
      .q     (bypass_copy[copy])
    );
  end

  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_bank
    logic [1:0]         offset;
    logic               bank_full;
    logic               head_load;
    logic [ENTRY_W-1:0] incoming;
    logic [ENTRY_W-1:0] head;
    logic [ENTRY_W-1:0] second;
    logic               head_clock;
    logic               second_clock;

    // This bank holds the entries at offsets offset and offset + 4 from the head.
    assign offset = 2'(sram) - head_bank;
    assign bank_full = buffer_count > 4'(offset) + 4'd4;
    assign head_load = popped[sram] || (arrive[sram] && !bank_valid[sram]);
    assign incoming = bypass_copy[sram] ? batch_data[sram] : read_data[sram][ENTRY_W-1:0];

    // The head loads on a pop or into an empty bank, and the second slot
    // takes every arrival, which is don't-care when it lands in the head.
    wla_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_load),
      .test_en   (test_en),
      .gated_clk (head_clock)
    );

    wla_clock_gate u_second_gate (
      .clk       (clk),
      .enable    (arrive[sram]),
      .test_en   (test_en),
      .gated_clk (second_clock)
    );

    always_ff @(posedge head_clock) begin
      head <= bank_full ? second : incoming;
    end

    always_ff @(posedge second_clock) begin
      second <= incoming;
    end

    // compare an entry from the SRAM on the whole LSN, a cycle after it lands
    // The SRAM's access time leaves too little of the cycle for a 36-bit
    // compare, so the entry's upper end bits are registered beside its slot
    // and the compare's result is added to the slot's flag in the next cycle.
    // The compare takes the watermark of the cycle before, registered beside
    // the FIFO. An entry that became durable in that cycle lies within 128 KB
    // below the watermark, where the compare on the kept bits below finds it.
    // A bypassed entry is never durable yet, since its record was granted
    // two cycles before.
    logic [39:18] late_upper;
    logic         late_valid;
    logic         late_second;
    logic [17:4]  late_lower;
    logic         late_durable;

    always_ff @(posedge clk) begin
      late_upper <= read_data[sram][59:38];
      late_second <= !(head_load && !bank_full);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        late_valid <= 1'b0;
      end else begin
        late_valid <= arrive[sram] && !bypass_copy[sram];
      end
    end

    assign late_lower = late_second ? second[13:0] : head[13:0];
    assign late_durable = late_valid && wla_pkg::lsn_at_or_after({late_upper, late_lower, 4'd0}, {watermark_seen, 4'd0});

    // compare the waiting entries on the kept bits
    // An entry that is not yet durable ends at most 128 KB past the
    // watermark, and the watermark moves at most 128 KB in a cycle, so the
    // first durable compare is exact and the flag then holds it. An entry
    // that landed in the head and leaves in the next cycle takes no result.
    logic [17:4] head_behind;
    logic [17:4] second_behind;
    logic        head_durable;
    logic        second_durable;

    assign head_behind = watermark[17:4] - head[13:0];
    assign second_behind = watermark[17:4] - second[13:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_durable <= 1'b0;
        second_durable <= 1'b0;
      end else begin
        if (head_load) begin
          head_durable <= bank_full && (second_durable || !second_behind[17] || (late_durable && late_second));
        end else begin
          head_durable <= head_durable || (bank_valid[sram] && !head_behind[17]) || (late_durable && !late_second);
        end
        if (arrive[sram]) begin
          second_durable <= 1'b0;
        end else begin
          second_durable <= second_durable || !second_behind[17] || (late_durable && late_second);
        end
      end
    end

    assign bank_valid[sram] = buffer_count > 4'(offset);
    assign bank_tag[sram*24 +: 24] = head[37:14];
    assign bank_durable[sram] = head_durable;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_bank <= '0;
      buffer_count <= '0;
    end else begin
      head_bank <= head_bank + 2'(pop_count);
      buffer_count <= buffer_count - 4'(pop_count) + 4'(arrive_count);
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
