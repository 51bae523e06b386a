// Register copy
//
// Each copy is an instance of its own so that synthesis keeps it apart
// from its equals and placement can put it beside the logic it feeds.
module wla_copy #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    if (RESET && !rst_n) begin
      q <= '0;
    end else begin
      q <= d;
    end
  end

endmodule
