// Shift-register queue
module wla_shift_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_WIDTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [COUNT_WIDTH-1:0]      count;
  logic [COUNT_WIDTH-1:0]      write_slot;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  // write behind the entries left after a pop
  assign write_slot = pop ? count - 1'b1 : count;

  // shift towards the head on pop
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    if (slot < DEPTH - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (push && write_slot == COUNT_WIDTH'(slot)) begin
          entry[slot] <= push_data;
        end else if (pop) begin
          entry[slot] <= entry[slot+1];
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (push && write_slot == COUNT_WIDTH'(slot)) begin
          entry[slot] <= push_data;
        end
      end
    end
  end

  assign head_valid = count != '0;
  assign head_data = entry[0];

endmodule
