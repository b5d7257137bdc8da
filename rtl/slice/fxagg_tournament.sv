module fxagg_tournament
  import fxagg_pkg::PRICE_W, fxagg_pkg::PROVIDERS, fxagg_pkg::SIZE_W, fxagg_pkg::LEVELS;
#(
  parameter int PROVIDERS_PER_CYCLE = fxagg_pkg::PROVIDERS_PER_CYCLE,
  parameter int ELEMENT_W = 1 + PRICE_W + $clog2(PROVIDERS) + SIZE_W,
  parameter int ORDER_LSB = SIZE_W,
  parameter int STAGES = 2 + $clog2(PROVIDERS_PER_CYCLE),
  parameter int PROVIDER_W = $clog2(PROVIDERS)
) (
  input  logic                                                                 clk,
  input  logic                                                                 scan_en,
  input  logic [STAGES-1:0]                                                    load,
  input  logic [PROVIDERS_PER_CYCLE-1:0][PROVIDER_W-1:0]                       provider,
  input  logic [PROVIDERS_PER_CYCLE-1:0][LEVELS-1:0][ELEMENT_W-PROVIDER_W-1:0] candidate,
  output logic [LEVELS-1:0][ELEMENT_W-1:0]                                     best
);

  import fxagg_pkg::*;

  localparam int SLOTS = PROVIDERS_PER_CYCLE;
  localparam int MERGE_LEVELS = $clog2(SLOTS);
  localparam int CANDIDATE_W = ELEMENT_W - PROVIDER_W;

  logic [STAGES-1:0] stage_clk;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_gate
    fxagg_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // screened candidates
  logic [SLOTS-1:0][LEVELS-1:0][CANDIDATE_W-1:0] screened;
  logic [SLOTS-1:0][PROVIDER_W-1:0]              screened_provider;

  always_ff @(posedge stage_clk[0]) begin
    screened <= candidate;
    screened_provider <= provider;
  end

  // sort each provider's four levels by rank, equal keys in level order
  logic [SLOTS-1:0][LEVELS-1:0][ELEMENT_W-1:0] sorted_next;
  logic [SLOTS-1:0][LEVELS-1:0][ELEMENT_W-1:0] sorted;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_sort
    logic [LEVELS-1:0][LEVELS-1:0] ahead;
    logic [LEVELS-1:0][1:0]        rank;
    logic [CANDIDATE_W-1:0]        picked;

    always_comb begin
      ahead = '0;
      for (int i = 0; i < LEVELS; i++) begin
        for (int j = i + 1; j < LEVELS; j++) begin
          ahead[i][j] = screened[slot][j][CANDIDATE_W-1:ORDER_LSB] < screened[slot][i][CANDIDATE_W-1:ORDER_LSB];
          ahead[j][i] = !ahead[i][j];
        end
      end
    end

    always_comb begin
      for (int i = 0; i < LEVELS; i++) begin
        rank[i] = '0;
        for (int j = 0; j < LEVELS; j++) begin
          rank[i] = rank[i] + 2'(ahead[i][j]);
        end
      end
    end

    always_comb begin
      for (int k = 0; k < LEVELS; k++) begin
        picked = '0;
        for (int i = 0; i < LEVELS; i++) begin
          picked = picked | ({CANDIDATE_W{rank[i] == 2'(k)}} & screened[slot][i]);
        end
        sorted_next[slot][k] = {picked[CANDIDATE_W-1:ORDER_LSB], screened_provider[slot], picked[ORDER_LSB-1:0]};
      end
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    sorted <= sorted_next;
  end

  // merge tree, one register stage per level
  logic [MERGE_LEVELS:0][SLOTS-1:0][LEVELS-1:0][ELEMENT_W-1:0] tree;

  assign tree[0] = sorted;

  for (genvar level = 0; level < MERGE_LEVELS; level++) begin : g_tree
    localparam int LISTS = SLOTS >> (level + 1);

    logic [LISTS-1:0][LEVELS-1:0][ELEMENT_W-1:0] merged;
    logic [LISTS-1:0][LEVELS-1:0][ELEMENT_W-1:0] held;

    for (genvar list = 0; list < LISTS; list++) begin : g_list
      fxagg_merge #(
        .ELEMENT_W (ELEMENT_W),
        .ORDER_LSB (ORDER_LSB)
      ) u_merge (
        .drop_left (1'b0),
        .left      (tree[level][2*list]),
        .right     (tree[level][2*list+1]),
        .merged    (merged[list])
      );
    end

    always_ff @(posedge stage_clk[2+level]) begin
      held <= merged;
    end

    assign tree[level+1] = {{((SLOTS-LISTS)*LEVELS*ELEMENT_W){1'b0}}, held};
  end

  assign best = tree[MERGE_LEVELS][0];

endmodule
