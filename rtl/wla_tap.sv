// Test access port
module wla_tap (
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        test_en,

  // MBIST on core_clk
  input  logic        core_clk,
  output logic        mbist_start,
  input  logic        mbist_done,
  input  logic        mbist_pass,
  input  logic [35:0] mbist_fail
);

  // TAP controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_START = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1057_A001;

  logic [3:0]  state;
  logic [3:0]  next_state;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [37:0] dr_shift;
  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        status_request;
  logic        status_request_sync;
  logic        status_acknowledge;
  logic        status_acknowledge_sync;
  logic        status_load;
  logic        status_take;
  logic        status_held_clock;
  logic [37:0] status_held;
  logic [37:0] status_copy;

  // Follow the TAP state diagram
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: next_state = tap_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: next_state = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: next_state = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tap_tms ? UPDATE_IR : SHIFT_IR;
      default: next_state = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  // The TAP resets asynchronously as IEEE 1149.1 asks, so trst_n works with tck stopped.
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Shift and update the instruction
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      ir_shift <= IR_CAPTURE;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR: ir_shift <= IR_CAPTURE;
        SHIFT_IR: ir_shift <= {tap_tdi, ir_shift[3:1]};
        UPDATE_IR: instruction <= ir_shift;
        default: ;
      endcase
    end
  end

  // Capture and shift the data register
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift <= {6'b0, IDCODE_VALUE};
        IR_MBIST_STATUS: dr_shift <= status_copy;
        default: dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift <= {6'b0, tap_tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift <= {tap_tdi, dr_shift[37:1]};
        default: dr_shift <= {37'b0, tap_tdi};
      endcase
    end
  end

  // Drive tdo on the falling edge
  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= dr_shift[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

  // Request MBIST with a four-phase handshake
  // An MBIST_START that comes before the previous handshake has returned to idle is dropped.
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      request <= 1'b0;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end else if (state == UPDATE_IR && ir_shift == IR_MBIST_START) begin
      request <= 1'b1;
    end
  end

  wla_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  // Acknowledge on core_clk
  // The acknowledge has no reset so that a core reset alone neither repeats nor invents a request.
  always_ff @(posedge core_clk) begin
    acknowledge <= request_sync;
  end

  assign mbist_start = request_sync & !acknowledge;

  wla_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (tap_tck),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Hold the MBIST result on core_clk
  // The held copy loads only while the toggle handshake is idle, and the
  // request toggles in the same edge, so it stands still whenever tck takes
  // it. Neither core-side flop has a reset, so that a core reset alone never
  // cuts a transfer short. Both follow the acknowledge, which the TAP reset
  // makes known.
  assign status_load = status_request == status_acknowledge_sync;

  always_ff @(posedge core_clk) begin
    status_request <= !status_acknowledge_sync;
  end

  wla_clock_gate u_status_held_gate (
    .clk       (core_clk),
    .enable    (status_load),
    .test_en   (test_en),
    .gated_clk (status_held_clock)
  );

  always_ff @(posedge status_held_clock) begin
    status_held <= {mbist_fail, mbist_pass, mbist_done};
  end

  wla_sync #(
    .WIDTH (1)
  ) u_status_request_sync (
    .clk (tap_tck),
    .d   (status_request),
    .q   (status_request_sync)
  );

  // Take the held result on tck
  // Nothing is taken in Test-Logic-Reset. A TAP reset clears the acknowledge
  // while the synchronized request may still be old, and the core may then
  // load the held copy again.
  assign status_take = status_request_sync != status_acknowledge && state != TEST_LOGIC_RESET;

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      status_acknowledge <= 1'b0;
    end else if (status_take) begin
      status_acknowledge <= status_request_sync;
    end
  end

  // The copy takes an enable, not a clock gate, because the test clock's
  // tree is built for the tck net alone.
  always_ff @(posedge tap_tck) begin
    if (status_take) begin
      status_copy <= status_held;
    end
  end

  wla_sync #(
    .WIDTH (1)
  ) u_status_acknowledge_sync (
    .clk (core_clk),
    .d   (status_acknowledge),
    .q   (status_acknowledge_sync)
  );

endmodule
