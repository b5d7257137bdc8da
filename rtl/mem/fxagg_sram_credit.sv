module fxagg_sram_credit
  import fxagg_pkg::*;
(
  input  logic                     clk,
  input  logic                     ce,
  input  logic                     we,
  input  logic [CREDIT_ADDR_W-1:0] addr,
  input  logic [CREDIT_DATA_W-1:0] wdata,
  input  logic                     test_sel,
  input  logic                     test_ce,
  input  logic                     test_we,
  input  logic [CREDIT_ADDR_W-1:0] test_addr,
  input  logic [CREDIT_DATA_W-1:0] test_wdata,
  output logic [CREDIT_DATA_W-1:0] rdata
);

  logic                     macro_ce;
  logic                     macro_we;
  logic [CREDIT_ADDR_W-1:0] macro_addr;
  logic [CREDIT_DATA_W-1:0] macro_wdata;

  assign macro_ce = test_sel ? test_ce : ce;
  assign macro_we = test_sel ? test_we : we;
  assign macro_addr = test_sel ? test_addr : addr;
  assign macro_wdata = test_sel ? test_wdata : wdata;

  fakeram7_128x64 u_ram (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
