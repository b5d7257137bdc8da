module fxagg_mem_clear
  import fxagg_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  output logic                     busy,
  output logic                     ladder_test_ce,
  output logic                     ladder_test_we,
  output logic [LADDER_ADDR_W-1:0] ladder_test_addr,
  output logic [LADDER_DATA_W-1:0] ladder_test_wdata,
  output logic                     credit_test_ce,
  output logic                     credit_test_we,
  output logic [CREDIT_ADDR_W-1:0] credit_test_addr,
  output logic [CREDIT_DATA_W-1:0] credit_test_wdata
);

  logic [LADDER_ADDR_W-1:0] address;

  // one write per cycle, ladder and credit macros together
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ladder_test_ce <= 1'b0;
      credit_test_ce <= 1'b0;
      address <= '0;
    end else if (start && !ladder_test_ce) begin
      ladder_test_ce <= 1'b1;
      credit_test_ce <= 1'b1;
      address <= '0;
    end else if (ladder_test_ce) begin
      address <= address + 1'b1;
      if (address == LADDER_ADDR_W'(LADDER_DEPTH - 1)) begin
        ladder_test_ce <= 1'b0;
      end
      if (address == LADDER_ADDR_W'(CREDIT_DEPTH - 1)) begin
        credit_test_ce <= 1'b0;
      end
    end
  end

  assign busy = ladder_test_ce;

  assign ladder_test_we = ladder_test_ce;
  assign ladder_test_addr = address;
  assign ladder_test_wdata = '0;

  assign credit_test_we = credit_test_ce;
  assign credit_test_addr = address[CREDIT_ADDR_W-1:0];
  assign credit_test_wdata = '0;

endmodule
