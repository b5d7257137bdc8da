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

  // Trunk, the same two stages to every slice. The branch stage is kept apart for each column,
  // so that it can sit in the middle channel between the column's two slices; the trunk feeds
  // the four branch copies over one bus along the channel, which a middle stage per half of the
  // die had doubled where the halves' buses ran side by side.
  logic                    trunk_valid;
  logic [NORM_W-1:0]       trunk_data;
  logic [SLICES-1:0]       branch_valid;
  logic                    branch_any;
  logic                    trunk_clk;
  logic [COLUMNS-1:0]      branch_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trunk_valid <= 1'b0;
      branch_valid <= '0;
      branch_any <= 1'b0;
    end else begin
      trunk_valid <= send;
      branch_valid <= {SLICES{trunk_valid}};
      branch_any <= trunk_valid;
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

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    fxagg_clock_gate u_branch_gate (
      .clk         (clk),
      .enable      (trunk_valid),
      .test_enable (scan_en),
      .gated_clk   (branch_clk[c])
    );

    always_ff @(posedge branch_clk[c]) begin
      upd_data[c] <= trunk_data;
    end
  end

  assign upd_valid = branch_valid;

  // the branch registers sit in the middle channel, so the flag that the empty check reads is a
  // copy of theirs kept here
  assign empty = !trunk_valid && !branch_any && busy == '0;

`ifndef SYNTHESIS
  logic reset_seen;

  fxagg_reset_seen u_reset_seen (.clk(clk), .rst_n(rst_n), .seen(reset_seen));

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) branch_any == (branch_valid != '0))
    else $error("broadcast branch flag apart from its registers");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) ready == (busy == '0))
    else $error("broadcast ready apart from its busy flags");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (release_far & ~busy) == '0)
    else $error("update released by a slice that holds none");
`endif

endmodule
