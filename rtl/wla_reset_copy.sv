// Reset distribution register
module wla_reset_copy (
  input  logic clk,
  input  logic rst_in_n,
  input  logic d,
  output logic q
);

  // Clear with the reset pin, release from the synchronizer
  // d is still low when rst_in_n rises, so the release of the clear needs
  // no synchronizer of its own.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      q <= 1'b0;
    end else begin
      q <= d;
    end
  end

endmodule
