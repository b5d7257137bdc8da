module fxagg_broadcast
  import fxagg_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [NORM_W-1:0]      in_data,

  // slice update registers
  input  logic [SLICES-1:0]      upd_release,
  output logic [SLICES-1:0]      upd_valid,
  output logic [COLUMNS-1:0][NORM_W-1:0] upd_data,

  output logic                   empty
);

  logic [SLICES-1:0] release_near;
  logic [SLICES-1:0] release_middle;
  logic [SLICES-1:0] release_far;
  logic [SLICES-1:0] busy;
  logic              send;

  // An update leaves only when every slice has a free update register. The ready is the same
  // function taken from a register of the next busy state, so that the normalizer's stall does
  // not wait for the busy flags to be combined.
  logic ready;

  assign in_ready = ready;
  assign send = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_near <= '0;
      release_middle <= '0;
      release_far <= '0;
      busy <= '0;
      ready <= 1'b1;
    end else begin
      release_near <= upd_release;
      release_middle <= release_near;
      release_far <= release_middle;
      if (send) begin
        busy <= '1;
        ready <= 1'b0;
      end else begin
        busy <= busy & ~release_far;
        ready <= (busy & ~release_far) == '0;
      end
    end
  end

  // Trunk, the same three stages to every slice. The middle stage has a copy for each half of
  // the die, and the branch stage one for each column, so that the branch registers can sit in
  // the middle channel between each column's two slices and no stage crosses the whole die.
  localparam int HALVES = 2;

  logic                    trunk_valid;
  logic [NORM_W-1:0]       trunk_data;
  logic                    middle_valid;
  logic [HALVES-1:0][NORM_W-1:0] middle_data;
  logic [SLICES-1:0]       branch_valid;
  logic                    branch_any;
  logic                    trunk_clk;
  logic [HALVES-1:0]       middle_clk;
  logic [COLUMNS-1:0]      branch_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trunk_valid <= 1'b0;
      middle_valid <= 1'b0;
      branch_valid <= '0;
      branch_any <= 1'b0;
    end else begin
      trunk_valid <= send;
      middle_valid <= trunk_valid;
      branch_valid <= {SLICES{middle_valid}};
      branch_any <= middle_valid;
    end
  end

  fxagg_clock_gate u_trunk_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (trunk_clk)
  );

  always_ff @(posedge trunk_clk) begin
    trunk_data <= in_data;
  end

  for (genvar h = 0; h < HALVES; h++) begin : g_half
    fxagg_clock_gate u_middle_gate (
      .clk         (clk),
      .enable      (trunk_valid),
      .test_enable (scan_en),
      .gated_clk   (middle_clk[h])
    );

    always_ff @(posedge middle_clk[h]) begin
      middle_data[h] <= trunk_data;
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    fxagg_clock_gate u_branch_gate (
      .clk         (clk),
      .enable      (middle_valid),
      .test_enable (scan_en),
      .gated_clk   (branch_clk[c])
    );

    always_ff @(posedge branch_clk[c]) begin
      upd_data[c] <= middle_data[c * HALVES / COLUMNS];
    end
  end

  assign upd_valid = branch_valid;
  // the branch registers sit in the middle channel, so the flag that the empty check reads is a
  // copy of theirs kept here
  assign empty = !trunk_valid && !middle_valid && !branch_any && busy == '0;

  assert property (@(posedge clk) disable iff (!rst_n) branch_any == (branch_valid != '0))
    else $error("broadcast branch flag apart from its registers");

  assert property (@(posedge clk) disable iff (!rst_n) ready == (busy == '0))
    else $error("broadcast ready apart from its busy flags");

  assert property (@(posedge clk) disable iff (!rst_n) (release_far & ~busy) == '0)
    else $error("update released by a slice that holds none");

endmodule
