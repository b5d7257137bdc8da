module fxagg_credit_forward
  import fxagg_pkg::*;
(
  input  logic [CREDIT_DATA_W-1:0] word,
  input  logic                     hit,
  input  logic [1:0]               known,
  input  logic [1:0][31:0]         value,
  input  logic [1:0][CREDIT_W-1:0] extra,
  output logic [CREDIT_DATA_W-1:0] result
);

  logic [1:0][31:0] half_result;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [31:0]         stored;
    logic [CREDIT_W-1:0] decrement;
    logic [CREDIT_W+1:0] remaining;

    assign stored = word[32*h +: 32];
    assign decrement = hit ? value[h][CREDIT_W-1:0] : '0;

    // a fill merged into this half in the same cycle is the third operand,
    // which costs one carry-save level ahead of the single adder
    assign remaining = {2'b00, stored[CREDIT_W-1:0]} - {2'b00, decrement} - {2'b00, extra[h]};

    always_comb begin
      if (hit && known[h]) begin
        half_result[h] = value[h];
      end else if (remaining[CREDIT_W+1]) begin
        half_result[h] = {stored[31:CREDIT_W], {CREDIT_W{1'b0}}};
      end else begin
        half_result[h] = {stored[31:CREDIT_W], remaining[CREDIT_W-1:0]};
      end
    end
  end

  assign result = half_result;

endmodule
