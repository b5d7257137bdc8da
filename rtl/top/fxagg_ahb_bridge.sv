module fxagg_ahb_bridge
  import fxagg_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,

  input  logic        hsel,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [15:0] haddr,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // request into the core domain, held while req is up
  output logic        req,
  output logic [2:0]  req_kind,
  output logic [12:0] req_index,
  output logic        req_write,
  output logic [31:0] req_wdata,

  // answer from the core domain, held while ack is up
  input  logic        ack,
  input  logic        ack_busy,
  input  logic        ack_err,
  input  logic [31:0] ack_rdata,

  // {clear_busy, bist_pass, bist_done, bist_busy, core_up}, on clk
  input  logic [4:0]  core_status
);

  localparam logic [2:0] KIND_CONTROL = 3'd0;
  localparam logic [2:0] KIND_BIST_FAIL = 3'd1;
  localparam logic [2:0] KIND_RATE = 3'd2;
  localparam logic [2:0] KIND_MARKUP = 3'd3;
  localparam logic [2:0] KIND_CREDIT = 3'd4;

  localparam logic [31:0] PARAMS_VALUE = {16'(TAKERS), 8'(SLICES), 5'd0, 3'(PROVIDERS_PER_CYCLE)};

  // The acknowledge pair changes one bit at a time, a clk cycle apart, and only ack alone and
  // both low are acted on, so it passes two plain synchronizers. They stay current through a
  // fabric reset.
  logic [1:0] answer;
  logic       ack_seen;
  logic       busy_seen;

  fxagg_sync #(
    .WIDTH     (2),
    .USE_RESET (1'b0)
  ) u_answer_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     ({ack_busy, ack}),
    .q     (answer)
  );

  assign ack_seen = answer[0];
  assign busy_seen = answer[1];

  // status crossing
  // core_status changes several bits at once, so it crosses as one held word: the hclk side
  // raises status_request, the clk side copies core_status into status_word and raises
  // status_taken, and the hclk side loads the word once it sees status_taken. The clk side has
  // no reset and keeps answering through a core reset. A new request waits until the last one
  // has been low for four hclk cycles and status_taken is seen low, which also covers a request
  // cut short by a fabric reset.
  logic       status_request;
  logic       status_request_seen;
  logic       status_taken;
  logic       status_taken_seen;
  logic [4:0] status_word;
  logic [2:0] status_settle;
  logic       status_valid;
  logic [4:0] status;
  logic       core_up;

  fxagg_sync #(
    .WIDTH     (1),
    .USE_RESET (1'b0)
  ) u_status_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (status_request),
    .q     (status_request_seen)
  );

  always_ff @(posedge clk) begin
    status_taken <= status_request_seen;
    if (status_request_seen && !status_taken) begin
      status_word <= core_status;
    end
  end

  fxagg_sync #(
    .WIDTH     (1),
    .USE_RESET (1'b0)
  ) u_status_taken_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (status_taken),
    .q     (status_taken_seen)
  );

  // STATUS reads 0 after a fabric reset until the first word arrives
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_request <= 1'b0;
      status_settle <= '0;
      status_valid <= 1'b0;
      status <= '0;
    end else if (status_request) begin
      if (status_taken_seen) begin
        status_request <= 1'b0;
        status_settle <= '0;
        status_valid <= 1'b1;
        status <= status_word;
      end
    end else if (status_settle != 3'd4) begin
      status_settle <= status_settle + 3'd1;
    end else if (!status_taken_seen) begin
      status_request <= 1'b1;
    end
  end

  assign core_up = status[0];

  // address phase decode
  logic        accept;
  logic        legal;
  logic        local_read;
  logic        core_access;
  logic [2:0]  kind;
  logic [31:0] local_data;

  assign accept = hsel && htrans[1] && hready;

  always_comb begin
    legal = 1'b0;
    local_read = 1'b0;
    core_access = 1'b0;
    kind = KIND_CONTROL;
    local_data = '0;
    if (hsize == 3'd2 && haddr[1:0] == 2'd0) begin
      if (haddr == ADDR_ID) begin
        legal = !hwrite;
        local_read = 1'b1;
        local_data = ID_VALUE;
      end else if (haddr == ADDR_STATUS) begin
        legal = !hwrite;
        local_read = 1'b1;
        local_data = {27'd0, status};
      end else if (haddr == ADDR_PARAMS) begin
        legal = !hwrite;
        local_read = 1'b1;
        local_data = PARAMS_VALUE;
      end else if (haddr == ADDR_CONTROL) begin
        legal = 1'b1;
        core_access = 1'b1;
        kind = KIND_CONTROL;
      end else if (haddr[15:5] == ADDR_BIST_FAIL[15:5]) begin
        legal = !hwrite;
        core_access = 1'b1;
        kind = KIND_BIST_FAIL;
      end else if (haddr[15:6] == ADDR_RATE[15:6]) begin
        legal = 1'b1;
        core_access = 1'b1;
        kind = KIND_RATE;
      end else if (haddr[15:5] == ADDR_MARKUP[15:5]) begin
        legal = 1'b1;
        core_access = 1'b1;
        kind = KIND_MARKUP;
      end else if (haddr[15]) begin
        legal = 1'b1;
        core_access = 1'b1;
        kind = KIND_CREDIT;
      end
    end
  end

  // data phase
  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_LAST,
    WAIT_CORE,
    LOAD,
    REQUEST
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [2:0]  access_kind;
  logic [12:0] access_index;
  logic        access_write;
  logic [2:0]  settle;
  logic        can_start;

  // A new request waits until req has been low for four hclk cycles, which covers the core's
  // synchronizer while clk is at least as fast as hclk, and until ack_busy is low.
  assign can_start = settle == 3'd4 && !busy_seen && !ack_seen;

  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_LAST: begin
        state_next = IDLE;
        if (accept) begin
          if (!legal || (core_access && status_valid && !core_up)) begin
            state_next = ERROR_FIRST;
          end else if (core_access) begin
            state_next = WAIT_CORE;
          end
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      WAIT_CORE: begin
        if (status_valid && !core_up) begin
          state_next = ERROR_FIRST;
        end else if (status_valid && can_start) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        state_next = REQUEST;
      end
      REQUEST: begin
        if (ack_seen) begin
          state_next = ack_err ? ERROR_FIRST : IDLE;
        end else if (!core_up) begin
          state_next = ERROR_FIRST;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      req <= 1'b0;
      settle <= '0;
    end else begin
      state <= state_next;
      hreadyout <= state_next == IDLE || state_next == ERROR_LAST;
      hresp <= state_next == ERROR_FIRST || state_next == ERROR_LAST;
      req <= state_next == REQUEST;
      if (req) begin
        settle <= '0;
      end else if (settle != 3'd4) begin
        settle <= settle + 3'd1;
      end
    end
  end

  // access registers have no reset, and the crossing copy changes only while the core is idle
  always_ff @(posedge hclk) begin
    if ((state == IDLE || state == ERROR_LAST) && accept) begin
      access_kind <= kind;
      access_index <= haddr[14:2];
      access_write <= hwrite;
    end
    if (state == WAIT_CORE && state_next == LOAD) begin
      req_kind <= access_kind;
      req_index <= access_index;
      req_write <= access_write;
      req_wdata <= hwdata;
    end
  end

  // read data only in the last cycle of an OKAY read, zero otherwise
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if ((state == IDLE || state == ERROR_LAST) && accept && local_read && legal) begin
      hrdata <= local_data;
    end else if (state == REQUEST && ack_seen && !ack_err && !access_write) begin
      hrdata <= ack_rdata;
    end else begin
      hrdata <= '0;
    end
  end

endmodule
