// Simulation model of the 256 x 128 SRAM macro
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer word;

  // Write plainly and read the old word
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      // An unknown enable or address may write any word.
      for (word = 0; word < WORD_DEPTH; word = word + 1)
        mem[word] <= {BITS{1'bx}};
    end

    if (ce_in === 1'b1)
      rd_out <= mem[addr_in];
    else
      rd_out <= {BITS{1'bx}};
  end

endmodule
