module fxagg_lane
  import fxagg_pkg::LEVELS, fxagg_pkg::LEVEL_W, fxagg_pkg::CREDIT_W, fxagg_pkg::TIER_W, fxagg_pkg::MARKUP_W, fxagg_pkg::BOOK_LEVEL_W;
#(
  parameter int PROVIDERS_PER_CYCLE = fxagg_pkg::PROVIDERS_PER_CYCLE
) (
  input  logic                                               clk,
  input  logic                                               rst_n,
  input  logic                                               scan_en,

  // step control, aligned with the ladder and credit data
  input  logic                                               in_valid,
  input  logic                                               in_first,
  input  logic                                               in_last,
  input  logic                                               in_side,
  input  logic [2:0]                                         in_step,
  input  logic [PROVIDERS_PER_CYCLE-1:0][1:0]                in_bank,
  input  logic [PROVIDERS_PER_CYCLE-1:0][LEVELS*LEVEL_W-1:0] ladder,
  input  logic [PROVIDERS_PER_CYCLE-1:0][CREDIT_W+TIER_W:0]  credit,
  input  logic [(1<<TIER_W)-1:0][MARKUP_W-1:0]               markup,

  // book of the taker, held for one cycle
  output logic                                               book_valid,
  output logic [2:0]                                         book_count,
  output logic [LEVELS*BOOK_LEVEL_W-1:0]                     book_levels
);

  import fxagg_pkg::*;

  localparam int SLOTS = PROVIDERS_PER_CYCLE;
  localparam int PROVIDER_W = $clog2(PROVIDERS);
  localparam int ELEMENT_W = 1 + PRICE_W + PROVIDER_W + SIZE_W;
  localparam int ORDER_LSB = SIZE_W;
  localparam int STAGES = 2 + $clog2(SLOTS);

  // screen
  logic [SLOTS-1:0][LEVELS-1:0][ELEMENT_W-PROVIDER_W-1:0] candidate;
  logic [SLOTS-1:0][PROVIDER_W-1:0]                      slot_provider;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_screen
    fxagg_screen #(
      .CANDIDATE_W (ELEMENT_W - PROVIDER_W)
    ) u_screen (
      .side      (in_side),
      .ladder    (ladder[slot]),
      .credit    (credit[slot]),
      .markup    (markup),
      .candidate (candidate[slot])
    );

    assign slot_provider[slot] = {in_bank[slot], in_step};
  end

  // step control along the tournament
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_first;
  logic [STAGES-1:0] stage_last;
  logic [STAGES-1:0] stage_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[STAGES-2:0], in_first};
    stage_last <= {stage_last[STAGES-2:0], in_last};
    stage_side <= {stage_side[STAGES-2:0], in_side};
  end

  // tournament
  logic [LEVELS-1:0][ELEMENT_W-1:0] step_best;

  fxagg_tournament #(
    .PROVIDERS_PER_CYCLE (SLOTS),
    .ELEMENT_W           (ELEMENT_W),
    .ORDER_LSB           (ORDER_LSB),
    .STAGES              (STAGES),
    .PROVIDER_W          (PROVIDER_W)
  ) u_tournament (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      ({stage_valid[STAGES-2:0], in_valid}),
    .provider  (slot_provider),
    .candidate (candidate),
    .best      (step_best)
  );

  // running merge, a one-cycle loop
  // the first step of a taker pair drops the old list
  logic                             running_clk;
  logic [LEVELS-1:0][ELEMENT_W-1:0] running;
  logic [LEVELS-1:0][ELEMENT_W-1:0] running_next;

  fxagg_merge #(
    .ELEMENT_W (ELEMENT_W),
    .ORDER_LSB (ORDER_LSB)
  ) u_merge (
    .drop_left (stage_first[STAGES-1]),
    .left      (running),
    .right     (step_best),
    .merged    (running_next)
  );

  fxagg_clock_gate u_running_gate (
    .clk         (clk),
    .enable      (stage_valid[STAGES-1]),
    .test_enable (scan_en),
    .gated_clk   (running_clk)
  );

  always_ff @(posedge running_clk) begin
    running <= running_next;
  end

  // book
  logic book_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      book_valid <= 1'b0;
    end else begin
      book_valid <= stage_valid[STAGES-1] && stage_last[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    book_side <= stage_side[STAGES-1];
  end

  always_comb begin
    book_count = '0;
    for (int k = 0; k < LEVELS; k++) begin
      book_count = book_count + 3'(!running[k][ELEMENT_W-1]);
    end
  end

  for (genvar k = 0; k < LEVELS; k++) begin : g_book
    logic                  empty;
    logic [PRICE_W-1:0]    key;
    logic [PRICE_W-1:0]    price;
    logic [PROVIDER_W-1:0] provider;
    logic [SIZE_W-1:0]     size;

    assign {empty, key, provider, size} = running[k];
    assign price = book_side ? key : ~key;
    assign book_levels[k*BOOK_LEVEL_W +: BOOK_LEVEL_W] = empty ? '0 : {provider, size, price};
  end

endmodule
