// Lane flush read link
module wla_lane_read_link #(
  parameter bit FIRST = 1'b0
) (
  input  logic         step,
  input  logic         bank,
  input  logic [127:0] bank0_data,
  input  logic [127:0] bank1_data,
  input  logic [127:0] chain_in,
  output logic [127:0] chain_out
);

  logic [127:0] unit;

  assign unit = step ? (bank ? bank1_data : bank0_data) : '0;

  if (FIRST) begin : g_first
    assign chain_out = unit;
  end else begin : g_next
    assign chain_out = chain_in | unit;
  end

endmodule
