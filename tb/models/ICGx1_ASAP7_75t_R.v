// Simulation model of the integrated clock gate cell
module ICGx1_ASAP7_75t_R (
  GCLK,
  ENA,
  SE,
  CLK
);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  // Hold the enable while the clock is high
  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
