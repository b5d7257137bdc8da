module fxagg_book_chain
  import fxagg_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // book FIFO heads of the row, west to east
  input  logic [3:0]                  bk_valid,
  output logic [3:0]                  bk_ready,
  input  logic [3:0][BOOK_W-1:0]      bk_data,

  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [BOOK_W-1:0]           out_data,

  output logic                        empty
);

  localparam int NODES = 4;

  // The offer register leaves out the slice bits, which the node fills in, and the reserved
  // bits 27:22, which every slice drives low; registered, they were timing endpoints with no
  // path at all.
  localparam int OFFER_W = BOOK_W - 9;

  logic [NODES-1:0]              offer_valid;
  logic [NODES-1:0][OFFER_W-1:0] offer_data;
  logic [NODES-1:0]              offer_empty;
  logic [NODES-1:0]              local_turn;

  logic [NODES-1:0]              main_valid;
  logic [NODES-1:0][BOOK_W-1:0]  main_data;
  logic [NODES-1:0]              spare_valid;
  logic [NODES-1:0][BOOK_W-1:0]  spare_data;
  logic [NODES-1:0]              in_ready;
  logic [NODES-1:0][1:0]         passed;

  logic [NODES-1:0]              up_valid;
  logic [NODES-1:0][BOOK_W-1:0]  up_data;
  logic [NODES-1:0]              next_ready;
  logic [NODES-1:0]              local_take;
  logic [NODES-1:0]              up_take;
  logic [NODES-1:0]              push;
  logic [NODES-1:0][BOOK_W-1:0]  push_data;
  logic [NODES-1:0]              pop;
  logic [NODES-1:0]              main_load;
  logic [NODES-1:0]              spare_load;
  logic [NODES-1:0]              main_valid_next;
  logic [NODES-1:0]              spare_valid_next;
  logic [NODES-1:0][1:0]         passed_next;

  for (genvar k = 0; k < NODES; k++) begin : g_node
    localparam logic [2:0] SLICE = 3'(NODES*ROW + k);
    localparam logic [1:0] SHARE = 2'(k);

    logic main_clk;
    logic spare_clk;

    // The slice's book goes into a skid buffer beside the node before any arbitration.
    // bk_valid leaves the slice late, so it reaches only this buffer's own registers and
    // bk_ready is the buffer's ready flop.
    fxagg_skid #(
      .WIDTH (OFFER_W)
    ) u_offer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .open      (1'b1),
      .in_valid  (bk_valid[k]),
      .in_ready  (bk_ready[k]),
      .in_data   ({bk_data[k][BOOK_W-1:28], bk_data[k][21:8], bk_data[k][4:0]}),
      .out_valid (offer_valid[k]),
      .out_ready (local_turn[k]),
      .out_data  (offer_data[k]),
      .empty     (offer_empty[k])
    );

    // each node takes from its west neighbour, the east node feeds the egress
    if (k == 0) begin : g_first
      assign up_valid[k] = 1'b0;
      assign up_data[k] = '0;
    end else begin : g_inner
      assign up_valid[k] = main_valid[k-1];
      assign up_data[k] = main_data[k-1];
    end

    if (k == NODES - 1) begin : g_last
      assign next_ready[k] = out_ready;
    end else begin : g_pass
      assign next_ready[k] = up_take[k+1];
    end

    // weighted round robin on registered state, one local book for every k passed from the west
    assign local_turn[k] = in_ready[k] && (passed[k] == SHARE || !up_valid[k]);
    assign local_take[k] = offer_valid[k] && local_turn[k];
    assign up_take[k] = up_valid[k] && in_ready[k] && !local_take[k];
    assign push[k] = local_take[k] || up_take[k];
    assign push_data[k] = local_take[k] ? {offer_data[k][OFFER_W-1:19], 6'b0, offer_data[k][18:5], SLICE, offer_data[k][4:0]} : up_data[k];
    assign pop[k] = main_valid[k] && next_ready[k];

    assign main_load[k] = (push[k] && (!main_valid[k] || pop[k])) || (spare_valid[k] && pop[k]);
    assign spare_load[k] = push[k] && main_valid[k] && !pop[k];
    assign main_valid_next[k] = spare_valid[k] || push[k] || (main_valid[k] && !pop[k]);
    assign spare_valid_next[k] = spare_valid[k] ? !pop[k] : spare_load[k];

    always_comb begin
      passed_next[k] = passed[k];
      if (local_take[k]) begin
        passed_next[k] = '0;
      end else if (up_take[k] && passed[k] != SHARE) begin
        passed_next[k] = passed[k] + 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_valid[k] <= 1'b0;
        spare_valid[k] <= 1'b0;
        in_ready[k] <= 1'b0;
        passed[k] <= '0;
      end else begin
        main_valid[k] <= main_valid_next[k];
        spare_valid[k] <= spare_valid_next[k];
        in_ready[k] <= !spare_valid_next[k];
        passed[k] <= passed_next[k];
      end
    end

    fxagg_clock_gate u_main_gate (
      .clk         (clk),
      .enable      (main_load[k]),
      .test_enable (scan_en),
      .gated_clk   (main_clk)
    );

    fxagg_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (spare_load[k]),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge main_clk) begin
      main_data[k] <= spare_valid[k] ? spare_data[k] : push_data[k];
    end

    always_ff @(posedge spare_clk) begin
      spare_data[k] <= push_data[k];
    end

`ifndef SYNTHESIS
    logic reset_seen;

    fxagg_reset_seen u_reset_seen (.clk(clk), .rst_n(rst_n), .seen(reset_seen));

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push[k] && spare_valid[k]))
      else $error("book chain node written while full");

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) passed[k] <= SHARE)
      else $error("book chain node passed more than its share");

    // a waiting local book lets at most SHARE books from the west pass
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) offer_valid[k] && up_take[k] |-> passed[k] != SHARE)
      else $error("book chain node passed a book over its share");
`endif
  end

  assign out_valid = main_valid[NODES-1];
  assign out_data = main_data[NODES-1];
  assign empty = main_valid == '0 && spare_valid == '0 && offer_empty == '1;

endmodule
