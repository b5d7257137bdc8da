module fxagg_book_egress
  import fxagg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // north row chain to bk0, south row chain to bk1
  input  logic              north_valid,
  output logic              north_ready,
  input  logic [BOOK_W-1:0] north_data,
  input  logic              south_valid,
  output logic              south_ready,
  input  logic [BOOK_W-1:0] south_data,

  output logic              bk0_valid,
  input  logic              bk0_ready,
  output logic [BOOK_W-1:0] bk0_data,
  output logic              bk1_valid,
  input  logic              bk1_ready,
  output logic [BOOK_W-1:0] bk1_data,

  output logic              empty
);

  logic north_empty;
  logic south_empty;

  fxagg_skid #(
    .WIDTH (BOOK_W)
  ) u_bk0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .open      (1'b1),
    .in_valid  (north_valid),
    .in_ready  (north_ready),
    .in_data   (north_data),
    .out_valid (bk0_valid),
    .out_ready (bk0_ready),
    .out_data  (bk0_data),
    .empty     (north_empty)
  );

  fxagg_skid #(
    .WIDTH (BOOK_W)
  ) u_bk1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .open      (1'b1),
    .in_valid  (south_valid),
    .in_ready  (south_ready),
    .in_data   (south_data),
    .out_valid (bk1_valid),
    .out_ready (bk1_ready),
    .out_data  (bk1_data),
    .empty     (south_empty)
  );

  assign empty = north_empty && south_empty;

endmodule
