module fxagg_config
  import fxagg_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  // the slices' own reset copies, for the registers held beside each slice
  input  logic [SLICES-1:0]          far_rst_n,

  // request from the bus bridge, held while req is up
  input  logic                       req,
  input  logic [2:0]                 req_kind,
  input  logic [12:0]                req_index,
  input  logic                       req_write,
  input  logic [31:0]                req_wdata,
  output logic                       ack,
  output logic                       ack_busy,
  output logic                       ack_err,
  output logic [31:0]                ack_rdata,
  output logic [4:0]                 core_status,

  // core state
  input  logic                       core_up,
  input  logic [SLICES-1:0]          busy,
  input  logic                       top_empty,
  input  logic [SLICES-1:0]          slice_idle,
  output logic                       bist_hold,

  // rate table
  output logic                       rate_write,
  output logic [3:0]                 rate_index,
  output logic [RATE_W-1:0]          rate_wdata,
  output logic                       rate_fetch,
  input  logic                       rate_rvalid,
  input  logic [RATE_W-1:0]          rate_rdata,

  // slice configuration ports
  output logic [SLICES-1:0]          cfg_valid,
  output logic [SLICES-1:0][1:0]     cfg_op,
  output logic [SLICES-1:0][9:0]     cfg_addr,
  output logic [SLICES-1:0][31:0]    cfg_wdata,
  input  logic [SLICES-1:0]          cfg_done,
  input  logic [SLICES-1:0][31:0]    cfg_rdata,
  output logic [SLICES-1:0]          bist_start,
  output logic [SLICES-1:0]          bist_check,
  input  logic [SLICES-1:0][11:0]    bist_fail
);

  localparam int ROWS = 2;
  localparam int ROW_SLICES = SLICES / ROWS;

  localparam logic [2:0] KIND_CONTROL = 3'd0;
  localparam logic [2:0] KIND_BIST_FAIL = 3'd1;
  localparam logic [2:0] KIND_RATE = 3'd2;
  localparam logic [2:0] KIND_MARKUP = 3'd3;
  localparam logic [2:0] KIND_CREDIT = 3'd4;

  // request synchronizer
  logic req_seen;

  fxagg_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  // slice returns
  logic [SLICES-1:0]             done;
  logic [ROWS-1:0][31:0]         row_rdata;
  logic [SLICES-1:0]             idle;
  logic [SLICES-1:0][11:0]       fail;
  logic                          empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      done <= cfg_done;
    end
  end

  // one slice op is outstanding at a time, so each row returns the OR of its answers
  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      row_rdata[r] <= '0;
      for (int k = 0; k < ROW_SLICES; k++) begin
        if (cfg_done[ROW_SLICES*r + k]) begin
          row_rdata[r] <= cfg_rdata[ROW_SLICES*r + k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    idle <= slice_idle;
    fail <= bist_fail;
    empty <= top_empty;
  end

  // memory test state
  typedef enum logic [2:0] {
    TEST_IDLE,
    TEST_DRAIN,
    TEST_START,
    TEST_MARCH,
    TEST_FINISH
  } test_state_t;

  test_state_t test_state;

  // access sequencer
  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    FETCH,
    CARRY,
    COLLECT,
    EXECUTE,
    WAIT_SLICE,
    ANSWER
  } state_t;

  state_t                        state;
  logic [2:0]                    kind;
  logic [12:0]                   index;
  logic                          write;
  logic [31:0]                   wdata;
  logic [SLICES-1:0]             pending;
  logic [(1<<TIER_W)-1:0][MARKUP_W-1:0] markup;

  // read sources, each selected where it lies and registered before the answer is chosen,
  // because the rate table, the markups and the fail flags are spread over the west column. The
  // normalizer copies the index in PREPARE and reads the rate table into a register of its own
  // in FETCH. The normalizer's fence and this unit stand too far apart for one cycle, so the rate
  // passes a carry register, free to sit half way, in CARRY and is taken from there in COLLECT.
  logic [11:0]                   fail_read;
  logic                          rate_carry_valid;
  logic [RATE_W-1:0]             rate_carry;
  logic                          rate_read_valid;
  logic [RATE_W-1:0]             rate_read;
  logic [MARKUP_W-1:0]           markup_read;

  assign rate_fetch = state == FETCH;

  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      fail_read <= fail[index[2:0]];
      markup_read <= markup[index[TIER_W-1:0]];
    end
  end

  always_ff @(posedge clk) begin
    rate_carry_valid <= rate_rvalid;
    rate_carry <= rate_rdata;
  end

  always_ff @(posedge clk) begin
    if (state == COLLECT) begin
      rate_read_valid <= rate_carry_valid;
      rate_read <= rate_carry;
    end
  end

  logic                          needs_slice;
  logic                          issue;
  logic [SLICES-1:0]             issue_mask;
  logic [1:0]                    issue_op;
  logic [9:0]                    issue_addr;
  logic                          start_request;
  logic                          bist_busy;

  always_ff @(posedge clk) begin
    if (state == IDLE && req_seen) begin
      kind <= req_kind;
      index <= req_index;
      write <= req_write;
      wdata <= req_wdata;
    end
  end

  always_comb begin
    needs_slice = 1'b0;
    issue_mask = '0;
    issue_op = OP_MARKUP;
    issue_addr = '0;
    if (state == EXECUTE && core_up) begin
      if (kind == KIND_MARKUP && write) begin
        needs_slice = 1'b1;
        issue_mask = '1;
        issue_addr = {7'd0, index[TIER_W-1:0]};
      end else if (kind == KIND_CREDIT && !bist_busy) begin
        needs_slice = 1'b1;
        issue_mask[index[12:10]] = 1'b1;
        issue_op = write ? OP_CREDIT_WRITE : OP_CREDIT_READ;
        issue_addr = index[9:0];
      end
    end
  end

  // a slice op waits while the memory test start is on its way to the slices
  assign issue = needs_slice && test_state != TEST_START;

  assign start_request = state == EXECUTE && core_up && kind == KIND_CONTROL && write && wdata[0];
  assign rate_write = state == EXECUTE && core_up && kind == KIND_RATE && write;
  assign rate_index = index[3:0];
  assign rate_wdata = wdata[RATE_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
      ack_busy <= 1'b0;
      pending <= '0;
      markup <= '0;
    end else begin
      ack_busy <= req_seen || state != IDLE;
      case (state)
        IDLE: begin
          if (req_seen) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          state <= FETCH;
        end
        FETCH: begin
          state <= CARRY;
        end
        CARRY: begin
          state <= COLLECT;
        end
        COLLECT: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (issue || !needs_slice) begin
            ack_err <= 1'b0;
            ack_rdata <= '0;
            if (issue) begin
              state <= WAIT_SLICE;
              pending <= issue_mask;
            end else begin
              state <= ANSWER;
              ack <= 1'b1;
            end
            if (!core_up || (kind == KIND_CREDIT && bist_busy) || (kind == KIND_CONTROL && write && wdata[0] && bist_busy)) begin
              ack_err <= 1'b1;
            end else if (kind == KIND_BIST_FAIL) begin
              ack_rdata <= 32'(fail_read);
            end else if (kind == KIND_RATE && !write) begin
              ack_rdata <= {rate_read_valid, 7'd0, rate_read};
            end else if (kind == KIND_MARKUP) begin
              if (write) begin
                markup[index[TIER_W-1:0]] <= wdata[MARKUP_W-1:0];
              end else begin
                ack_rdata <= 32'(markup_read);
              end
            end
          end
        end
        WAIT_SLICE: begin
          pending <= pending & ~done;
          if ((pending & ~done) == '0) begin
            state <= ANSWER;
            ack <= 1'b1;
            ack_rdata <= row_rdata[0] | row_rdata[1];
          end
        end
        ANSWER: begin
          if (!req_seen) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // slice configuration bus, three stages to every slice
  logic [SLICES-1:0]             near_valid;
  logic [1:0]                    near_op;
  logic [9:0]                    near_addr;
  logic [31:0]                   near_wdata;
  logic [SLICES-1:0]             middle_valid;
  logic [ROWS-1:0][1:0]          middle_op;
  logic [ROWS-1:0][9:0]          middle_addr;
  logic [ROWS-1:0][31:0]         middle_wdata;
  logic [SLICES-1:0]             far_valid;
  logic [SLICES-1:0][1:0]        far_op;
  logic [SLICES-1:0][9:0]        far_addr;
  logic [SLICES-1:0][31:0]       far_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_valid <= '0;
      middle_valid <= '0;
      far_valid <= '0;
    end else begin
      near_valid <= issue_mask & {SLICES{issue}};
      middle_valid <= near_valid;
      far_valid <= middle_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      near_op <= issue_op;
      near_addr <= issue_addr;
      near_wdata <= wdata;
    end
  end

  // the middle stage has a copy for each row and the last one for each slice, so that it can
  // sit beside the slice
  for (genvar r = 0; r < ROWS; r++) begin : g_middle
    always_ff @(posedge clk) begin
      if (near_valid[ROW_SLICES*r +: ROW_SLICES] != '0) begin
        middle_op[r] <= near_op;
        middle_addr[r] <= near_addr;
        middle_wdata[r] <= near_wdata;
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_far
    always_ff @(posedge clk) begin
      if (middle_valid[s]) begin
        far_op[s] <= middle_op[s / ROW_SLICES];
        far_addr[s] <= middle_addr[s / ROW_SLICES];
        far_wdata[s] <= middle_wdata[s / ROW_SLICES];
      end
    end

    assign cfg_valid[s] = far_valid[s];
    assign cfg_op[s] = far_op[s];
    assign cfg_addr[s] = far_addr[s];
    assign cfg_wdata[s] = far_wdata[s];
  end

  // The last two stages sit beside the slices, so the sequencer reads whether they hold anything
  // from flags of its own, loaded in step with them from the first stage.
  logic middle_any;
  logic far_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_any <= 1'b0;
      far_any <= 1'b0;
    end else begin
      middle_any <= near_valid != '0;
      far_any <= middle_any;
    end
  end

  // memory test sequence
  logic              check;
  logic [1:0]        quiet_cycles;
  logic              quiet;
  logic [SLICES-1:0] seen;
  logic              start_near;
  logic              check_near;
  logic [SLICES-1:0] start_far;
  logic [SLICES-1:0] check_far;
  logic              bist_done;
  logic              bist_pass;
  logic              all_failed;
  logic              none_failed;

  assign bist_busy = test_state != TEST_IDLE;

  // the row buses and the slice access must be quiet as well as the pipelines
  assign quiet = empty && idle == '1 && state != PREPARE && state != FETCH && state != CARRY && state != COLLECT && state != EXECUTE && state != WAIT_SLICE && near_valid == '0 && !middle_any && !far_any;

  always_comb begin
    all_failed = 1'b1;
    none_failed = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      if (fail[s] != '1) begin
        all_failed = 1'b0;
      end
      if (fail[s] != '0) begin
        none_failed = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_state <= TEST_IDLE;
      bist_hold <= 1'b0;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      check <= 1'b0;
      quiet_cycles <= '0;
      seen <= '0;
      start_near <= 1'b0;
      check_near <= 1'b0;
    end else begin
      start_near <= 1'b0;
      check_near <= 1'b0;
      case (test_state)
        TEST_IDLE: begin
          if (start_request) begin
            test_state <= TEST_DRAIN;
            bist_hold <= 1'b1;
            bist_done <= 1'b0;
            bist_pass <= 1'b0;
            check <= wdata[1];
            quiet_cycles <= '0;
          end
        end
        // four quiet cycles in a row, because a slice's idle and the top's counters
        // see a hand-off between them in different cycles
        TEST_DRAIN: begin
          if (!quiet) begin
            quiet_cycles <= '0;
          end else if (quiet_cycles != 2'd3) begin
            quiet_cycles <= quiet_cycles + 2'd1;
          end else begin
            test_state <= TEST_START;
          end
        end
        TEST_START: begin
          start_near <= 1'b1;
          check_near <= check;
          seen <= '0;
          test_state <= TEST_MARCH;
        end
        TEST_MARCH: begin
          seen <= seen | busy;
          if ((seen | busy) == '1) begin
            test_state <= TEST_FINISH;
          end
        end
        TEST_FINISH: begin
          if (busy == '0) begin
            test_state <= TEST_IDLE;
            bist_hold <= 1'b0;
            bist_done <= 1'b1;
            bist_pass <= check ? all_failed : none_failed;
          end
        end
        default: begin
          test_state <= TEST_IDLE;
        end
      endcase
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_start
    always_ff @(posedge clk) begin
      if (!far_rst_n[s]) begin
        start_far[s] <= 1'b0;
        check_far[s] <= 1'b0;
      end else begin
        start_far[s] <= start_near;
        check_far[s] <= check_near;
      end
    end
  end

  assign bist_start = start_far;

`ifndef SYNTHESIS
  logic reset_seen;

  fxagg_reset_seen u_reset_seen (.clk(clk), .rst_n(rst_n), .seen(reset_seen));

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) middle_any == (middle_valid != '0) && far_any == (far_valid != '0))
    else $error("configuration bus flags apart from its stages");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) far_rst_n == {SLICES{rst_n}})
    else $error("slice reset copies apart from the configuration's");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) state == COLLECT |-> $past(state == PREPARE, 3) && $past(index, 3) == index)
    else $error("rate read register taken apart from its index");

  // the bridge synchronizes ack and ack_busy bit by bit
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $past(rst_n) |-> !($changed(ack) && $changed(ack_busy)))
    else $error("ack and ack_busy changed in the same cycle");
`endif

  assign bist_check = check_far;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_status <= '0;
    end else begin
      core_status <= {busy != '0 && !bist_busy, bist_pass, bist_done, bist_busy, core_up};
    end
  end

endmodule
