module fxagg_screen
  import fxagg_pkg::*;
#(
  parameter int CANDIDATE_W = 1 + PRICE_W + SIZE_W
) (
  input  logic                                 side,
  input  logic [LEVELS*LEVEL_W-1:0]            ladder,
  input  logic [CREDIT_W+TIER_W:0]             credit,
  input  logic [(1<<TIER_W)-1:0][MARKUP_W-1:0] markup,
  output logic [LEVELS-1:0][CANDIDATE_W-1:0]   candidate
);

  localparam int MANTISSA_W = 16;
  localparam int EXPONENT_W = NOTIONAL_W - MANTISSA_W;

  logic [CREDIT_W-1:0] remaining;
  logic [TIER_W-1:0]   tier;
  logic                enable;
  logic [MARKUP_W-1:0] tier_markup;

  assign remaining = credit[CREDIT_W-1:0];
  assign tier = credit[CREDIT_W +: TIER_W];
  assign enable = credit[CREDIT_W + TIER_W];
  assign tier_markup = markup[tier];

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    logic [PRICE_W-1:0]    price;
    logic [SIZE_W-1:0]     size;
    logic [NOTIONAL_W-1:0] notional;
    logic [MANTISSA_W-1:0] mantissa;
    logic [EXPONENT_W-1:0] exponent;
    logic [CREDIT_W-1:0]   limit;
    logic                  over_limit;
    logic                  keep;
    logic [PRICE_W:0]      sum;
    logic [PRICE_W-1:0]    key;

    assign price = ladder[level*LEVEL_W +: PRICE_W];
    assign size = ladder[level*LEVEL_W + PRICE_W +: SIZE_W];
    assign notional = ladder[level*LEVEL_W + PRICE_W + SIZE_W +: NOTIONAL_W];
    assign mantissa = notional[MANTISSA_W-1:0];
    assign exponent = notional[NOTIONAL_W-1:MANTISSA_W];

    // compare the mantissa with the shifted credit, to avoid a 31-bit shift of the notional
    assign limit = remaining >> exponent;
    assign over_limit = (limit[CREDIT_W-1:MANTISSA_W] == '0) && (mantissa > limit[MANTISSA_W-1:0]);
    assign keep = enable && (size != '0) && (notional != NOTIONAL_NONE) && !over_limit;

    // a bid adds the complement of the markup plus one, so its carry is set when the price covers the markup
    assign sum = side ? {1'b0, price} + {1'b0, {(PRICE_W-MARKUP_W){1'b0}}, tier_markup}
                      : {1'b0, price} + {1'b0, {(PRICE_W-MARKUP_W){1'b1}}, ~tier_markup} + 1'b1;

    // lower keys sort first, so a bid key is the complement of the floored price
    always_comb begin
      if (side) begin
        key = sum[PRICE_W] ? '1 : sum[PRICE_W-1:0];
      end else begin
        key = sum[PRICE_W] ? ~sum[PRICE_W-1:0] : '1;
      end
    end

    assign candidate[level] = {!keep, key, size};
  end

endmodule
