module fxagg_normalizer
  import fxagg_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [LADDER_W-1:0] in_data,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [NORM_W-1:0]   out_data,

  // rate table port of the configuration
  input  logic                rate_write,
  input  logic [3:0]          rate_index,
  input  logic [RATE_W-1:0]   rate_wdata,
  input  logic                rate_fetch,
  output logic                rate_rvalid,
  output logic [RATE_W-1:0]   rate_rdata,

  output logic                empty
);

  localparam int PARTS = 4;
  localparam int PART_SIZE_W = SIZE_W / PARTS;
  localparam int PART_W = PART_SIZE_W + RATE_W;
  localparam int PRODUCT_W = SIZE_W + RATE_W;
  localparam int SHIFTS = PRODUCT_W - 31;
  localparam int ADD_W = 9;
  localparam int ADD_PARTS = (PRODUCT_W + ADD_W - 1) / ADD_W;
  localparam int MIDDLE_PARTS = ADD_PARTS - 2;
  localparam int HIGH_W = PRODUCT_W - ADD_W * (ADD_PARTS - 1);

  // rate table
  logic [PAIRS-1:0][RATE_W-1:0] rate;
  logic [PAIRS-1:0]             rate_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_valid <= '0;
    end else if (rate_write) begin
      rate_valid[rate_index] <= rate_wdata != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rate_write) begin
      rate[rate_index] <= rate_wdata;
    end
  end

  // The index is copied beside the table, the table is read into a register here, and the
  // configuration takes that register a cycle later, so that neither wire to the configuration
  // unit passes the table's multiplexer. A cleared rate reads as zero, never as an old value.
  logic [3:0] read_index;
  logic       fetch_clk;

  always_ff @(posedge clk) begin
    read_index <= rate_index;
  end

  fxagg_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (rate_fetch),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    rate_rvalid <= rate_valid[read_index];
    rate_rdata <= rate_valid[read_index] ? rate[read_index] : '0;
  end

`ifndef SYNTHESIS
  logic reset_seen;

  fxagg_reset_seen u_reset_seen (.clk(clk), .rst_n(rst_n), .seen(reset_seen));

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) rate_fetch |-> read_index == rate_index)
    else $error("rate table read before the index copy settled");
`endif

  // pipeline control
  logic advance;
  logic select_valid;
  logic multiply_valid;
  logic compress_valid;
  logic add_valid;
  logic sum_valid;

  assign advance = !out_valid || out_ready;
  assign in_ready = advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      multiply_valid <= 1'b0;
      compress_valid <= 1'b0;
      add_valid <= 1'b0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      select_valid <= in_valid;
      multiply_valid <= select_valid;
      compress_valid <= multiply_valid;
      add_valid <= compress_valid;
      sum_valid <= add_valid;
      out_valid <= sum_valid;
    end
  end

  assign empty = !select_valid && !multiply_valid && !compress_valid && !add_valid && !sum_valid && !out_valid;

  // stage 1, rate lookup
  logic                                      select_clk;
  logic [LADDER_W-1:0]                       select_data;
  logic                                      select_rate_ok;
  logic [RATE_W-1:0]                         select_rate;

  fxagg_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (advance && in_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_data <= in_data;
    select_rate_ok <= rate_valid[in_data[8:5]];
    select_rate <= rate[in_data[8:5]];
  end

  // stage 2, each part of five size bits times the rate, reduced to a sum and a carry word by
  // three carry-save rows. Both words stay below 2^29 because they add up to the part, so
  // PART_W bits hold them exactly.
  logic                                      multiply_clk;
  logic [HEADER_W-1:0]                       multiply_header;
  logic                                      multiply_rate_ok;
  logic [LEVELS-1:0][PRICE_W-1:0]            multiply_price;
  logic [LEVELS-1:0][SIZE_W-1:0]             multiply_size;
  logic [LEVELS-1:0][PARTS-1:0][PART_W-1:0]  multiply_sum;
  logic [LEVELS-1:0][PARTS-1:0][PART_W-1:0]  multiply_carry;
  logic [LEVELS-1:0][PARTS-1:0][PART_W-1:0]  part_sum;
  logic [LEVELS-1:0][PARTS-1:0][PART_W-1:0]  part_carry;

  always_comb begin
    for (int i = 0; i < LEVELS; i++) begin
      for (int j = 0; j < PARTS; j++) begin
        logic [PART_SIZE_W-1:0]              bits;
        logic [PART_SIZE_W-1:0][PART_W-1:0]  row;
        logic [PART_W-1:0]                   sum;
        logic [PART_W-1:0]                   carry;
        bits = select_data[HEADER_W + RAW_LEVEL_W*i + PRICE_W + PART_SIZE_W*j +: PART_SIZE_W];
        for (int k = 0; k < PART_SIZE_W; k++) begin
          row[k] = bits[k] ? PART_W'(select_rate) << k : '0;
        end
        sum = row[0];
        carry = row[1];
        for (int k = 2; k < PART_SIZE_W; k++) begin
          {sum, carry} = {sum ^ carry ^ row[k], ((sum & carry) | (sum & row[k]) | (carry & row[k])) << 1};
        end
        part_sum[i][j] = sum;
        part_carry[i][j] = carry;
      end
    end
  end

  fxagg_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (advance && select_valid),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    multiply_header <= select_data[HEADER_W-1:0];
    multiply_rate_ok <= select_rate_ok;
    for (int i = 0; i < LEVELS; i++) begin
      multiply_price[i] <= select_data[HEADER_W + RAW_LEVEL_W*i +: PRICE_W];
      multiply_size[i] <= select_data[HEADER_W + RAW_LEVEL_W*i + PRICE_W +: SIZE_W];
    end
    multiply_sum <= part_sum;
    multiply_carry <= part_carry;
  end

  // stage 3, the eight words of each level reduced to two by four carry-save rows. Every
  // partial total is at most the product, which is below 2^44, so PRODUCT_W bits are exact.
  logic                                      compress_clk;
  logic [HEADER_W-1:0]                       compress_header;
  logic                                      compress_rate_ok;
  logic [LEVELS-1:0][PRICE_W-1:0]            compress_price;
  logic [LEVELS-1:0][SIZE_W-1:0]             compress_size;
  logic [LEVELS-1:0][PRODUCT_W-1:0]          compress_sum;
  logic [LEVELS-1:0][PRODUCT_W-1:0]          compress_carry;
  logic [LEVELS-1:0][PRODUCT_W-1:0]          total_sum;
  logic [LEVELS-1:0][PRODUCT_W-1:0]          total_carry;

  always_comb begin
    for (int i = 0; i < LEVELS; i++) begin
      logic [2*PARTS-1:0][PRODUCT_W-1:0] word;
      int                                count;
      for (int j = 0; j < PARTS; j++) begin
        word[2*j] = PRODUCT_W'(multiply_sum[i][j]) << (PART_SIZE_W*j);
        word[2*j+1] = PRODUCT_W'(multiply_carry[i][j]) << (PART_SIZE_W*j);
      end

      // each row takes three words from the front and appends their sum and carry
      count = 2*PARTS;
      while (count > 2) begin
        logic [PRODUCT_W-1:0] a;
        logic [PRODUCT_W-1:0] b;
        logic [PRODUCT_W-1:0] c;
        a = word[0];
        b = word[1];
        c = word[2];
        for (int k = 0; k < 2*PARTS-3; k++) begin
          word[k] = word[k+3];
        end
        word[count-3] = a ^ b ^ c;
        word[count-2] = ((a & b) | (a & c) | (b & c)) << 1;
        count = count - 1;
      end
      total_sum[i] = word[0];
      total_carry[i] = word[1];
    end
  end

  fxagg_clock_gate u_compress_gate (
    .clk         (clk),
    .enable      (advance && multiply_valid),
    .test_enable (scan_en),
    .gated_clk   (compress_clk)
  );

  always_ff @(posedge compress_clk) begin
    compress_header <= multiply_header;
    compress_rate_ok <= multiply_rate_ok;
    compress_price <= multiply_price;
    compress_size <= multiply_size;
    compress_sum <= total_sum;
    compress_carry <= total_carry;
  end

  // stage 4, carry-select addition of the two words in parts of ADD_W bits, the top part
  // shorter: the low part once, every other part with a carry in of 0 and of 1 (index c). A
  // carry in enters through a low bit of c in both addends, so that each is a single adder.
  logic                                      add_clk;
  logic [HEADER_W-1:0]                       add_header;
  logic                                      add_rate_ok;
  logic [LEVELS-1:0][PRICE_W-1:0]            add_price;
  logic [LEVELS-1:0][SIZE_W-1:0]             add_size;
  logic [LEVELS-1:0][ADD_W:0]                add_low;
  logic [LEVELS-1:0][MIDDLE_PARTS-1:0][1:0][ADD_W:0] add_middle;
  logic [LEVELS-1:0][1:0][HIGH_W-1:0]        add_high;
  logic [LEVELS-1:0][ADD_W:0]                low;
  logic [LEVELS-1:0][MIDDLE_PARTS-1:0][1:0][ADD_W:0] middle;
  logic [LEVELS-1:0][1:0][HIGH_W-1:0]        high;

  always_comb begin
    for (int i = 0; i < LEVELS; i++) begin
      logic [HIGH_W-1:0] sum_high;
      logic [HIGH_W-1:0] carry_high;
      sum_high = compress_sum[i][PRODUCT_W-1 -: HIGH_W];
      carry_high = compress_carry[i][PRODUCT_W-1 -: HIGH_W];
      low[i] = (ADD_W+1)'(compress_sum[i][ADD_W-1:0]) + (ADD_W+1)'(compress_carry[i][ADD_W-1:0]);
      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < MIDDLE_PARTS; k++) begin
          logic [ADD_W-1:0] sum_part;
          logic [ADD_W-1:0] carry_part;
          sum_part = compress_sum[i][ADD_W*(k+1) +: ADD_W];
          carry_part = compress_carry[i][ADD_W*(k+1) +: ADD_W];
          middle[i][k][c] = (ADD_W+1)'(({1'b0, sum_part, 1'(c)} + {1'b0, carry_part, 1'(c)}) >> 1);
        end
        high[i][c] = HIGH_W'(({sum_high, 1'(c)} + {carry_high, 1'(c)}) >> 1);
      end
    end
  end

  fxagg_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (advance && compress_valid),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  always_ff @(posedge add_clk) begin
    add_header <= compress_header;
    add_rate_ok <= compress_rate_ok;
    add_price <= compress_price;
    add_size <= compress_size;
    add_low <= low;
    add_middle <= middle;
    add_high <= high;
  end

  // stage 5, exact product, each part picked by the carry out of the part below, its leading one
  // (lead[k] selects p[k+31:k+16]) and whether any bit below each window is set (below[k], for
  // p[k+15:0]). The code is taken straight from p because ceil(ceil(p / 2^16) / 2^e) =
  // ceil(p / 2^(16+e)). The notional never reaches 2^28 (p < 2^44 - 2^24), so it never saturates.
  // Bits 15 to 0 are needed only for below, so they are not kept.
  logic                                      sum_clk;
  logic [HEADER_W-1:0]                       sum_header;
  logic                                      sum_rate_ok;
  logic [LEVELS-1:0][PRICE_W-1:0]            sum_price;
  logic [LEVELS-1:0][SIZE_W-1:0]             sum_size;
  logic [LEVELS-1:0][PRODUCT_W-1:16]         sum_product;
  logic [LEVELS-1:0][SHIFTS-1:0]             sum_lead;
  logic [LEVELS-1:0][SHIFTS-1:0]             sum_below;
  logic [LEVELS-1:0][PRODUCT_W-1:0]          product;
  logic [LEVELS-1:0][SHIFTS-1:0]             lead;
  logic [LEVELS-1:0][SHIFTS-1:0]             below;

  always_comb begin
    for (int i = 0; i < LEVELS; i++) begin
      logic             carry;
      logic [ADD_W:0]   chosen;
      product[i][ADD_W-1:0] = add_low[i][ADD_W-1:0];
      carry = add_low[i][ADD_W];
      for (int k = 0; k < MIDDLE_PARTS; k++) begin
        chosen = add_middle[i][k][carry];
        product[i][ADD_W*(k+1) +: ADD_W] = chosen[ADD_W-1:0];
        carry = chosen[ADD_W];
      end
      product[i][PRODUCT_W-1 -: HIGH_W] = add_high[i][carry];
      lead[i][0] = product[i][PRODUCT_W-1:32] == '0;
      for (int k = 1; k < SHIFTS; k++) begin
        lead[i][k] = (product[i][PRODUCT_W-1:32] >> (k - 1)) == (PRODUCT_W-32)'(1);
      end
      below[i][0] = product[i][15:0] != '0;
      for (int k = 1; k < SHIFTS; k++) begin
        below[i][k] = below[i][k-1] || product[i][k+15];
      end
    end
  end

  fxagg_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (advance && add_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_header <= add_header;
    sum_rate_ok <= add_rate_ok;
    sum_price <= add_price;
    sum_size <= add_size;
    for (int i = 0; i < LEVELS; i++) begin
      sum_product[i] <= product[i][PRODUCT_W-1:16];
    end
    sum_lead <= lead;
    sum_below <= below;
  end

  // stage 6, notional code from the selected mantissa, plus one if any lower bit is set
  logic                                      code_clk;
  logic [LEVELS-1:0][NOTIONAL_W-1:0]         code;
  logic [LEVELS-1:0][3:0]                    shift;
  logic [LEVELS-1:0]                         sticky;
  logic [LEVELS-1:0][15:0]                   truncated;
  logic [LEVELS-1:0][16:0]                   mantissa;

  always_comb begin
    for (int i = 0; i < LEVELS; i++) begin
      shift[i] = '0;
      sticky[i] = 1'b0;
      truncated[i] = '0;
      for (int k = 0; k < SHIFTS; k++) begin
        if (sum_lead[i][k]) begin
          shift[i] = shift[i] | 4'(k);
          sticky[i] = sticky[i] | sum_below[i][k];
          truncated[i] = truncated[i] | sum_product[i][k+16 +: 16];
        end
      end
      mantissa[i] = 17'(truncated[i]) + 17'(sticky[i]);
      if (sum_size[i] == '0) begin
        code[i] = '0;
      end else if (!sum_rate_ok) begin
        code[i] = NOTIONAL_NONE;
      end else if (mantissa[i][16]) begin
        code[i] = {shift[i] + 4'd1, 16'h8000};
      end else begin
        code[i] = {shift[i], mantissa[i][15:0]};
      end
    end
  end

  fxagg_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (advance && sum_valid),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk) begin
    out_data[HEADER_W-1:0] <= sum_header;
    for (int i = 0; i < LEVELS; i++) begin
      out_data[HEADER_W + LEVEL_W*i +: LEVEL_W] <= {code[i], sum_size[i], sum_price[i]};
    end
  end

endmodule
