module fxagg_sync #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit               USE_RESET = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // each bit is synchronized on its own, so a multi-bit d must be gray coded or held stable
  if (USE_RESET) begin : g_reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        meta <= RESET_VALUE;
        q <= RESET_VALUE;
      end else begin
        meta <= d;
        q <= meta;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      meta <= d;
      q <= meta;
    end
  end

endmodule
