module fxagg_update_reg
  import fxagg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              load,
  input  logic [NORM_W-1:0] load_data,
  input  logic              take,
  input  logic              release_update,

  output logic              held,
  output logic              waiting,
  output logic [NORM_W-1:0] data
);

  logic taken;
  logic data_clk;

  // taken marks an update whose rebuild has started, which stays held until its ladder is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      taken <= 1'b0;
    end else begin
      held <= load || (held && !release_update);
      taken <= take || (taken && !release_update);
    end
  end

  assign waiting = held && !taken;

  fxagg_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= load_data;
  end

`ifndef SYNTHESIS
  logic reset_seen;

  fxagg_reset_seen u_reset_seen (.clk(clk), .rst_n(rst_n), .seen(reset_seen));

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(load && held))
    else $error("update loaded while the register is held");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(release_update && !taken))
    else $error("update released before its rebuild started");
`endif

endmodule
