module fxagg_input_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             open,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             empty
);

  localparam int COUNT_W = $clog2(DEPTH + 4);

  // in_valid and in_data go straight to flops. Whether the sample was a transfer is decided a
  // cycle later from the ready shown with it (port_shown), which is also why port_valid needs no
  // reset.
  logic             port_valid;
  logic             port_shown;
  logic [WIDTH-1:0] port_data;
  logic             port_clk;
  logic             push;

  always_ff @(posedge clk) begin
    port_valid <= in_valid;
  end

  fxagg_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (in_ready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= in_data;
  end

  assign push = port_valid && port_shown;

  // entries, the head always in entry 0; an entry is loaded from the one above whenever that
  // one is valid, because it can then be loaded only by a pop, so the pop reaches the clock
  // gates alone
  logic [DEPTH-1:0]            valid;
  logic [DEPTH:0]              valid_above;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            load;
  logic [DEPTH-1:0]            valid_next;
  logic                        pop;
  logic                        room;
  logic [1:0]                  room_before;
  logic [COUNT_W-1:0]          claimed;

  assign pop = valid[0] && out_ready;
  assign valid_above = {1'b0, valid};

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      if (pop) begin
        load[k] = valid_above[k+1] || (push && valid[k]);
        valid_next[k] = valid_above[k+1] || (push && valid[k]);
      end else begin
        load[k] = push && !valid[k] && (k == 0 || valid[k-1]);
        valid_next[k] = valid[k] || (push && (k == 0 || valid[k-1]));
      end
    end
  end

  // The ready register is held beside the port, and the entries may be placed far from it, so
  // the room for a fill is decided a cycle ahead beside the entries and the ready only copies it.
  // The count takes the entries and the fills that the last three room flags may bring, the
  // oldest standing for the fill in the port register, and neither the pop nor the port's valid,
  // so that it waits for nothing from the head or the port.
  assign claimed = COUNT_W'($countones(valid)) + COUNT_W'(room) + COUNT_W'(room_before[0]) + COUNT_W'(room_before[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      in_ready <= 1'b0;
      port_shown <= 1'b0;
      room <= 1'b0;
      room_before <= '0;
    end else begin
      valid <= valid_next;
      room <= claimed < COUNT_W'(DEPTH);
      room_before <= {room_before[0], room};
      in_ready <= open && room;
      port_shown <= in_ready;
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;

    fxagg_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (k == DEPTH - 1) begin : g_last
      always_ff @(posedge entry_clk) begin
        entry[k] <= port_data;
      end
    end else begin : g_inner
      always_ff @(posedge entry_clk) begin
        entry[k] <= valid[k+1] ? entry[k+1] : port_data;
      end
    end
  end

  assign out_valid = valid[0];
  assign out_data = entry[0];
  assign empty = !push && !valid[0];

`ifndef SYNTHESIS
  logic reset_seen;

  fxagg_reset_seen u_reset_seen (.clk(clk), .rst_n(rst_n), .seen(reset_seen));

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) push |-> room_before[1])
    else $error("input queue took a fill that no room flag allowed");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && !pop && valid[DEPTH-1]))
    else $error("input queue written while full");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) in_ready |-> room_before[0])
    else $error("input queue ready without the room decided for it");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (DEPTH'(valid + 1'b1) & valid) == '0)
    else $error("input queue entries not packed at the head");
`endif

endmodule
