module fxagg_reset_ctrl
  import fxagg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic [SLICES-1:0] mem_busy,

  // port readiness, low from the synchronizer output on
  output logic              ports_open,
  output logic [TOP_RESETS-1:0] core_rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              core_up,
  output logic [SLICES-1:0] busy
);

  logic synced;
  logic source;
  logic middle;

  fxagg_sync #(
    .WIDTH     (1),
    .USE_RESET (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (synced)
  );

  assign source = test_mode ? rst_n : synced;

  // The top's own logic is reset in the same cycle as the slices. Each unit and each slice
  // takes its own copy of the last stage, so that no single register drives the whole die.
  logic own_rst_n;

  always_ff @(posedge clk) begin
    middle <= source;
    own_rst_n <= middle;
    core_rst_n <= {TOP_RESETS{middle}};
    slice_rst_n <= {SLICES{middle}};
  end

  // core is up once every slice has shown mem_busy after the reset and then dropped it
  logic [SLICES-1:0] seen;

  always_ff @(posedge clk) begin
    busy <= mem_busy;
  end

  always_ff @(posedge clk) begin
    if (!own_rst_n) begin
      seen <= '0;
    end else begin
      seen <= seen | busy;
    end
  end

  always_ff @(posedge clk) begin
    if (!synced || !own_rst_n) begin
      core_up <= 1'b0;
    end else if (seen == '1 && busy == '0) begin
      core_up <= 1'b1;
    end
  end

  // The readies follow the synchronizer alone. Test mode takes the core reset straight from
  // rst_n for scan, but the ports' readies never depend on the unclocked pin.
  assign ports_open = synced && core_up;

endmodule
