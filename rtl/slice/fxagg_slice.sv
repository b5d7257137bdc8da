module fxagg_slice
  import fxagg_pkg::NORM_W, fxagg_pkg::SLICE_FILL_W, fxagg_pkg::BOOK_W, fxagg_pkg::SLICE_SCAN_CHAINS;
#(
  parameter int PROVIDERS_PER_CYCLE = fxagg_pkg::PROVIDERS_PER_CYCLE
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         upd_valid,
  input  logic [NORM_W-1:0]            upd_data,
  output logic                         upd_release,

  input  logic                         fil_valid,
  input  logic [SLICE_FILL_W-1:0]      fil_data,
  output logic                         fil_credit,

  input  logic                         cfg_valid,
  input  logic [1:0]                   cfg_op,
  input  logic [9:0]                   cfg_addr,
  input  logic [31:0]                  cfg_wdata,
  output logic                         cfg_done,
  output logic [31:0]                  cfg_rdata,

  input  logic                         bist_start,
  input  logic                         bist_check,
  output logic                         mem_busy,
  output logic [11:0]                  bist_fail,

  output logic                         idle,

  output logic                         bk_valid,
  input  logic                         bk_ready,
  output logic [BOOK_W-1:0]            bk_data,

  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  import fxagg_pkg::*;

  localparam int WIDTH = PROVIDERS_PER_CYCLE;
  localparam int ENTRY_W = CREDIT_W + TIER_W + 1;
  localparam int BANK_DATA_W = 2 * LADDER_DATA_W;

  assign scan_out = '0;

  // input registers
  logic              upd_in_valid;
  logic [NORM_W-1:0] upd_in_data;
  logic              upd_in_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_in_valid <= 1'b0;
    end else begin
      upd_in_valid <= upd_valid;
    end
  end

  fxagg_clock_gate u_upd_in_gate (
    .clk         (clk),
    .enable      (upd_valid),
    .test_enable (scan_en),
    .gated_clk   (upd_in_clk)
  );

  always_ff @(posedge upd_in_clk) begin
    upd_in_data <= upd_data;
  end

  logic                    fil_in_valid;
  logic [SLICE_FILL_W-1:0] fil_in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fil_in_valid <= 1'b0;
    end else begin
      fil_in_valid <= fil_valid;
    end
  end

  always_ff @(posedge clk) begin
    fil_in_data <= fil_data;
  end

  logic        cfg_in_valid;
  logic [1:0]  cfg_in_op;
  logic [9:0]  cfg_in_addr;
  logic [31:0] cfg_in_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_in_valid <= 1'b0;
    end else begin
      cfg_in_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_in_op <= cfg_op;
    cfg_in_addr <= cfg_addr;
    cfg_in_wdata <= cfg_wdata;
  end

  // update register
  logic              upd_held;
  logic              upd_waiting;
  logic [NORM_W-1:0] upd_stored;
  logic              upd_take;

  fxagg_update_reg u_update (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .load           (upd_in_valid),
    .load_data      (upd_in_data),
    .take           (upd_take),
    .release_update (upd_release),
    .held           (upd_held),
    .waiting        (upd_waiting),
    .data           (upd_stored)
  );

  // rebuild sequencer, which takes a fresh update straight from the input register
  logic                     book_room;
  logic                     book_reserve;
  logic [3:0]               book_taker_pair;
  logic [3:0]               book_pair;
  logic                     book_side;
  logic [SEQUENCE_W-1:0]    book_sequence;
  logic                     rd_valid;
  logic [CREDIT_ADDR_W-1:0] rd_addr;
  logic [BANKS-1:0]         rd_banks;
  logic                     step_first;
  logic                     step_last;
  logic                     step_side;
  logic                     step_rebuild;
  logic [2:0]               step_provider;
  logic [BANKS-1:0]         lad_ce;
  logic [BANKS-1:0]         lad_we;
  logic [LADDER_ADDR_W-1:0] lad_addr;
  logic                     sequencer_busy;

  fxagg_sequencer #(
    .PROVIDERS_PER_CYCLE (WIDTH)
  ) u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .mem_busy        (mem_busy),
    .upd_waiting     (upd_in_valid || upd_waiting),
    .upd_header      (upd_in_valid ? upd_in_data[HEADER_W-1:0] : upd_stored[HEADER_W-1:0]),
    .upd_take        (upd_take),
    .upd_release     (upd_release),
    .book_room       (book_room),
    .book_reserve    (book_reserve),
    .book_taker_pair (book_taker_pair),
    .book_pair       (book_pair),
    .book_side       (book_side),
    .book_sequence   (book_sequence),
    .rd_valid        (rd_valid),
    .rd_addr         (rd_addr),
    .rd_banks        (rd_banks),
    .step_first      (step_first),
    .step_last       (step_last),
    .step_side       (step_side),
    .step_rebuild    (step_rebuild),
    .step_provider   (step_provider),
    .lad_ce          (lad_ce),
    .lad_we          (lad_we),
    .lad_addr        (lad_addr),
    .busy            (sequencer_busy)
  );

  // memory test and clear
  logic                                  test_sel;
  logic                                  ladder_test_ce;
  logic                                  ladder_test_we;
  logic [LADDER_ADDR_W-1:0]              ladder_test_addr;
  logic [LADDER_DATA_W-1:0]              ladder_test_wdata;
  logic [2*BANKS-1:0][LADDER_DATA_W-1:0] ladder_test_rdata;
  logic                                  credit_test_ce;
  logic                                  credit_test_we;
  logic [CREDIT_ADDR_W-1:0]              credit_test_addr;
  logic [CREDIT_DATA_W-1:0]              credit_test_wdata;
  logic [BANKS-1:0][CREDIT_DATA_W-1:0]   credit_test_rdata;

  fxagg_mem_test u_mem_test (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_start        (bist_start),
    .bist_check        (bist_check),
    .mem_busy          (mem_busy),
    .bist_fail         (bist_fail),
    .test_sel          (test_sel),
    .ladder_test_ce    (ladder_test_ce),
    .ladder_test_we    (ladder_test_we),
    .ladder_test_addr  (ladder_test_addr),
    .ladder_test_wdata (ladder_test_wdata),
    .ladder_test_rdata (ladder_test_rdata),
    .credit_test_ce    (credit_test_ce),
    .credit_test_we    (credit_test_we),
    .credit_test_addr  (credit_test_addr),
    .credit_test_wdata (credit_test_wdata),
    .credit_test_rdata (credit_test_rdata)
  );

  // ladder banks
  logic [BANKS-1:0][BANK_DATA_W-1:0] bank_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    fxagg_ladder_bank u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .ce         (lad_ce[bank]),
      .we         (lad_we[bank]),
      .addr       (lad_addr),
      .wdata      (upd_stored[NORM_W-1:HEADER_W]),
      .test_sel   (test_sel),
      .test_ce    (ladder_test_ce),
      .test_we    (ladder_test_we),
      .test_addr  (ladder_test_addr),
      .test_wdata (ladder_test_wdata),
      .test_rdata (ladder_test_rdata[2*bank +: 2]),
      .data       (bank_data[bank])
    );
  end

  // credit subsystem
  logic                                cr_valid;
  logic [BANKS-1:0][CREDIT_DATA_W-1:0] cr_word;
  logic                                credit_fill_freed;
  logic                                op_valid;
  logic                                op_write;
  logic                                op_done;
  logic [31:0]                         op_rdata;
  logic                                credit_empty;

  assign op_valid = cfg_in_valid && (cfg_in_op == OP_CREDIT_WRITE || cfg_in_op == OP_CREDIT_READ);
  assign op_write = cfg_in_op == OP_CREDIT_WRITE;

  fxagg_credit u_credit (
    .clk        (clk),
    .rst_n      (rst_n),
    .rd_valid   (rd_valid),
    .rd_addr    (rd_addr),
    .rd_banks   (rd_banks),
    .cr_valid   (cr_valid),
    .cr_word    (cr_word),
    .fil_valid  (fil_in_valid),
    .fil_data   (fil_in_data),
    .fil_credit (credit_fill_freed),
    .op_valid   (op_valid),
    .op_write   (op_write),
    .op_addr    (cfg_in_addr),
    .op_wdata   (cfg_in_wdata),
    .op_done    (op_done),
    .op_rdata   (op_rdata),
    .test_sel   (test_sel),
    .test_ce    (credit_test_ce),
    .test_we    (credit_test_we),
    .test_addr  (credit_test_addr),
    .test_wdata (credit_test_wdata),
    .test_rdata (credit_test_rdata),
    .empty      (credit_empty)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fil_credit <= 1'b0;
    end else begin
      fil_credit <= credit_fill_freed;
    end
  end

  // step control, delayed to meet the credit words
  logic [CREDIT_LATENCY-1:0]      lane_valid;
  logic [CREDIT_LATENCY-1:0]      lane_first;
  logic [CREDIT_LATENCY-1:0]      lane_last;
  logic [CREDIT_LATENCY-1:0]      lane_side;
  logic [CREDIT_LATENCY-1:0]      lane_rebuild;
  logic [CREDIT_LATENCY-1:0][2:0] lane_provider;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {lane_valid[CREDIT_LATENCY-2:0], rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    lane_first <= {lane_first[CREDIT_LATENCY-2:0], step_first};
    lane_last <= {lane_last[CREDIT_LATENCY-2:0], step_last};
    lane_side <= {lane_side[CREDIT_LATENCY-2:0], step_side};
    lane_rebuild <= {lane_rebuild[CREDIT_LATENCY-2:0], step_rebuild};
    lane_provider <= {lane_provider[CREDIT_LATENCY-2:0], step_provider};
  end

  // markup registers
  // the active set is loaded as the rebuild's first step reaches the screen,
  // not at its first read, because the previous rebuild's last steps are still
  // being screened with their own set
  logic [(1<<TIER_W)-1:0][MARKUP_W-1:0] markup_active;

  fxagg_markup u_markup (
    .clk         (clk),
    .rst_n       (rst_n),
    .write       (cfg_in_valid && cfg_in_op == OP_MARKUP),
    .write_tier  (cfg_in_addr[TIER_W-1:0]),
    .write_value (cfg_in_wdata[MARKUP_W-1:0]),
    .load        (lane_valid[CREDIT_LATENCY-2] && lane_rebuild[CREDIT_LATENCY-2]),
    .active      (markup_active)
  );

  // provider slots of the step
  logic [WIDTH-1:0][1:0]              slot_bank;
  logic [WIDTH-1:0][BANK_DATA_W-1:0]  slot_ladder;
  logic [1:0][WIDTH-1:0][ENTRY_W-1:0] slot_credit;

  if (WIDTH == BANKS) begin : g_direct
    for (genvar slot = 0; slot < WIDTH; slot++) begin : g_slot
      assign slot_bank[slot] = 2'(slot);
    end
  end else begin : g_grouped
    // two steps per provider index, the low banks first
    logic [CREDIT_LATENCY-1:0] lane_group;

    always_ff @(posedge clk) begin
      lane_group <= {lane_group[CREDIT_LATENCY-2:0], rd_banks[BANKS-1]};
    end

    for (genvar slot = 0; slot < WIDTH; slot++) begin : g_slot
      assign slot_bank[slot] = lane_group[CREDIT_LATENCY-1] ? 2'(slot + WIDTH) : 2'(slot);
    end
  end

  for (genvar slot = 0; slot < WIDTH; slot++) begin : g_slot
    assign slot_ladder[slot] = bank_data[slot_bank[slot]];
    assign slot_credit[0][slot] = cr_word[slot_bank[slot]][ENTRY_W-1:0];
    assign slot_credit[1][slot] = cr_word[slot_bank[slot]][2*ENTRY_W-1:ENTRY_W];
  end

  // lanes, taker 2k and 2k+1
  logic [1:0]                          lane_book_valid;
  logic [1:0][2:0]                     lane_book_count;
  logic [1:0][LEVELS*BOOK_LEVEL_W-1:0] lane_book_levels;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    fxagg_lane #(
      .PROVIDERS_PER_CYCLE (WIDTH)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .in_valid    (lane_valid[CREDIT_LATENCY-1]),
      .in_first    (lane_first[CREDIT_LATENCY-1]),
      .in_last     (lane_last[CREDIT_LATENCY-1]),
      .in_side     (lane_side[CREDIT_LATENCY-1]),
      .in_step     (lane_provider[CREDIT_LATENCY-1]),
      .in_bank     (slot_bank),
      .ladder      (slot_ladder),
      .credit      (slot_credit[lane]),
      .markup      (markup_active),
      .book_valid  (lane_book_valid[lane]),
      .book_count  (lane_book_count[lane]),
      .book_levels (lane_book_levels[lane])
    );
  end

  // book FIFO
  logic book_empty;

  fxagg_book_fifo u_book_fifo (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .reserve            (book_reserve),
    .reserve_taker_pair (book_taker_pair),
    .reserve_pair       (book_pair),
    .reserve_side       (book_side),
    .reserve_sequence   (book_sequence),
    .room               (book_room),
    .empty              (book_empty),
    .write              (lane_book_valid[0]),
    .write_count        (lane_book_count),
    .write_levels       (lane_book_levels),
    .bk_valid           (bk_valid),
    .bk_ready           (bk_ready),
    .bk_data            (bk_data)
  );

  // configuration answers
  logic cfg_local_done;
  logic cfg_pending;

  assign cfg_local_done = cfg_in_valid && !op_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
      cfg_rdata <= '0;
      cfg_pending <= 1'b0;
    end else begin
      cfg_done <= cfg_local_done || op_done;
      cfg_rdata <= op_done ? op_rdata : '0;
      cfg_pending <= (cfg_pending || op_valid) && !op_done;
    end
  end

  // idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !upd_in_valid && !upd_held && !sequencer_busy && book_empty && credit_empty
              && !fil_in_valid && !cfg_in_valid && !cfg_pending && !cfg_done;
    end
  end

`ifndef SYNTHESIS
  logic reset_seen;

  fxagg_reset_seen u_reset_seen (.clk(clk), .rst_n(rst_n), .seen(reset_seen));

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) cr_valid == lane_valid[CREDIT_LATENCY-1])
    else $error("credit words out of step with the rebuild reads");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) lane_book_valid[0] == lane_book_valid[1])
    else $error("lanes out of step");
`endif

endmodule
