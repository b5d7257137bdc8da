module fxagg_credit
  import fxagg_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // rebuild reads
  input  logic                            rd_valid,
  input  logic [CREDIT_ADDR_W-1:0]        rd_addr,
  input  logic [BANKS-1:0]                rd_banks,

  // forwarded credit words, CREDIT_LATENCY cycles after the read
  output logic                            cr_valid,
  output logic [BANKS-1:0][CREDIT_DATA_W-1:0] cr_word,

  // fills
  input  logic                            fil_valid,
  input  logic [SLICE_FILL_W-1:0]         fil_data,
  output logic                            fil_credit,

  // credit operations
  input  logic                            op_valid,
  input  logic                            op_write,
  input  logic [9:0]                      op_addr,
  input  logic [31:0]                     op_wdata,
  output logic                            op_done,
  output logic [31:0]                     op_rdata,

  // memory test port
  input  logic                            test_sel,
  input  logic                            test_ce,
  input  logic                            test_we,
  input  logic [CREDIT_ADDR_W-1:0]        test_addr,
  input  logic [CREDIT_DATA_W-1:0]        test_wdata,
  output logic [BANKS-1:0][CREDIT_DATA_W-1:0] test_rdata,

  output logic                            empty
);

  localparam int ENTRIES = CREDIT_ENTRIES;

  // fill queue
  logic                    fill_valid;
  logic [SLICE_FILL_W-1:0] fill_data;
  logic                    fill_take;
  logic                    queue_empty;

  fxagg_fill_queue u_fill_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (fil_valid),
    .in_data    (fil_data),
    .head_valid (fill_valid),
    .head_data  (fill_data),
    .head_take  (fill_take),
    .fil_credit (fil_credit),
    .empty      (queue_empty)
  );

  // entry table
  logic [BANKS-1:0][ENTRIES-1:0]       port_free;
  logic [BANKS-1:0][ENTRIES-1:0]       port_capture;
  logic [BANKS-1:0][CREDIT_DATA_W-1:0] port_result;
  logic [BANKS-1:0][ENTRIES-1:0]       port_in_flight;
  logic [ENTRIES-1:0]                  entry_valid;
  logic [ENTRIES-1:0][8:0]             entry_tag;
  logic [ENTRIES-1:0][1:0]             entry_known;
  logic [ENTRIES-1:0][1:0][31:0]       entry_value;
  logic [ENTRIES-1:0]                  entry_touch;
  logic [ENTRIES-1:0]                  entry_busy;
  logic [ENTRIES-1:0]                  touch_next;
  logic                                fill_merge;
  logic                                merge_half;
  logic [CREDIT_W-1:0]                 merge_amount;
  logic                                allocating;
  logic [ENTRIES-1:0]                  alloc_entry;
  logic [8:0]                          merge_tag;
  logic                                table_idle;

  fxagg_credit_entries u_entries (
    .clk           (clk),
    .rst_n         (rst_n),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data),
    .fill_take     (fill_take),
    .op_valid      (op_valid),
    .op_write      (op_write),
    .op_addr       (op_addr),
    .op_wdata      (op_wdata),
    .op_done       (op_done),
    .op_rdata      (op_rdata),
    .port_free     (port_free),
    .port_capture  (port_capture),
    .port_result   (port_result),
    .entry_valid   (entry_valid),
    .entry_tag     (entry_tag),
    .entry_known   (entry_known),
    .entry_value   (entry_value),
    .entry_touch   (entry_touch),
    .touch_next    (touch_next),
    .fill_merge    (fill_merge),
    .merge_half    (merge_half),
    .merge_amount  (merge_amount),
    .allocating    (allocating),
    .alloc_entry   (alloc_entry),
    .merge_tag     (merge_tag),
    .idle          (table_idle)
  );

  always_comb begin
    entry_busy = '0;
    for (int b = 0; b < BANKS; b++) begin
      entry_busy = entry_busy | port_in_flight[b];
    end
  end

  // bank ports
  logic [BANKS-1:0]                    bank_ce;
  logic [BANKS-1:0]                    bank_we;
  logic [BANKS-1:0][CREDIT_ADDR_W-1:0] bank_addr;
  logic [BANKS-1:0][CREDIT_DATA_W-1:0] bank_wdata;
  logic [BANKS-1:0][CREDIT_DATA_W-1:0] bank_rdata;

  for (genvar b = 0; b < BANKS; b++) begin : g_port
    fxagg_credit_port #(
      .BANK (2'(b))
    ) u_port (
      .clk           (clk),
      .rst_n         (rst_n),
      .rd_request    (rd_valid && rd_banks[b]),
      .rd_addr       (rd_addr),
      .test_sel      (test_sel),
      .entry_valid   (entry_valid),
      .entry_tag     (entry_tag),
      .entry_known   (entry_known),
      .entry_value   (entry_value),
      .entry_busy    (entry_busy),
      .entry_touch   (entry_touch),
      .touch_next    (touch_next),
      .fill_merge    (fill_merge),
      .merge_half    (merge_half),
      .merge_amount  (merge_amount),
      .allocating    (allocating),
      .alloc_entry   (alloc_entry),
      .merge_tag     (merge_tag),
      .ce            (bank_ce[b]),
      .we            (bank_we[b]),
      .addr          (bank_addr[b]),
      .wdata         (bank_wdata[b]),
      .rdata         (bank_rdata[b]),
      .free          (port_free[b]),
      .capture       (port_capture[b]),
      .result        (port_result[b]),
      .in_flight     (port_in_flight[b]),
      .lane_word     (cr_word[b])
    );
  end

  // credit macros
  fxagg_sram_credit u_bank0 (
    .clk        (clk),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .addr       (bank_addr[0]),
    .wdata      (bank_wdata[0]),
    .test_sel   (test_sel),
    .test_ce    (test_ce),
    .test_we    (test_we),
    .test_addr  (test_addr),
    .test_wdata (test_wdata),
    .rdata      (bank_rdata[0])
  );

  fxagg_sram_credit u_bank1 (
    .clk        (clk),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .addr       (bank_addr[1]),
    .wdata      (bank_wdata[1]),
    .test_sel   (test_sel),
    .test_ce    (test_ce),
    .test_we    (test_we),
    .test_addr  (test_addr),
    .test_wdata (test_wdata),
    .rdata      (bank_rdata[1])
  );

  fxagg_sram_credit u_bank2 (
    .clk        (clk),
    .ce         (bank_ce[2]),
    .we         (bank_we[2]),
    .addr       (bank_addr[2]),
    .wdata      (bank_wdata[2]),
    .test_sel   (test_sel),
    .test_ce    (test_ce),
    .test_we    (test_we),
    .test_addr  (test_addr),
    .test_wdata (test_wdata),
    .rdata      (bank_rdata[2])
  );

  fxagg_sram_credit u_bank3 (
    .clk        (clk),
    .ce         (bank_ce[3]),
    .we         (bank_we[3]),
    .addr       (bank_addr[3]),
    .wdata      (bank_wdata[3]),
    .test_sel   (test_sel),
    .test_ce    (test_ce),
    .test_we    (test_we),
    .test_addr  (test_addr),
    .test_wdata (test_wdata),
    .rdata      (bank_rdata[3])
  );

  assign test_rdata = bank_rdata;

  // read timing: macro read, output register, forwarding register
  logic [CREDIT_LATENCY-1:0] read_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[CREDIT_LATENCY-2:0], rd_valid};
    end
  end

  assign cr_valid = read_delay[CREDIT_LATENCY-1];
  assign empty = table_idle && queue_empty;

endmodule
