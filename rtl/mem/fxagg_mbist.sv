module fxagg_mbist
  import fxagg_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               start,
  input  logic                               check,
  output logic                               busy,
  output logic                               done,
  output logic [11:0]                        fail,
  output logic                               test_sel,
  output logic                               ladder_test_ce,
  output logic                               ladder_test_we,
  output logic [LADDER_ADDR_W-1:0]           ladder_test_addr,
  output logic [LADDER_DATA_W-1:0]           ladder_test_wdata,
  input  logic [7:0][LADDER_DATA_W-1:0]      ladder_test_rdata,
  output logic                               credit_test_ce,
  output logic                               credit_test_we,
  output logic [CREDIT_ADDR_W-1:0]           credit_test_addr,
  output logic [CREDIT_DATA_W-1:0]           credit_test_wdata,
  input  logic [3:0][CREDIT_DATA_W-1:0]      credit_test_rdata
);

  // operations as {write, complement}
  localparam logic [1:0] R0 = 2'b00;
  localparam logic [1:0] R1 = 2'b01;
  localparam logic [1:0] W0 = 2'b10;
  localparam logic [1:0] W1 = 2'b11;

  logic       start_march;
  logic [1:0] port_active;

  assign start_march = start && !busy;

  // Lucent march of "DFT for Regular Structures" (C. Stroud), section "Example: BIST for RAMs",
  // run once per data background, with 0 the background and 1 its complement:
  //   0 up (W0)
  //   1 up (R0, W1, W0, W1)
  //   2 up (R1, W0, R0, W1)
  //   3 down (R1, W0, W1, W0)
  //   4 down (R0, W1, R1, W0)
  //   5 address 0, each bit position in turn: W walking 0, R walking 0
  //   6 address 0, each bit position in turn: W walking 1, R walking 1
  // The reference names it 13N, but its address elements as printed hold 17 operations per
  // address, and all of them are run.

  for (genvar port = 0; port < 2; port++) begin : g_port
    localparam int ADDR_W = port == 0 ? LADDER_ADDR_W : CREDIT_ADDR_W;
    localparam int DATA_W = port == 0 ? LADDER_DATA_W : CREDIT_DATA_W;
    localparam int MACROS = port == 0 ? 8 : 4;
    localparam int BIT_W = $clog2(DATA_W);
    localparam logic [2:0] LAST_BACKGROUND = 3'(BIT_W);

    logic [MACROS-1:0][DATA_W-1:0] read_data;
    logic [MACROS-1:0]             fail_flags;

    // background k > 0 has period 2^k bits and ones in the lower half (0x55.., 0x33.., 0x0f..)
    function automatic logic [DATA_W-1:0] pattern(
      input logic [2:0]       background,
      input logic             complement,
      input logic             walking,
      input logic [BIT_W-1:0] position
    );
      logic [7:0] column;
      logic       stripe;
      for (int j = 0; j < DATA_W; j++) begin
        column = 8'(j);
        stripe = background != 3'd0 && !column[background-3'd1];
        pattern[j] = stripe ^ complement ^ (walking && position == column[BIT_W-1:0]);
      end
    endfunction

    // sequence state
    logic             running;
    logic             check_armed;
    logic [2:0]       background;
    logic [2:0]       element;
    logic [1:0]       step;
    logic [ADDR_W-1:0] address;
    logic [BIT_W-1:0] bit_index;

    logic [1:0] op;
    logic       walking;
    logic       down;
    logic       last_step;
    logic       element_end;
    logic       march_end;
    logic       hold_address;

    always_comb begin
      case ({element, step})
        {3'd0, 2'd0}: op = W0;
        {3'd1, 2'd0}: op = R0;
        {3'd1, 2'd1}: op = W1;
        {3'd1, 2'd2}: op = W0;
        {3'd1, 2'd3}: op = W1;
        {3'd2, 2'd0}: op = R1;
        {3'd2, 2'd1}: op = W0;
        {3'd2, 2'd2}: op = R0;
        {3'd2, 2'd3}: op = W1;
        {3'd3, 2'd0}: op = R1;
        {3'd3, 2'd1}: op = W0;
        {3'd3, 2'd2}: op = W1;
        {3'd3, 2'd3}: op = W0;
        {3'd4, 2'd0}: op = R0;
        {3'd4, 2'd1}: op = W1;
        {3'd4, 2'd2}: op = R1;
        {3'd4, 2'd3}: op = W0;
        {3'd5, 2'd0}: op = W1;
        {3'd5, 2'd1}: op = R1;
        {3'd6, 2'd0}: op = W0;
        {3'd6, 2'd1}: op = R0;
        default: op = W0;
      endcase
    end

    assign walking = element == 3'd5 || element == 3'd6;
    assign down = element == 3'd3 || element == 3'd4;
    assign last_step = element == 3'd0 ? step == 2'd0 : walking ? step == 2'd1 : step == 2'd3;
    assign element_end = last_step && (walking ? bit_index == '1 : down ? address == '0 : address == '1);
    assign march_end = element_end && element == 3'd6 && background == LAST_BACKGROUND;

    // up elements end on the top address and wrap to 0 for the next up element, and element 3
    // wraps from 0 to the top for element 4, so only the ends of elements 2 and 4 hold
    assign hold_address = walking || (element_end && (element == 3'd2 || element == 3'd4));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        running <= 1'b0;
        check_armed <= 1'b0;
      end else if (start_march) begin
        running <= 1'b1;
        check_armed <= check;
      end else if (running) begin
        if (march_end) begin
          running <= 1'b0;
        end
        if (!op[1]) begin
          check_armed <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || start_march) begin
        background <= '0;
        element <= '0;
        step <= '0;
        address <= '0;
        bit_index <= '0;
      end else if (running) begin
        step <= last_step ? 2'd0 : step + 2'd1;
        if (last_step && !hold_address) begin
          address <= down ? address - 1'b1 : address + 1'b1;
        end
        if (last_step && walking) begin
          bit_index <= bit_index + 1'b1;
        end
        if (element_end) begin
          element <= element == 3'd6 ? 3'd0 : element + 3'd1;
        end
        if (element_end && element == 3'd6) begin
          background <= background + 3'd1;
        end
      end
    end

    // issue to the test bus
    logic              bus_ce;
    logic              bus_we;
    logic [ADDR_W-1:0] bus_addr;
    logic [DATA_W-1:0] bus_wdata;
    logic              issue_read;
    logic              issue_invert;
    logic [2:0]        issue_background;
    logic              issue_complement;
    logic              issue_walking;
    logic [BIT_W-1:0]  issue_position;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bus_ce <= 1'b0;
        bus_we <= 1'b0;
        bus_addr <= '0;
        issue_read <= 1'b0;
      end else begin
        bus_ce <= running;
        bus_we <= running && op[1];
        bus_addr <= address;
        issue_read <= running && !op[1];
      end
    end

    // the flag check inverts the expected word of the first read only
    always_ff @(posedge clk) begin
      bus_wdata <= pattern(background, op[0], walking, bit_index);
      issue_invert <= check_armed;
      issue_background <= background;
      issue_complement <= op[0];
      issue_walking <= walking;
      issue_position <= bit_index;
    end

    // read data arrives one cycle after the read, is registered, then compared a cycle later
    logic                          read_sent;
    logic                          read_invert;
    logic [2:0]                    read_background;
    logic                          read_complement;
    logic                          read_walking;
    logic [BIT_W-1:0]              read_position;
    logic                          compare_valid;
    logic [DATA_W-1:0]             expected;
    logic [MACROS-1:0][DATA_W-1:0] read_data_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_sent <= 1'b0;
        compare_valid <= 1'b0;
      end else begin
        read_sent <= issue_read;
        compare_valid <= read_sent;
      end
    end

    always_ff @(posedge clk) begin
      read_invert <= issue_invert;
      read_background <= issue_background;
      read_complement <= issue_complement;
      read_walking <= issue_walking;
      read_position <= issue_position;
    end

    always_ff @(posedge clk) begin
      if (read_sent) begin
        expected <= pattern(read_background, read_complement, read_walking, read_position) ^ {DATA_W{read_invert}};
        read_data_q <= read_data;
      end
    end

    for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
      always_ff @(posedge clk) begin
        if (!rst_n || start_march) begin
          fail_flags[macro] <= 1'b0;
        end else if (compare_valid && read_data_q[macro] != expected) begin
          fail_flags[macro] <= 1'b1;
        end
      end
    end

    assign port_active[port] = running || bus_ce || read_sent || compare_valid;

    if (port == 0) begin : g_ladder
      assign ladder_test_ce = bus_ce;
      assign ladder_test_we = bus_we;
      assign ladder_test_addr = bus_addr;
      assign ladder_test_wdata = bus_wdata;
      assign read_data = ladder_test_rdata;
      assign fail[7:0] = fail_flags;
    end else begin : g_credit
      assign credit_test_ce = bus_ce;
      assign credit_test_we = bus_we;
      assign credit_test_addr = bus_addr;
      assign credit_test_wdata = bus_wdata;
      assign read_data = credit_test_rdata;
      assign fail[11:8] = fail_flags;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start_march) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (busy && port_active == 2'b00) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

  assign test_sel = busy;

endmodule
