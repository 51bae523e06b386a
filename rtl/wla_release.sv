// Commit release
module wla_release (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [1:0]  head_bank,
  input  logic [95:0] bank_tag,
  input  logic [3:0]  bank_durable,
  output logic [2:0]  pop_count,
  output logic [3:0]  group_valid,
  output logic [95:0] group_tag,
  input  logic        group_credit
);

  // put the bank heads' durable flags in age order
  logic [3:0] seen_slot;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      seen_slot[slot] = bank_durable[2'(head_bank + 2'(slot))];
    end
  end

  // Send a group only against a credit. The port stage holds two groups and
  // returns a credit for each one taken at its pins. Its credit pulse is
  // registered here before it counts, so the pop depends on band registers
  // alone. The first send after reset or idle needs no returned credit.
  logic       credit_return;
  logic [1:0] credits;
  logic       send_ok;

  assign send_ok = credits != 2'd0 || credit_return;

  always_comb begin
    pop_count = '0;
    if (seen_slot[0]) begin
      pop_count = 3'd1;
    end
    if (seen_slot[1:0] == 2'b11) begin
      pop_count = 3'd2;
    end
    if (seen_slot[2:0] == 3'b111) begin
      pop_count = 3'd3;
    end
    if (seen_slot == 4'b1111) begin
      pop_count = 3'd4;
    end
    if (!send_ok) begin
      pop_count = '0;
    end
  end

  // Select each slot's bank with a one-hot register
  // It follows the FIFO's head bank one cycle ahead, so the 96 tag selects
  // start at their own register rather than behind the head bank's decode.
  logic [3:0] tag_select [4];
  logic [1:0] head_next;

  assign head_next = head_bank + 2'(pop_count);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (!rst_n) begin
          tag_select[slot][bank] <= 2'(bank) == 2'(slot);
        end else begin
          tag_select[slot][bank] <= 2'(bank) == 2'(head_next + 2'(slot));
        end
      end
    end
  end

  // load the group with the popped tags, oldest in slot 0
  logic tag_clock;

  wla_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (pop_count != '0),
    .test_en   (test_en),
    .gated_clk (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    for (int slot = 0; slot < 4; slot++) begin
      group_tag[slot*24 +: 24] <= ({24{tag_select[slot][0]}} & bank_tag[0 +: 24])
                                | ({24{tag_select[slot][1]}} & bank_tag[24 +: 24])
                                | ({24{tag_select[slot][2]}} & bank_tag[48 +: 24])
                                | ({24{tag_select[slot][3]}} & bank_tag[72 +: 24]);
    end
  end

  // Send each group for one cycle and take the returned credits.
  // Neither register needs a reset. The port stage is cleared in the same
  // core reset and the FIFO's durable flags one cycle later, so both
  // registers are low after its third edge.
  always_ff @(posedge clk) begin
    group_valid <= ~(4'b1111 << pop_count);
    credit_return <= group_credit;
  end

  // count the credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'd2;
    end else begin
      credits <= credits + 2'(credit_return) - 2'(pop_count != '0);
    end
  end

  // Check that the credits never exceed the port stage's two entries
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (3'(credits) + 3'(credit_return) <= 3'd2)
      else $error("release credits %0d and a returned credit exceed two", credits);
    end
  end

endmodule
