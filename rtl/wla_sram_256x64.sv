// SRAM wrapper, 256 x 64
module wla_sram_256x64 (
  input  logic         clk,
  input  logic         test_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata,
  input  logic         mbist_en,
  input  logic         mbist_ce,
  input  logic         mbist_we,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_wdata
);

  logic         select_ce;
  logic         select_we;
  logic [7:0]   select_addr;
  logic [63:0]  select_wdata;
  logic         gated_clk;

  // Select the MBIST or functional access
  assign select_ce = mbist_en ? mbist_ce : ce;
  assign select_we = mbist_en ? mbist_we : we;
  assign select_addr = mbist_en ? mbist_addr : addr;
  assign select_wdata = mbist_en ? {64{mbist_wdata}} : wdata;

  // Stop the macro clock while idle
  wla_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (select_ce),
    .test_en   (test_en),
    .gated_clk (gated_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (gated_clk),
    .ce_in   (select_ce),
    .we_in   (select_we),
    .addr_in (select_addr),
    .wd_in   (select_wdata),
    .rd_out  (rdata)
  );

endmodule
