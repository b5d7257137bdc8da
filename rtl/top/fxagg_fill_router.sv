module fxagg_fill_router
  import fxagg_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    open,

  input  logic                                    fil_valid,
  output logic                                    fil_ready,
  input  logic [FILL_W-1:0]                       fil_data,

  // slice fill inputs, one bus per row
  output logic [SLICES-1:0]                       slice_fil_valid,
  output logic [SLICES-1:0][SLICE_FILL_W-1:0]     slice_fil_data,
  input  logic [SLICES-1:0]                       slice_fil_credit,

  output logic                                    empty
);

  localparam int ROWS = 2;
  localparam int ROW_SLICES = SLICES / ROWS;
  localparam int PORT_W = CREDIT_W + 5 + 8;
  localparam int CREDIT_COUNT_W = $clog2(FILL_SLOTS + 1);

  // port register and queue
  logic              head_valid;
  logic              head_ready;
  logic [PORT_W-1:0] head_data;
  logic              port_empty;

  fxagg_input_queue #(
    .WIDTH (PORT_W),
    .DEPTH (5)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .open      (open),
    .in_valid  (fil_valid),
    .in_ready  (fil_ready),
    .in_data   (fil_data[PORT_W-1:0]),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head_data),
    .empty     (port_empty)
  );

  // the head waits until its slice has a free fill slot
  logic [2:0]                          target;
  logic [SLICES-1:0][CREDIT_COUNT_W-1:0] credit;
  logic [SLICES-1:0]                   credit_return;
  logic [SLICES-1:0]                   credit_return_far;
  logic [SLICES-1:0]                   take;
  logic                                dispatch;
  logic                                credits_full;

  // Whether each slice has a fill slot free is kept in a register of its own, loaded with the
  // next count's test, so that the head's decision does not wait for the counters' adders.
  logic [SLICES-1:0]                   slot_free;
  logic [SLICES-1:0][CREDIT_COUNT_W-1:0] credit_next;

  assign target = head_data[7:5];
  assign head_ready = slot_free[target];
  assign dispatch = head_valid && head_ready;

  always_comb begin
    take = '0;
    take[target] = dispatch;
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credit_next[s] = credit[s] - CREDIT_COUNT_W'(take[s]) + CREDIT_COUNT_W'(credit_return_far[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      credit_return_far <= '0;
      slot_free <= '1;
      for (int s = 0; s < SLICES; s++) begin
        credit[s] <= CREDIT_COUNT_W'(FILL_SLOTS);
      end
    end else begin
      credit_return <= slice_fil_credit;
      credit_return_far <= credit_return;
      for (int s = 0; s < SLICES; s++) begin
        credit[s] <= credit_next[s];
        slot_free[s] <= credit_next[s] != '0;
      end
    end
  end

  always_comb begin
    credits_full = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      if (credit[s] != CREDIT_COUNT_W'(FILL_SLOTS)) begin
        credits_full = 1'b0;
      end
    end
  end

  // a dispatch register beside the port, then one bus per row in two stages
  logic [SLICE_FILL_W-1:0]                     dispatch_data;
  logic [SLICES-1:0]                           sent;
  logic [SLICE_FILL_W-1:0]                     sent_data;
  logic [ROWS-1:0][ROW_SLICES-1:0]             near_valid;
  logic [ROWS-1:0][SLICE_FILL_W-1:0]           near_data;
  logic [ROWS-1:0][ROW_SLICES-1:0]             far_valid;
  logic [SLICES-1:0][SLICE_FILL_W-1:0]         far_data;
  logic                                        sent_any;
  logic                                        near_any;
  logic                                        far_any;

  assign dispatch_data = {head_data[40:13], head_data[12:8], head_data[4:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
      near_valid <= '0;
      far_valid <= '0;
      sent_any <= 1'b0;
      near_any <= 1'b0;
      far_any <= 1'b0;
    end else begin
      sent <= take;
      near_valid <= sent;
      far_valid <= near_valid;
      sent_any <= take != '0;
      near_any <= sent_any;
      far_any <= near_any;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      sent_data <= dispatch_data;
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    always_ff @(posedge clk) begin
      if (sent[ROW_SLICES*r +: ROW_SLICES] != '0) begin
        near_data[r] <= sent_data;
      end
    end

    // the second stage is kept apart for each slice, so that it can sit beside the slice
    // across the row
    for (genvar k = 0; k < ROW_SLICES; k++) begin : g_slice
      always_ff @(posedge clk) begin
        if (near_valid[r][k]) begin
          far_data[ROW_SLICES*r + k] <= near_data[r];
        end
      end

      assign slice_fil_valid[ROW_SLICES*r + k] = far_valid[r][k];
      assign slice_fil_data[ROW_SLICES*r + k] = far_data[ROW_SLICES*r + k];
    end
  end

  // the row buses' registers sit across the die, so the empty check reads flags kept beside the
  // dispatch in step with them
  assign empty = port_empty && !sent_any && !near_any && !far_any && credits_full;

`ifndef SYNTHESIS
  logic reset_seen;

  fxagg_reset_seen u_reset_seen (.clk(clk), .rst_n(rst_n), .seen(reset_seen));

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) near_any == (near_valid != '0) && far_any == (far_valid != '0))
    else $error("fill bus flags apart from its stages");

  for (genvar s = 0; s < SLICES; s++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) slot_free[s] == (credit[s] != '0))
      else $error("fill slot flag apart from its count");

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) credit[s] <= CREDIT_COUNT_W'(FILL_SLOTS))
      else $error("fill credit returned twice");
  end
`endif

endmodule
