module fxagg_ladder_bank
  import fxagg_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // functional access from the sequencer
  input  logic                          ce,
  input  logic                          we,
  input  logic [LADDER_ADDR_W-1:0]      addr,
  input  logic [2*LADDER_DATA_W-1:0]    wdata,

  // memory test port
  input  logic                          test_sel,
  input  logic                          test_ce,
  input  logic                          test_we,
  input  logic [LADDER_ADDR_W-1:0]      test_addr,
  input  logic [LADDER_DATA_W-1:0]      test_wdata,
  output logic [1:0][LADDER_DATA_W-1:0] test_rdata,

  // ladder of the last access, registered beside the macros
  output logic [2*LADDER_DATA_W-1:0]    data
);

  logic [1:0][LADDER_DATA_W-1:0] rdata;

  for (genvar half = 0; half < 2; half++) begin : g_macro
    fxagg_sram_ladder u_sram (
      .clk        (clk),
      .ce         (ce),
      .we         (we),
      .addr       (addr),
      .wdata      (wdata[half*LADDER_DATA_W +: LADDER_DATA_W]),
      .test_sel   (test_sel),
      .test_ce    (test_ce),
      .test_we    (test_we),
      .test_addr  (test_addr),
      .test_wdata (test_wdata),
      .rdata      (rdata[half])
    );
  end

  assign test_rdata = rdata;

  logic accessed;
  logic written;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accessed <= 1'b0;
      written <= 1'b0;
    end else begin
      accessed <= ce;
      written <= ce && we;
    end
  end

  fxagg_clock_gate u_gate (
    .clk         (clk),
    .enable      (accessed),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // a write cycle returns the old word, so the written ladder is taken from
  // wdata, which the update register still holds at this edge
  always_ff @(posedge data_clk) begin
    data <= written ? wdata : rdata;
  end

endmodule
