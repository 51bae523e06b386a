// CRC32C, one unit a cycle
module wla_crc32c (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [127:0] in_data,
  output logic [31:0]  crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;
  localparam logic [31:0] INITIAL = 32'hFFFFFFFF;

  // Shift one bit into the reflected register
  function automatic logic [31:0] shift_bit(input logic [31:0] state, input logic data_bit);
    logic [31:0] result;
    result = state >> 1;
    if (state[0] ^ data_bit) begin
      result = result ^ POLYNOMIAL;
    end
    return result;
  endfunction

  // Shift 128 zero bits
  function automatic logic [31:0] shift_unit(input logic [31:0] state);
    logic [31:0] result;
    result = state;
    for (int i = 0; i < 128; i++) begin
      result = shift_bit(result, 1'b0);
    end
    return result;
  endfunction

  // Data bits feeding each register bit
  function automatic logic [32*128-1:0] data_taps();
    logic [32*128-1:0] taps;
    logic [31:0]       state;
    taps = '0;
    for (int i = 0; i < 128; i++) begin
      state = '0;
      for (int j = i; j < 128; j++) begin
        state = shift_bit(state, j == i);
      end
      for (int k = 0; k < 32; k++) begin
        taps[128*k + i] = state[k];
      end
    end
    return taps;
  endfunction

  // Register bits feeding each register bit
  function automatic logic [32*32-1:0] state_taps();
    logic [32*32-1:0] taps;
    logic [31:0]      state;
    taps = '0;
    for (int i = 0; i < 32; i++) begin
      state = shift_unit(32'h1 << i);
      for (int k = 0; k < 32; k++) begin
        taps[32*k + i] = state[k];
      end
    end
    return taps;
  endfunction

  localparam logic [32*128-1:0] DATA_TAPS = data_taps();
  localparam logic [32*32-1:0] STATE_TAPS = state_taps();
  localparam logic [31:0] INITIAL_TERM = shift_unit(INITIAL);

  logic        stage_valid;
  logic        stage_first;
  logic [31:0] data_term;
  logic [31:0] state_term;

  // Stage 1: contribution of the unit alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= in_first;
    for (int k = 0; k < 32; k++) begin
      data_term[k] <= ^(in_data & DATA_TAPS[128*k +: 128]);
    end
  end

  // Stage 2: fold into the running value
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      state_term[k] = ^(crc & STATE_TAPS[32*k +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      crc <= (stage_first ? INITIAL_TERM : state_term) ^ data_term;
    end
  end

endmodule
