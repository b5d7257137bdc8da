module fxagg_sram_ladder
  import fxagg_pkg::*;
(
  input  logic                     clk,
  input  logic                     ce,
  input  logic                     we,
  input  logic [LADDER_ADDR_W-1:0] addr,
  input  logic [LADDER_DATA_W-1:0] wdata,
  input  logic                     test_sel,
  input  logic                     test_ce,
  input  logic                     test_we,
  input  logic [LADDER_ADDR_W-1:0] test_addr,
  input  logic [LADDER_DATA_W-1:0] test_wdata,
  output logic [LADDER_DATA_W-1:0] rdata
);

  logic                     macro_ce;
  logic                     macro_we;
  logic [LADDER_ADDR_W-1:0] macro_addr;
  logic [LADDER_DATA_W-1:0] macro_wdata;

  assign macro_ce = test_sel ? test_ce : ce;
  assign macro_we = test_sel ? test_we : we;
  assign macro_addr = test_sel ? test_addr : addr;
  assign macro_wdata = test_sel ? test_wdata : wdata;

  fakeram_256x128 u_ram (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
