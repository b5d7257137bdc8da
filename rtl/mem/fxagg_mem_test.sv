module fxagg_mem_test
  import fxagg_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          bist_start,
  input  logic                          bist_check,
  output logic                          mem_busy,
  output logic [11:0]                   bist_fail,
  output logic                          test_sel,
  output logic                          ladder_test_ce,
  output logic                          ladder_test_we,
  output logic [LADDER_ADDR_W-1:0]      ladder_test_addr,
  output logic [LADDER_DATA_W-1:0]      ladder_test_wdata,
  input  logic [7:0][LADDER_DATA_W-1:0] ladder_test_rdata,
  output logic                          credit_test_ce,
  output logic                          credit_test_we,
  output logic [CREDIT_ADDR_W-1:0]      credit_test_addr,
  output logic [CREDIT_DATA_W-1:0]      credit_test_wdata,
  input  logic [3:0][CREDIT_DATA_W-1:0] credit_test_rdata
);

  typedef enum logic [1:0] {
    PHASE_BOOT,
    PHASE_CLEAR,
    PHASE_MARCH,
    PHASE_IDLE
  } phase_t;

  phase_t phase;
  phase_t next_phase;
  logic   start_pending;
  logic   check_pending;
  logic   march_request;
  logic   march_check;
  logic   march_start;
  logic   march_done;
  logic   march_sel;
  logic   clear_start;
  logic   clear_busy;
  logic   clear_done;

  // a start that arrives during the clear or a march waits and runs next
  assign march_request = bist_start || start_pending;
  assign march_check = bist_start ? bist_check : check_pending;
  assign clear_done = phase == PHASE_CLEAR && !clear_busy;
  assign march_start = march_request && (phase == PHASE_IDLE || clear_done);
  assign clear_start = phase == PHASE_BOOT || (phase == PHASE_MARCH && march_done);

  always_comb begin
    next_phase = phase;
    if (march_start) begin
      next_phase = PHASE_MARCH;
    end else if (clear_start) begin
      next_phase = PHASE_CLEAR;
    end else if (clear_done) begin
      next_phase = PHASE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_BOOT;
      mem_busy <= 1'b1;
      start_pending <= 1'b0;
      check_pending <= 1'b0;
    end else begin
      phase <= next_phase;
      mem_busy <= next_phase != PHASE_IDLE;
      if (march_start) begin
        start_pending <= 1'b0;
      end else if (bist_start) begin
        start_pending <= 1'b1;
        check_pending <= bist_check;
      end
    end
  end

  assign test_sel = mem_busy;

  // march
  logic                     march_ladder_ce;
  logic                     march_ladder_we;
  logic [LADDER_ADDR_W-1:0] march_ladder_addr;
  logic [LADDER_DATA_W-1:0] march_ladder_wdata;
  logic                     march_credit_ce;
  logic                     march_credit_we;
  logic [CREDIT_ADDR_W-1:0] march_credit_addr;
  logic [CREDIT_DATA_W-1:0] march_credit_wdata;

  fxagg_mbist u_mbist (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (march_start),
    .check             (march_check),
    .busy              (),
    .done              (march_done),
    .fail              (bist_fail),
    .test_sel          (march_sel),
    .ladder_test_ce    (march_ladder_ce),
    .ladder_test_we    (march_ladder_we),
    .ladder_test_addr  (march_ladder_addr),
    .ladder_test_wdata (march_ladder_wdata),
    .ladder_test_rdata (ladder_test_rdata),
    .credit_test_ce    (march_credit_ce),
    .credit_test_we    (march_credit_we),
    .credit_test_addr  (march_credit_addr),
    .credit_test_wdata (march_credit_wdata),
    .credit_test_rdata (credit_test_rdata)
  );

  // clear
  logic                     clear_ladder_ce;
  logic                     clear_ladder_we;
  logic [LADDER_ADDR_W-1:0] clear_ladder_addr;
  logic [LADDER_DATA_W-1:0] clear_ladder_wdata;
  logic                     clear_credit_ce;
  logic                     clear_credit_we;
  logic [CREDIT_ADDR_W-1:0] clear_credit_addr;
  logic [CREDIT_DATA_W-1:0] clear_credit_wdata;

  fxagg_mem_clear u_mem_clear (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (clear_start),
    .busy              (clear_busy),
    .ladder_test_ce    (clear_ladder_ce),
    .ladder_test_we    (clear_ladder_we),
    .ladder_test_addr  (clear_ladder_addr),
    .ladder_test_wdata (clear_ladder_wdata),
    .credit_test_ce    (clear_credit_ce),
    .credit_test_we    (clear_credit_we),
    .credit_test_addr  (clear_credit_addr),
    .credit_test_wdata (clear_credit_wdata)
  );

  // shared test buses
  assign ladder_test_ce = march_sel ? march_ladder_ce : clear_ladder_ce;
  assign ladder_test_we = march_sel ? march_ladder_we : clear_ladder_we;
  assign ladder_test_addr = march_sel ? march_ladder_addr : clear_ladder_addr;
  assign ladder_test_wdata = march_sel ? march_ladder_wdata : clear_ladder_wdata;
  assign credit_test_ce = march_sel ? march_credit_ce : clear_credit_ce;
  assign credit_test_we = march_sel ? march_credit_we : clear_credit_we;
  assign credit_test_addr = march_sel ? march_credit_addr : clear_credit_addr;
  assign credit_test_wdata = march_sel ? march_credit_wdata : clear_credit_wdata;

endmodule
