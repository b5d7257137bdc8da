module fxagg
  import fxagg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hclk,
  input  logic                  hresetn,

  input  logic                  lad_valid,
  output logic                  lad_ready,
  input  logic [LADDER_W-1:0]   lad_data,

  input  logic                  fil_valid,
  output logic                  fil_ready,
  input  logic [FILL_W-1:0]     fil_data,

  output logic                  bk0_valid,
  input  logic                  bk0_ready,
  output logic [BOOK_W-1:0]     bk0_data,
  output logic                  bk1_valid,
  input  logic                  bk1_ready,
  output logic [BOOK_W-1:0]     bk1_data,

  input  logic                  hsel,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [15:0]           haddr,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic                  hreadyout,
  output logic                  hresp,
  output logic [31:0]           hrdata,

  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // slice side
  logic [SLICES-1:0]                    slice_rst_n;
  logic [SLICES-1:0]                    upd_valid;
  logic [COLUMNS-1:0][NORM_W-1:0]       upd_data;
  logic [SLICES-1:0]                    upd_release;
  logic [SLICES-1:0]                    slice_fil_valid;
  logic [SLICES-1:0][SLICE_FILL_W-1:0]  slice_fil_data;
  logic [SLICES-1:0]                    fil_credit;
  logic [SLICES-1:0]                    cfg_valid;
  logic [SLICES-1:0][1:0]               cfg_op;
  logic [SLICES-1:0][9:0]               cfg_addr;
  logic [SLICES-1:0][31:0]              cfg_wdata;
  logic [SLICES-1:0]                    cfg_done;
  logic [SLICES-1:0][31:0]              cfg_rdata;
  logic [SLICES-1:0]                    bist_start;
  logic [SLICES-1:0]                    bist_check;
  logic [SLICES-1:0]                    mem_busy;
  logic [SLICES-1:0][11:0]              bist_fail;
  logic [SLICES-1:0]                    slice_idle;
  logic [SLICES-1:0]                    slice_bk_valid;
  logic [SLICES-1:0]                    slice_bk_ready;
  logic [SLICES-1:0][BOOK_W-1:0]        slice_bk_data;

  // return stage beside each slice, so that slice outputs cross the die from a register
  logic [SLICES-1:0]                    slice_cfg_done;
  logic [SLICES-1:0][31:0]              slice_cfg_rdata;
  logic [SLICES-1:0]                    slice_mem_busy;
  logic [SLICES-1:0][11:0]              slice_bist_fail;
  logic [SLICES-1:0]                    slice_idle_out;

  for (genvar s = 0; s < SLICES; s++) begin : g_return
    always_ff @(posedge clk) begin
      if (!slice_rst_n[s]) begin
        cfg_done[s] <= 1'b0;
        mem_busy[s] <= 1'b1;
        bist_fail[s] <= '0;
        slice_idle[s] <= 1'b0;
      end else begin
        cfg_done[s] <= slice_cfg_done[s];
        mem_busy[s] <= slice_mem_busy[s];
        bist_fail[s] <= slice_bist_fail[s];
        slice_idle[s] <= slice_idle_out[s];
      end
    end

    always_ff @(posedge clk) begin
      cfg_rdata[s] <= slice_cfg_rdata[s];
    end
  end

  // reset and port control
  logic [TOP_RESETS-1:0]                core_rst_n;
  logic                                 reset_open;
  logic                                 ports_open;
  logic                                 core_up;
  logic [SLICES-1:0]                    busy;
  logic                                 bist_hold;

  fxagg_reset_ctrl u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .mem_busy    (mem_busy),
    .ports_open  (reset_open),
    .core_rst_n  (core_rst_n),
    .slice_rst_n (slice_rst_n),
    .core_up     (core_up),
    .busy        (busy)
  );

  assign ports_open = reset_open && !bist_hold;

  // ladder path
  logic                  ingress_valid;
  logic                  ingress_ready;
  logic [LADDER_W-1:0]   ingress_data;
  logic                  ingress_empty;
  logic                  norm_valid;
  logic                  norm_ready;
  logic [NORM_W-1:0]     norm_data;
  logic                  norm_empty;
  logic                  broadcast_empty;
  logic                  rate_write;
  logic [3:0]            rate_index;
  logic [RATE_W-1:0]     rate_wdata;
  logic                  rate_fetch;
  logic                  rate_rvalid;
  logic [RATE_W-1:0]     rate_rdata;

  fxagg_ladder_ingress u_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n[RESET_INGRESS]),
    .scan_en     (scan_en),
    .open        (ports_open),
    .lad_valid   (lad_valid),
    .lad_ready   (lad_ready),
    .lad_data    (lad_data),
    .out_valid   (ingress_valid),
    .out_ready   (ingress_ready),
    .out_data    (ingress_data),
    .empty       (ingress_empty)
  );

  fxagg_normalizer u_normalizer (
    .clk         (clk),
    .rst_n       (core_rst_n[RESET_NORMALIZER]),
    .scan_en     (scan_en),
    .in_valid    (ingress_valid),
    .in_ready    (ingress_ready),
    .in_data     (ingress_data),
    .out_valid   (norm_valid),
    .out_ready   (norm_ready),
    .out_data    (norm_data),
    .rate_write  (rate_write),
    .rate_index  (rate_index),
    .rate_wdata  (rate_wdata),
    .rate_fetch  (rate_fetch),
    .rate_rvalid (rate_rvalid),
    .rate_rdata  (rate_rdata),
    .empty       (norm_empty)
  );

  fxagg_broadcast u_broadcast (
    .clk         (clk),
    .rst_n       (core_rst_n[RESET_BROADCAST]),
    .far_rst_n   (slice_rst_n),
    .scan_en     (scan_en),
    .in_valid    (norm_valid),
    .in_ready    (norm_ready),
    .in_data     (norm_data),
    .upd_release (upd_release),
    .upd_valid   (upd_valid),
    .upd_data    (upd_data),
    .empty       (broadcast_empty)
  );

  // fill path
  logic                  fill_empty;

  fxagg_fill_router u_fill (
    .clk              (clk),
    .rst_n            (core_rst_n[RESET_FILL]),
    .scan_en          (scan_en),
    .open             (ports_open),
    .fil_valid        (fil_valid),
    .fil_ready        (fil_ready),
    .fil_data         (fil_data),
    .slice_fil_valid  (slice_fil_valid),
    .slice_fil_data   (slice_fil_data),
    .slice_fil_credit (fil_credit),
    .empty            (fill_empty)
  );

  // book path
  logic                  north_valid;
  logic                  north_ready;
  logic [BOOK_W-1:0]     north_data;
  logic                  north_empty;
  logic                  south_valid;
  logic                  south_ready;
  logic [BOOK_W-1:0]     south_data;
  logic                  south_empty;
  logic                  egress_empty;

  fxagg_book_chain #(
    .ROW (0)
  ) u_north_chain (
    .clk       (clk),
    .rst_n     (core_rst_n[RESET_NORTH_CHAIN]),
    .scan_en   (scan_en),
    .bk_valid  (slice_bk_valid[3:0]),
    .bk_ready  (slice_bk_ready[3:0]),
    .bk_data   (slice_bk_data[3:0]),
    .out_valid (north_valid),
    .out_ready (north_ready),
    .out_data  (north_data),
    .empty     (north_empty)
  );

  fxagg_book_chain #(
    .ROW (1)
  ) u_south_chain (
    .clk       (clk),
    .rst_n     (core_rst_n[RESET_SOUTH_CHAIN]),
    .scan_en   (scan_en),
    .bk_valid  (slice_bk_valid[7:4]),
    .bk_ready  (slice_bk_ready[7:4]),
    .bk_data   (slice_bk_data[7:4]),
    .out_valid (south_valid),
    .out_ready (south_ready),
    .out_data  (south_data),
    .empty     (south_empty)
  );

  fxagg_book_egress u_egress (
    .clk         (clk),
    .rst_n       (core_rst_n[RESET_EGRESS]),
    .scan_en     (scan_en),
    .north_valid (north_valid),
    .north_ready (north_ready),
    .north_data  (north_data),
    .south_valid (south_valid),
    .south_ready (south_ready),
    .south_data  (south_data),
    .bk0_valid   (bk0_valid),
    .bk0_ready   (bk0_ready),
    .bk0_data    (bk0_data),
    .bk1_valid   (bk1_valid),
    .bk1_ready   (bk1_ready),
    .bk1_data    (bk1_data),
    .empty       (egress_empty)
  );

  // configuration, bus bridge and crossing
  logic                  top_empty;
  logic                  req;
  logic [2:0]            req_kind;
  logic [12:0]           req_index;
  logic                  req_write;
  logic [31:0]           req_wdata;
  logic                  ack;
  logic                  ack_busy;
  logic                  ack_err;
  logic [31:0]           ack_rdata;
  logic [4:0]            core_status;

  // Each unit's empty flag is registered beside the unit, so the configuration unit sees the
  // AND of all flags exactly one cycle late, and no wire crosses the die inside that cycle.
  logic [6:0]            unit_empty;

  always_ff @(posedge clk) begin
    unit_empty <= {ingress_empty, norm_empty, broadcast_empty, fill_empty, north_empty, south_empty, egress_empty};
  end

  assign top_empty = unit_empty == '1;

  fxagg_config u_config (
    .clk         (clk),
    .rst_n       (core_rst_n[RESET_CONFIG]),
    .far_rst_n   (slice_rst_n),
    .req         (req),
    .req_kind    (req_kind),
    .req_index   (req_index),
    .req_write   (req_write),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .ack_busy    (ack_busy),
    .ack_err     (ack_err),
    .ack_rdata   (ack_rdata),
    .core_status (core_status),
    .core_up     (core_up),
    .busy        (busy),
    .top_empty   (top_empty),
    .slice_idle  (slice_idle),
    .bist_hold   (bist_hold),
    .rate_write  (rate_write),
    .rate_index  (rate_index),
    .rate_wdata  (rate_wdata),
    .rate_fetch  (rate_fetch),
    .rate_rvalid (rate_rvalid),
    .rate_rdata  (rate_rdata),
    .cfg_valid   (cfg_valid),
    .cfg_op      (cfg_op),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    (cfg_done),
    .cfg_rdata   (cfg_rdata),
    .bist_start  (bist_start),
    .bist_check  (bist_check),
    .bist_fail   (bist_fail)
  );

  fxagg_ahb_bridge u_bridge (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .clk         (clk),
    .hsel        (hsel),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .haddr       (haddr),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .req         (req),
    .req_kind    (req_kind),
    .req_index   (req_index),
    .req_write   (req_write),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .ack_busy    (ack_busy),
    .ack_err     (ack_err),
    .ack_rdata   (ack_rdata),
    .core_status (core_status)
  );

  // slices
  fxagg_slice u_slice0 (
    .clk         (clk),
    .rst_n       (slice_rst_n[0]),
    .upd_valid   (upd_valid[0]),
    .upd_data    (upd_data[0]),
    .upd_release (upd_release[0]),
    .fil_valid   (slice_fil_valid[0]),
    .fil_data    (slice_fil_data[0]),
    .fil_credit  (fil_credit[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_op      (cfg_op[0]),
    .cfg_addr    (cfg_addr[0]),
    .cfg_wdata   (cfg_wdata[0]),
    .cfg_done    (slice_cfg_done[0]),
    .cfg_rdata   (slice_cfg_rdata[0]),
    .bist_start  (bist_start[0]),
    .bist_check  (bist_check[0]),
    .mem_busy    (slice_mem_busy[0]),
    .bist_fail   (slice_bist_fail[0]),
    .idle        (slice_idle_out[0]),
    .bk_valid    (slice_bk_valid[0]),
    .bk_ready    (slice_bk_ready[0]),
    .bk_data     (slice_bk_data[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  fxagg_slice u_slice1 (
    .clk         (clk),
    .rst_n       (slice_rst_n[1]),
    .upd_valid   (upd_valid[1]),
    .upd_data    (upd_data[1]),
    .upd_release (upd_release[1]),
    .fil_valid   (slice_fil_valid[1]),
    .fil_data    (slice_fil_data[1]),
    .fil_credit  (fil_credit[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_op      (cfg_op[1]),
    .cfg_addr    (cfg_addr[1]),
    .cfg_wdata   (cfg_wdata[1]),
    .cfg_done    (slice_cfg_done[1]),
    .cfg_rdata   (slice_cfg_rdata[1]),
    .bist_start  (bist_start[1]),
    .bist_check  (bist_check[1]),
    .mem_busy    (slice_mem_busy[1]),
    .bist_fail   (slice_bist_fail[1]),
    .idle        (slice_idle_out[1]),
    .bk_valid    (slice_bk_valid[1]),
    .bk_ready    (slice_bk_ready[1]),
    .bk_data     (slice_bk_data[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  fxagg_slice u_slice2 (
    .clk         (clk),
    .rst_n       (slice_rst_n[2]),
    .upd_valid   (upd_valid[2]),
    .upd_data    (upd_data[2]),
    .upd_release (upd_release[2]),
    .fil_valid   (slice_fil_valid[2]),
    .fil_data    (slice_fil_data[2]),
    .fil_credit  (fil_credit[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_op      (cfg_op[2]),
    .cfg_addr    (cfg_addr[2]),
    .cfg_wdata   (cfg_wdata[2]),
    .cfg_done    (slice_cfg_done[2]),
    .cfg_rdata   (slice_cfg_rdata[2]),
    .bist_start  (bist_start[2]),
    .bist_check  (bist_check[2]),
    .mem_busy    (slice_mem_busy[2]),
    .bist_fail   (slice_bist_fail[2]),
    .idle        (slice_idle_out[2]),
    .bk_valid    (slice_bk_valid[2]),
    .bk_ready    (slice_bk_ready[2]),
    .bk_data     (slice_bk_data[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  fxagg_slice u_slice3 (
    .clk         (clk),
    .rst_n       (slice_rst_n[3]),
    .upd_valid   (upd_valid[3]),
    .upd_data    (upd_data[3]),
    .upd_release (upd_release[3]),
    .fil_valid   (slice_fil_valid[3]),
    .fil_data    (slice_fil_data[3]),
    .fil_credit  (fil_credit[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_op      (cfg_op[3]),
    .cfg_addr    (cfg_addr[3]),
    .cfg_wdata   (cfg_wdata[3]),
    .cfg_done    (slice_cfg_done[3]),
    .cfg_rdata   (slice_cfg_rdata[3]),
    .bist_start  (bist_start[3]),
    .bist_check  (bist_check[3]),
    .mem_busy    (slice_mem_busy[3]),
    .bist_fail   (slice_bist_fail[3]),
    .idle        (slice_idle_out[3]),
    .bk_valid    (slice_bk_valid[3]),
    .bk_ready    (slice_bk_ready[3]),
    .bk_data     (slice_bk_data[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  fxagg_slice u_slice4 (
    .clk         (clk),
    .rst_n       (slice_rst_n[4]),
    .upd_valid   (upd_valid[4]),
    .upd_data    (upd_data[0]),
    .upd_release (upd_release[4]),
    .fil_valid   (slice_fil_valid[4]),
    .fil_data    (slice_fil_data[4]),
    .fil_credit  (fil_credit[4]),
    .cfg_valid   (cfg_valid[4]),
    .cfg_op      (cfg_op[4]),
    .cfg_addr    (cfg_addr[4]),
    .cfg_wdata   (cfg_wdata[4]),
    .cfg_done    (slice_cfg_done[4]),
    .cfg_rdata   (slice_cfg_rdata[4]),
    .bist_start  (bist_start[4]),
    .bist_check  (bist_check[4]),
    .mem_busy    (slice_mem_busy[4]),
    .bist_fail   (slice_bist_fail[4]),
    .idle        (slice_idle_out[4]),
    .bk_valid    (slice_bk_valid[4]),
    .bk_ready    (slice_bk_ready[4]),
    .bk_data     (slice_bk_data[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8])
  );

  fxagg_slice u_slice5 (
    .clk         (clk),
    .rst_n       (slice_rst_n[5]),
    .upd_valid   (upd_valid[5]),
    .upd_data    (upd_data[1]),
    .upd_release (upd_release[5]),
    .fil_valid   (slice_fil_valid[5]),
    .fil_data    (slice_fil_data[5]),
    .fil_credit  (fil_credit[5]),
    .cfg_valid   (cfg_valid[5]),
    .cfg_op      (cfg_op[5]),
    .cfg_addr    (cfg_addr[5]),
    .cfg_wdata   (cfg_wdata[5]),
    .cfg_done    (slice_cfg_done[5]),
    .cfg_rdata   (slice_cfg_rdata[5]),
    .bist_start  (bist_start[5]),
    .bist_check  (bist_check[5]),
    .mem_busy    (slice_mem_busy[5]),
    .bist_fail   (slice_bist_fail[5]),
    .idle        (slice_idle_out[5]),
    .bk_valid    (slice_bk_valid[5]),
    .bk_ready    (slice_bk_ready[5]),
    .bk_data     (slice_bk_data[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10])
  );

  fxagg_slice u_slice6 (
    .clk         (clk),
    .rst_n       (slice_rst_n[6]),
    .upd_valid   (upd_valid[6]),
    .upd_data    (upd_data[2]),
    .upd_release (upd_release[6]),
    .fil_valid   (slice_fil_valid[6]),
    .fil_data    (slice_fil_data[6]),
    .fil_credit  (fil_credit[6]),
    .cfg_valid   (cfg_valid[6]),
    .cfg_op      (cfg_op[6]),
    .cfg_addr    (cfg_addr[6]),
    .cfg_wdata   (cfg_wdata[6]),
    .cfg_done    (slice_cfg_done[6]),
    .cfg_rdata   (slice_cfg_rdata[6]),
    .bist_start  (bist_start[6]),
    .bist_check  (bist_check[6]),
    .mem_busy    (slice_mem_busy[6]),
    .bist_fail   (slice_bist_fail[6]),
    .idle        (slice_idle_out[6]),
    .bk_valid    (slice_bk_valid[6]),
    .bk_ready    (slice_bk_ready[6]),
    .bk_data     (slice_bk_data[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[13:12]),
    .scan_out    (scan_out[13:12])
  );

  fxagg_slice u_slice7 (
    .clk         (clk),
    .rst_n       (slice_rst_n[7]),
    .upd_valid   (upd_valid[7]),
    .upd_data    (upd_data[3]),
    .upd_release (upd_release[7]),
    .fil_valid   (slice_fil_valid[7]),
    .fil_data    (slice_fil_data[7]),
    .fil_credit  (fil_credit[7]),
    .cfg_valid   (cfg_valid[7]),
    .cfg_op      (cfg_op[7]),
    .cfg_addr    (cfg_addr[7]),
    .cfg_wdata   (cfg_wdata[7]),
    .cfg_done    (slice_cfg_done[7]),
    .cfg_rdata   (slice_cfg_rdata[7]),
    .bist_start  (bist_start[7]),
    .bist_check  (bist_check[7]),
    .mem_busy    (slice_mem_busy[7]),
    .bist_fail   (slice_bist_fail[7]),
    .idle        (slice_idle_out[7]),
    .bk_valid    (slice_bk_valid[7]),
    .bk_ready    (slice_bk_ready[7]),
    .bk_data     (slice_bk_data[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:14]),
    .scan_out    (scan_out[15:14])
  );

  // top chains are stitched in layout
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_SCAN_CHAINS] = '0;

endmodule
