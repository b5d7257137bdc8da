module fxagg_reset_seen (
  input  logic clk,
  input  logic rst_n,
  output logic seen
);

  // The top's reset copies are registers without a reset of their own, so a low taken at the
  // first edge after power-up may be only their start value, and differ from copy to copy. Two
  // lows in a row mean the second came through the common reset stage, on the same edge for every
  // copy, so the logic on both sides of each port has been reset together.
  bit low = 1'b0;
  bit both_low = 1'b0;

  always @(posedge clk) begin
    low <= !rst_n;
    if (low && !rst_n) begin
      both_low <= 1'b1;
    end
  end

  assign seen = both_low;

endmodule
