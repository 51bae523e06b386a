// Shift-register queue
module wla_shift_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_WIDTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [COUNT_WIDTH-1:0]      count;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  // Each slot is clocked only when it shifts or takes the new entry, so it
  // needs no hold multiplexer. A push lands in slot count, or in slot
  // count - 1 when a pop shifts the queue in the same cycle, so the data
  // select does not wait for the pop. Slots above the queue take don't-care
  // values.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic             slot_clock;
    logic             load;
    logic [WIDTH-1:0] value;

    assign load = pop || (push && count == COUNT_WIDTH'(slot));

    wla_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .test_en   (test_en),
      .gated_clk (slot_clock)
    );

    if (slot < DEPTH - 1) begin : g_shift
      logic take_push;

      assign take_push = push && (count == COUNT_WIDTH'(slot) || count == COUNT_WIDTH'(slot + 1));

      always_ff @(posedge slot_clock) begin
        value <= take_push ? push_data : entry[slot+1];
      end
    end else begin : g_last
      always_ff @(posedge slot_clock) begin
        value <= push_data;
      end
    end

    assign entry[slot] = value;
  end

  assign head_valid = count != '0;
  assign head_data = entry[0];

endmodule
