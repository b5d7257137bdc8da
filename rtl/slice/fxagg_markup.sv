module fxagg_markup
  import fxagg_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 write,
  input  logic [TIER_W-1:0]                    write_tier,
  input  logic [MARKUP_W-1:0]                  write_value,

  input  logic                                 load,
  output logic [(1<<TIER_W)-1:0][MARKUP_W-1:0] active
);

  logic [(1<<TIER_W)-1:0][MARKUP_W-1:0] shadow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow <= '0;
    end else if (write) begin
      shadow[write_tier] <= write_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
    end else if (load) begin
      active <= shadow;
    end
  end

endmodule
