// Segment sealer
module wla_sealer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        round_first,
  input  logic        load_start,
  input  logic [39:0] start_lsn,
  input  logic [15:0] seal_timer,
  input  logic        seal_cmd,
  output logic        seal_request,
  output logic        id_free_current,
  output logic        id_free_next,
  input  logic        seal_now,
  input  logic [9:0]  seal_units,
  input  logic        open_current,
  input  logic        open_next,
  input  logic [15:0] retire,
  output logic        seal_valid,
  output logic [3:0]  seal_id,
  output logic [39:0] seal_start,
  output logic [13:0] seal_length,
  output logic [3:0]  open_seg_id
);

  logic        command_pending;
  logic        timer_active;
  logic [15:0] age;
  logic        expired;
  logic [3:0]  open_id;
  logic [15:0] in_use;

  // hold a seal command until a round samples it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
    end else begin
      command_pending <= seal_cmd || (command_pending && !round_first);
    end
  end

  // age the open segment from its first grant
  logic        active_next;
  logic        opened;
  logic [15:0] age_step;

  // Keep both compares apart from the late select, because synthesis would
  // otherwise merge the grants of the round back into the compare.
  (* keep *) logic step_expires;
  (* keep *) logic restart_expires;

  // A round can fill the empty segment, seal it and open the next one.
  assign opened = open_current || open_next;
  assign active_next = open_next || ((open_current || timer_active) && !seal_now);

  // Compare both possible next ages with the timer from registers, so that
  // the grants of the round only select the result.
  always_comb begin
    age_step = age;
    if (timer_active && age != '1) begin
      age_step = age + 1'b1;
    end
  end

  assign step_expires = seal_timer != '0 && age_step >= seal_timer;
  assign restart_expires = seal_timer == 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_active <= 1'b0;
      age <= '0;
      expired <= 1'b0;
    end else begin
      timer_active <= active_next;
      age <= opened ? 16'd1 : age_step;
      expired <= active_next && (opened ? restart_expires : step_expires);
    end
  end

  assign seal_request = expired || command_pending;

  // track segment IDs in use
  logic [3:0] next_id;

  assign next_id = open_id + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_id <= '0;
      in_use <= '0;
    end else begin
      if (seal_now) begin
        open_id <= next_id;
      end
      in_use <= (in_use & ~retire) | ({15'd0, open_current} << open_id) | ({15'd0, open_next} << next_id);
    end
  end

  assign id_free_current = !in_use[open_id];
  assign id_free_next = !in_use[next_id];
  assign open_seg_id = open_id;

  // register the sealed segment
  logic        seal_clock;
  logic [39:4] open_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seal_valid <= 1'b0;
    end else begin
      seal_valid <= seal_now;
    end
  end

  wla_clock_gate u_seal_gate (
    .clk       (clk),
    .enable    (seal_now),
    .test_en   (test_en),
    .gated_clk (seal_clock)
  );

  always_ff @(posedge seal_clock) begin
    seal_id <= open_id;
    seal_length <= {seal_units, 4'd0};
  end

  // The open segment's start is the sealed start while seal_valid is high
  // and moves to the sealed end after it. The next seal is a round later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_start <= '0;
    end else if (load_start) begin
      open_start <= start_lsn[39:4];
    end else if (seal_valid) begin
      open_start <= open_start + 36'(seal_length[13:4]);
    end
  end

  assign seal_start = {open_start, 4'd0};

endmodule
