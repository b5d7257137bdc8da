module fxagg_fill_queue
  import fxagg_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  input  logic [SLICE_FILL_W-1:0] in_data,

  // the head is the oldest queued fill, or the arriving one when none is queued
  output logic                    head_valid,
  output logic [SLICE_FILL_W-1:0] head_data,
  input  logic                    head_take,

  output logic                    fil_credit,
  output logic                    empty
);

  localparam int PTR_W = $clog2(FILL_SLOTS);

  logic [SLICE_FILL_W-1:0] slot [FILL_SLOTS];
  logic [PTR_W-1:0]        read_ptr;
  logic [PTR_W-1:0]        write_ptr;
  logic [PTR_W:0]          count;
  logic                    stored;
  logic                    push;
  logic                    pop;

  assign stored = count != '0;
  assign head_valid = stored || in_valid;
  assign head_data = stored ? slot[read_ptr] : in_data;
  assign pop = stored && head_take;
  assign push = in_valid && (stored || !head_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_ptr <= read_ptr + PTR_W'(1);
      end
      if (push) begin
        write_ptr <= write_ptr + PTR_W'(1);
      end
      count <= count + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slot[write_ptr] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fil_credit <= 1'b0;
    end else begin
      fil_credit <= head_valid && head_take;
    end
  end

  assign empty = !stored;

  if (FILL_SLOTS != 2 ** PTR_W) begin : g_slots_check
    $error("FILL_SLOTS must be a power of two");
  end

`ifndef SYNTHESIS
  logic reset_seen;

  fxagg_reset_seen u_reset_seen (.clk(clk), .rst_n(rst_n), .seen(reset_seen));

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) push |-> count != (PTR_W+1)'(FILL_SLOTS));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) head_take |-> head_valid);
`endif

endmodule
