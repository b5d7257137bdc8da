module fxagg_merge
  import fxagg_pkg::*;
#(
  parameter int ELEMENT_W = 1 + PRICE_W + $clog2(PROVIDERS) + SIZE_W,
  parameter int ORDER_LSB = SIZE_W
) (
  input  logic                             drop_left,
  input  logic [LEVELS-1:0][ELEMENT_W-1:0] left,
  input  logic [LEVELS-1:0][ELEMENT_W-1:0] right,
  output logic [LEVELS-1:0][ELEMENT_W-1:0] merged
);

  // both lists must be sorted over the whole order field, empty entries
  // included, or a position can be left with no source and read as a valid
  // entry of key zero. only pairs with i+j < LEVELS can place an entry inside
  // the list, so the other comparators are left out.

  logic [LEVELS-1:0][LEVELS-1:0] right_ahead;
  logic [LEVELS-1:0][LEVELS:0]   left_passed;
  logic [LEVELS-1:0][LEVELS:0]   right_passed;
  logic [LEVELS-1:0][LEVELS-1:0] take_left;
  logic [LEVELS-1:0][LEVELS-1:0] take_right;

  // pairwise order, ties to the left list
  always_comb begin
    right_ahead = '0;
    for (int i = 0; i < LEVELS; i++) begin
      for (int j = 0; j < LEVELS - i; j++) begin
        right_ahead[i][j] = right[j][ELEMENT_W-1:ORDER_LSB] < left[i][ELEMENT_W-1:ORDER_LSB];
      end
    end
  end

  // at least m entries of the other list ahead
  always_comb begin
    left_passed = '0;
    right_passed = '0;
    for (int i = 0; i < LEVELS; i++) begin
      left_passed[i][0] = 1'b1;
      right_passed[i][0] = 1'b1;
      for (int m = 1; m <= LEVELS - i; m++) begin
        left_passed[i][m] = right_ahead[i][m-1];
        right_passed[i][m] = !right_ahead[m-1][i];
      end
    end
  end

  // one-hot selects, exactly k-i entries ahead
  always_comb begin
    take_left = '0;
    take_right = '0;
    for (int k = 0; k < LEVELS; k++) begin
      for (int i = 0; i <= k; i++) begin
        take_left[k][i] = !drop_left && left_passed[i][k-i] && !left_passed[i][k-i+1];
        take_right[k][i] = drop_left ? (i == k) : (right_passed[i][k-i] && !right_passed[i][k-i+1]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LEVELS; k++) begin
      merged[k] = '0;
      for (int i = 0; i <= k; i++) begin
        merged[k] = merged[k] | ({ELEMENT_W{take_left[k][i]}} & left[i]) | ({ELEMENT_W{take_right[k][i]}} & right[i]);
      end
    end
  end

endmodule
