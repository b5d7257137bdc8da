module fxagg_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // open is folded into the ready register, so in_ready stays a plain flop output
  input  logic             open,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             empty
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             pop;
  logic             main_load;
  logic             spare_load;
  logic             main_valid_next;
  logic             spare_valid_next;
  logic             main_clk;
  logic             spare_clk;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  // in_ready high means the spare entry is empty
  assign main_load = (push && (!out_valid || pop)) || (spare_valid && pop);
  assign spare_load = push && out_valid && !pop;
  assign main_valid_next = spare_valid || push || (out_valid && !pop);
  assign spare_valid_next = spare_valid ? !pop : spare_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= main_valid_next;
      spare_valid <= spare_valid_next;
      in_ready <= open && !spare_valid_next;
    end
  end

  // entries
  fxagg_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  fxagg_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  assign empty = !out_valid && !spare_valid;

`ifndef SYNTHESIS
  logic reset_seen;

  fxagg_reset_seen u_reset_seen (.clk(clk), .rst_n(rst_n), .seen(reset_seen));

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && spare_valid))
    else $error("skid buffer written while full");
`endif

endmodule
