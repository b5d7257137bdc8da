module fxagg_broadcast
  import fxagg_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  // the slices' own reset copies, for the release registers held beside each slice
  input  logic [SLICES-1:0]      far_rst_n,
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

  for (genvar s = 0; s < SLICES; s++) begin : g_release
    always_ff @(posedge clk) begin
      if (!far_rst_n[s]) begin
        release_near[s] <= 1'b0;
      end else begin
        release_near[s] <= upd_release[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_middle <= '0;
      release_far <= '0;
      busy <= '0;
      ready <= 1'b1;
    end else begin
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

  // Trunk in two beats, low half first. The trunk register drives the channel wires with no
  // logic after it, so the half is chosen at its input, and the high half waits beside it in the
  // west column. Each column's branch register sits in the middle channel and loads one half a beat.
  localparam int BEAT_W = NORM_W / 2;

  logic                    trunk_low;
  logic                    trunk_high;
  logic [BEAT_W-1:0]       trunk_data;
  logic [BEAT_W-1:0]       hold_data;
  logic [SLICES-1:0]       branch_valid;
  logic                    branch_any;
  logic                    trunk_clk;
  logic                    hold_clk;
  logic [COLUMNS-1:0]      branch_low_clk;
  logic [COLUMNS-1:0]      branch_high_clk;
  logic [COLUMNS-1:0][BEAT_W-1:0] branch_low;
  logic [COLUMNS-1:0][BEAT_W-1:0] branch_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trunk_low <= 1'b0;
      trunk_high <= 1'b0;
      branch_valid <= '0;
      branch_any <= 1'b0;
    end else begin
      trunk_low <= send;
      trunk_high <= trunk_low;
      branch_valid <= {SLICES{trunk_high}};
      branch_any <= trunk_high;
    end
  end

  // trunk and hold, west column
  fxagg_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= in_data[NORM_W-1:BEAT_W];
  end

  fxagg_clock_gate u_trunk_gate (
    .clk         (clk),
    .enable      (send || trunk_low),
    .test_enable (scan_en),
    .gated_clk   (trunk_clk)
  );

  always_ff @(posedge trunk_clk) begin
    trunk_data <= trunk_low ? hold_data : in_data[BEAT_W-1:0];
  end

  // branch halves, middle channel
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    fxagg_clock_gate u_branch_low_gate (
      .clk         (clk),
      .enable      (trunk_low),
      .test_enable (scan_en),
      .gated_clk   (branch_low_clk[c])
    );

    fxagg_clock_gate u_branch_high_gate (
      .clk         (clk),
      .enable      (trunk_high),
      .test_enable (scan_en),
      .gated_clk   (branch_high_clk[c])
    );

    always_ff @(posedge branch_low_clk[c]) begin
      branch_low[c] <= trunk_data;
    end

    always_ff @(posedge branch_high_clk[c]) begin
      branch_high[c] <= trunk_data;
    end

    assign upd_data[c] = {branch_high[c], branch_low[c]};
  end

  assign upd_valid = branch_valid;

  // the branch registers sit in the middle channel, so the flag that the empty check reads is a
  // copy of theirs kept here
  assign empty = !trunk_low && !trunk_high && !branch_any && busy == '0;

`ifndef SYNTHESIS
  logic reset_seen;

  fxagg_reset_seen u_reset_seen (.clk(clk), .rst_n(rst_n), .seen(reset_seen));

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) branch_any == (branch_valid != '0))
    else $error("broadcast branch flag apart from its registers");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) ready == (busy == '0))
    else $error("broadcast ready apart from its busy flags");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) far_rst_n == {SLICES{rst_n}})
    else $error("slice reset copies apart from the broadcast's");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (release_far & ~busy) == '0)
    else $error("update released by a slice that holds none");

  // Ready stays low from a send until every slice has released that update, which it can do only
  // after both beats, so the busy flags alone keep the hold register from being overwritten.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(send && trunk_low))
    else $error("update sent before the high half of the one before left the hold register");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(trunk_low || trunk_high || branch_any) || busy == '1)
    else $error("update released by a slice before both beats reached it");
`endif

endmodule
