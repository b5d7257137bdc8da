module fxagg_book_fifo
  import fxagg_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // reservation of two entries, with the header of both books
  input  logic                                reserve,
  input  logic [3:0]                          reserve_taker_pair,
  input  logic [3:0]                          reserve_pair,
  input  logic                                reserve_side,
  input  logic [SEQUENCE_W-1:0]               reserve_sequence,
  output logic                                room,
  output logic                                empty,

  // both books of the oldest reservation, lane 0 and lane 1
  input  logic                                write,
  input  logic [1:0][2:0]                     write_count,
  input  logic [1:0][LEVELS*BOOK_LEVEL_W-1:0] write_levels,

  output logic                                bk_valid,
  input  logic                                bk_ready,
  output logic [BOOK_W-1:0]                   bk_data
);

  // entries are held in pairs, lane 0 in the even entry and lane 1 in the odd one
  localparam int HELD_PAIRS = BOOK_FIFO_DEPTH / 2;
  localparam int HEADER_BITS = 4 + 4 + 1 + SEQUENCE_W;
  localparam int BODY_BITS = 3 + LEVELS * BOOK_LEVEL_W;
  localparam int COUNT_W = $clog2(BOOK_FIFO_DEPTH + 1);

  logic [$clog2(HELD_PAIRS)-1:0]      reserve_ptr;
  logic [$clog2(HELD_PAIRS)-1:0]      write_ptr;
  logic [$clog2(BOOK_FIFO_DEPTH)-1:0] read_ptr;
  logic [COUNT_W-1:0]                 free;
  logic [COUNT_W-1:0]                 stored;
  logic [COUNT_W-1:0]                 stored_next;
  logic                               pop;

  assign pop = bk_valid && bk_ready;
  assign stored_next = stored + (write ? COUNT_W'(2) : '0) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_ptr <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      free <= COUNT_W'(BOOK_FIFO_DEPTH);
      stored <= '0;
      bk_valid <= 1'b0;
    end else begin
      if (reserve) begin
        reserve_ptr <= reserve_ptr + 1'b1;
      end
      if (write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      free <= free - (reserve ? COUNT_W'(2) : '0) + COUNT_W'(pop);
      stored <= stored_next;
      bk_valid <= stored_next != '0;
    end
  end

  assign room = free >= COUNT_W'(2);
  assign empty = free == COUNT_W'(BOOK_FIFO_DEPTH);

  // storage
  logic [HELD_PAIRS-1:0][HEADER_BITS-1:0]    header;
  logic [HELD_PAIRS-1:0][1:0][BODY_BITS-1:0] body;

  for (genvar index = 0; index < HELD_PAIRS; index++) begin : g_pair
    logic header_clk;
    logic body_clk;

    fxagg_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (reserve && reserve_ptr == index),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    fxagg_clock_gate u_body_gate (
      .clk         (clk),
      .enable      (write && write_ptr == index),
      .test_enable (scan_en),
      .gated_clk   (body_clk)
    );

    logic [HEADER_BITS-1:0]    header_held;
    logic [1:0][BODY_BITS-1:0] body_held;

    always_ff @(posedge header_clk) begin
      header_held <= {reserve_sequence, reserve_side, reserve_pair, reserve_taker_pair};
    end

    always_ff @(posedge body_clk) begin
      body_held[0] <= {write_levels[0], write_count[0]};
      body_held[1] <= {write_levels[1], write_count[1]};
    end

    assign header[index] = header_held;
    assign body[index] = body_held;
  end

  // head of the queue
  logic [3:0]                       head_taker_pair;
  logic [3:0]                       head_pair;
  logic                             head_side;
  logic [SEQUENCE_W-1:0]            head_sequence;
  logic [2:0]                       head_count;
  logic [LEVELS*BOOK_LEVEL_W-1:0]   head_levels;

  assign {head_sequence, head_side, head_pair, head_taker_pair} = header[read_ptr[$bits(read_ptr)-1:1]];
  assign {head_levels, head_count} = body[read_ptr[$bits(read_ptr)-1:1]][read_ptr[0]];

  assign bk_data = {head_levels, 6'd0, head_sequence, head_count, head_side, head_pair, 3'd0, head_taker_pair, read_ptr[0]};

`ifndef SYNTHESIS
  logic reset_seen;

  fxagg_reset_seen u_reset_seen (.clk(clk), .rst_n(rst_n), .seen(reset_seen));

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) reserve |-> room)
    else $error("book reservation without room");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) write |-> stored <= COUNT_W'(BOOK_FIFO_DEPTH - 2))
    else $error("book written into a full queue");
`endif

endmodule
