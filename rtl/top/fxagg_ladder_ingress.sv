module fxagg_ladder_ingress
  import fxagg_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                open,

  input  logic                lad_valid,
  output logic                lad_ready,
  input  logic [LADDER_W-1:0] lad_data,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [LADDER_W-1:0] out_data,

  output logic                empty
);

  // Five entries keep lad_ready high at one update a cycle, as at the fill port.
  fxagg_input_queue #(
    .WIDTH (LADDER_W),
    .DEPTH (5)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .open      (open),
    .in_valid  (lad_valid),
    .in_ready  (lad_ready),
    .in_data   (lad_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .empty     (empty)
  );

endmodule
