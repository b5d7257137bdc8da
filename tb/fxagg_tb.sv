`timescale 1ns/1ps

module fxagg_tb;
  import fxagg_tb_pkg::*;

  localparam bit [31:0] ID_VALUE = 32'h4658_4147;
  localparam bit [31:0] PARAMS_VALUE = {16'd256, 8'd8, 8'(W)};
  localparam int CLEAR_CYCLES = 256;
  localparam int MARCH_CYCLES = 13 * 256 * 8;
  localparam int FIRST_BOOK_BOUND = 24 + STEPS;
  localparam int INTERVAL_BOUND = 16 * STEPS + 8;
  localparam int AHB_WAIT_LIMIT = 4000;

  // words per slice that the kept-entries fills open first, one for each entry open to fills
  localparam int KEPT_WORDS = 20;
  localparam int KEPT_HITS = 40;
  localparam int KEPT_HIT_WAIT = 16;

  // a book may still leave this many edges after E1, before the reset reaches the egress.
  localparam int BOOK_RESET_EDGES = 8;

  // the bridge sees core_up and the end of BIST through its status crossing, so an access to
  // the core in the first cycles after lad_ready rises may still get ERROR (40 ns, in clk cycles)
  localparam int STATUS_LAG = 48;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int EITHER = 2;
  localparam int ABANDONED = 3;

  localparam int CORE_DOWN = 0;
  localparam int CORE_UP = 1;
  localparam int CORE_UNSURE = 2;

  localparam int R_NONE = 0;
  localparam int R_ID = 1;
  localparam int R_CONTROL = 2;
  localparam int R_STATUS = 3;
  localparam int R_PARAMS = 4;
  localparam int R_BIST_FAIL = 5;
  localparam int R_RATE = 6;
  localparam int R_MARKUP = 7;
  localparam int R_CREDIT = 8;

  localparam bit [15:0] ADDR_CONTROL = 16'h0004;
  localparam bit [15:0] ADDR_STATUS = 16'h0008;

  typedef struct {
    bit [191:0] data;
    longint     not_before;
  } ladder_item_t;

  typedef struct {
    bit [63:0] data;
    longint    not_before;
    int        tag;
  } fill_item_t;

  // clocks
  real period_ns = 0.833;
  real hclk_half_ns = 1.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      #(period_ns - period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever begin
      #(hclk_half_ns);
      hclk = 1'b1;
      #(hclk_half_ns);
      hclk = 1'b0;
    end
  end

  // design
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic lad_valid = 1'b0;
  logic lad_ready;
  logic [191:0] lad_data = '0;
  logic fil_valid = 1'b0;
  logic fil_ready;
  logic [63:0] fil_data = '0;
  logic bk0_valid;
  logic bk0_ready = 1'b0;
  logic [223:0] bk0_data;
  logic bk1_valid;
  logic bk1_ready = 1'b0;
  logic [223:0] bk1_data;
  logic hsel = 1'b0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd0;
  logic [15:0] haddr = '0;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  assign hready = hreadyout;

  fxagg dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .lad_valid(lad_valid),
    .lad_ready(lad_ready),
    .lad_data(lad_data),
    .fil_valid(fil_valid),
    .fil_ready(fil_ready),
    .fil_data(fil_data),
    .bk0_valid(bk0_valid),
    .bk0_ready(bk0_ready),
    .bk0_data(bk0_data),
    .bk1_valid(bk1_valid),
    .bk1_ready(bk1_ready),
    .bk1_data(bk1_data),
    .hsel(hsel),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .haddr(haddr),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  fxagg_scoreboard sb;
  fxagg_random rng;
  fxagg_random stall_rng;
  fxagg_random noise_rng;
  string test_name = "";
  int seed = 1;

  function automatic void fail(string text);
    sb.report(text, cycle);
  endfunction

  // core reset and BIST windows, seen from the ports
  longint reset_e1 = 1;
  longint reset_rise = NEVER;
  longint ignore_books_until = 1 + BOOK_RESET_EDGES;
  bit lad_open = 1'b0;
  bit fil_open = 1'b0;
  longint lad_open_edge = NEVER;
  longint fil_open_edge = NEVER;
  int core_state = CORE_DOWN;
  int epoch = 0;
  longint bist_closed_from = NEVER;
  bit bist_active = 1'b0;
  bit bist_ending = 1'b0;
  longint settle_edge = NEVER;
  bit bist_reopened = 1'b0;
  longint bist_open_edge = NEVER;

  // ladder and fill sources
  ladder_item_t ladder_queue [$];
  fill_item_t fill_queue [$];
  bit ladder_taken = 1'b0;
  bit fill_taken = 1'b0;
  longint ladder_edges [$];
  longint fill_edge [int];
  longint fill_edges [$];
  int fill_tag = 0;
  int fill_tag_now = -1;
  int fills_accepted = 0;
  bit [5:0] next_sequence = '0;

  bit ladder_stream = 1'b0;
  int gen_provider_low = 0;
  int gen_provider_high = 31;
  int gen_pair_low = 0;
  int gen_pair_high = 15;
  int gen_size_max = 1_000_000;
  int gen_empty_percent = 10;
  int gen_gap_max = 0;
  int gen_providers [$];

  int fill_interval = 0;
  int fill_queue_limit = 2;
  longint fill_next = 0;
  int fill_taker_low = 0;
  int fill_taker_high = 255;
  int fill_provider_low = 0;
  int fill_provider_high = 31;
  int fill_notional_low = 1;
  int fill_notional_high = 1000;
  int fill_takers [$];
  int fill_providers [$];
  bit entry_locked [256][32];

  // book ports
  int stall_mode [2];
  int stall_percent = 50;
  int burst_left [2];
  bit burst_ready [2];
  bit held_valid [2];
  bit [223:0] held_data [2];
  bit latency_armed = 1'b0;
  longint first_book_edge = NEVER;
  longint sequence_seen [64];
  int lad_low_run = 0;
  int lad_low_longest = 0;
  int fil_low_run = 0;
  int fil_low_longest = 0;
  bit fil_fell = 1'b0;

  int drain_limit = 0;
  int drains_asked = 0;
  int drains_done = 0;

  // case replay
  bit case_active = 1'b0;
  int case_base = 0;
  bit [255:0] case_events [4096];
  bit [223:0] case_books [16384];

  // AHB master
  typedef struct {
    bit        write;
    bit [15:0] addr;
    bit [31:0] wdata;
    bit [2:0]  size;
    bit [1:0]  trans;
    bit        select;
    bit        release_reset;
  } ahb_request_t;

  ahb_request_t ahb_requests [$];
  int ahb_posted = 0;
  int ahb_completed = 0;
  int ahb_serving = -1;
  bit ahb_data_phase = 1'b0;
  bit [31:0] ahb_result_data [256];
  int ahb_result [256];
  longint ahb_result_first [256];
  longint ahb_result_last [256];
  int ahb_result_hclks [256];
  int last_load_id = -1;
  bit trace_ahb = 1'b0;
  bit markup_in_rebuild = 1'b0;
  bit [11:0] bist_fail_expected [8];
  bit bist_fail_known = 1'b1;

  initial begin
    for (int t = 0; t < 256; t++)
      for (int p = 0; p < 32; p++)
        entry_locked[t][p] = 1'b0;
    for (int p = 0; p < 2; p++) begin
      stall_mode[p] = 0;
      burst_left[p] = 0;
      burst_ready[p] = 1'b1;
      held_valid[p] = 1'b0;
      held_data[p] = '0;
    end
    for (int s = 0; s < 8; s++)
      bist_fail_expected[s] = '0;
    for (int n = 0; n < 64; n++)
      sequence_seen[n] = NEVER;
  end

  // port activity, all on the falling edge of clk
  function automatic bit ready_for(int port);
    case (stall_mode[port])
      0: return 1'b1;
      1: return 1'b0;
      2: return !stall_rng.chance(stall_percent);
      default: begin
        if (burst_left[port] == 0) begin
          burst_ready[port] = stall_rng.chance(50);
          burst_left[port] = stall_rng.range(1, 60);
        end
        burst_left[port]--;
        return burst_ready[port];
      end
    endcase
  endfunction

  function automatic void watch_windows();
    if (reset_e1 != NEVER) begin
      if (cycle == reset_e1 + 3) begin
        core_state = CORE_DOWN;
        epoch++;
      end
      if (cycle >= reset_e1 + 2) begin
        if (lad_ready && !lad_open) begin
          if (reset_rise == NEVER || cycle < reset_rise + CLEAR_CYCLES)
            fail("lad_ready high during core reset or memory clear");
          else begin
            lad_open = 1'b1;
            lad_open_edge = cycle + 1;
            settle_edge = cycle + STATUS_LAG;
          end
        end
        if (fil_ready && !fil_open) begin
          if (reset_rise == NEVER || cycle < reset_rise + CLEAR_CYCLES)
            fail("fil_ready high during core reset or memory clear");
          else begin
            fil_open = 1'b1;
            fil_open_edge = cycle + 1;
          end
        end
      end
      if (cycle == reset_e1 + BOOK_RESET_EDGES) begin
        sb.core_reset();
        for (int s = 0; s < 8; s++)
          bist_fail_expected[s] = '0;
        bist_fail_known = 1'b1;
        bist_active = 1'b0;
        bist_ending = 1'b0;
        bist_closed_from = NEVER;
      end
      if (cycle >= reset_e1 + BOOK_RESET_EDGES && !lad_open && (bk0_valid || bk1_valid))
        fail("book valid during core reset or memory clear");
      if (lad_open && fil_open)
        reset_e1 = NEVER;
    end

    // the bridge sees core_up and the end of BIST through synchronizers
    if (cycle == settle_edge) begin
      if (core_state != CORE_UP) begin
        core_state = CORE_UP;
        epoch++;
      end
      if (bist_ending) begin
        bist_ending = 1'b0;
        bist_active = 1'b0;
        epoch++;
      end
    end

    if (bist_closed_from != NEVER && cycle >= bist_closed_from) begin
      if (cycle < bist_closed_from + MARCH_CYCLES) begin
        if (lad_ready || fil_ready)
          fail("ladder or fill port open while BIST runs");
      end else if (lad_ready) begin
        if (sb.outstanding() != 0)
          fail($sformatf("%0d books of updates accepted before BIST were not delivered", sb.outstanding()));
        sb.discard_updates();
        sb.clear_memories();
        bist_closed_from = NEVER;
        bist_ending = 1'b1;
        settle_edge = cycle + STATUS_LAG;
        bist_reopened = 1'b1;
        bist_open_edge = cycle + 1;
        epoch++;
      end
    end
  endfunction

  function automatic void book_port(int port, logic valid, logic ready, logic [223:0] data);
    int serial;
    if (held_valid[port] && reset_e1 == NEVER) begin
      if (!valid)
        fail($sformatf("bk%0d_valid fell before the book was taken", port));
      else if (data != held_data[port])
        fail($sformatf("bk%0d_data changed while stalled", port));
    end
    held_valid[port] = valid && !ready;
    held_data[port] = data;
    if (latency_armed && valid) begin
      first_book_edge = cycle;
      latency_armed = 1'b0;
    end
    if (valid && sequence_seen[data[21:16]] == NEVER)
      sequence_seen[data[21:16]] = cycle;
    if (!(valid && ready) || cycle + 1 <= ignore_books_until)
      return;
    serial = sb.book_taken(port, data, cycle + 1);
    if (case_active && serial >= case_base) begin
      int line;
      line = (serial - case_base) * 256 + int'(data[7:0]);
      if (line >= $size(case_books))
        fail("case books file too short");
      else begin
        if (data != case_books[line])
          fail($sformatf("book differs from the model's\n  seen  %s\n  model %s", book_text(data), book_text(case_books[line])));
        if (!sb.last_ambiguous && sb.last_expected != case_books[line])
          fail($sformatf("scoreboard differs from the model\n  scoreboard %s\n  model      %s",
                         book_text(sb.last_expected), book_text(case_books[line])));
      end
    end
  endfunction

  function automatic bit fill_pending_for(int taker, int provider);
    if (fil_valid && fil_data[7:0] == taker && fil_data[12:8] == provider)
      return 1'b1;
    foreach (fill_queue[n])
      if (fill_queue[n].data[7:0] == taker && fill_queue[n].data[12:8] == provider)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit [191:0] random_ladder();
    bit [23:0] price [4];
    bit [19:0] size [4];
    bit [4:0] provider;
    bit [3:0] pair;
    bit side;
    int best;
    provider = 5'(rng.range(gen_provider_low, gen_provider_high));
    if (gen_providers.size() != 0)
      provider = 5'(gen_providers[rng.below(gen_providers.size())]);
    pair = 4'(rng.range(gen_pair_low, gen_pair_high));
    side = rng.chance(50);
    best = 100_000 + 5_000 * int'(pair) + (side ? rng.range(0, 40) : -rng.range(0, 40));
    for (int i = 0; i < 4; i++) begin
      price[i] = 24'(best);
      size[i] = rng.chance(gen_empty_percent) ? 20'd0 : 20'(rng.range(1, gen_size_max));
      best = best + (side ? rng.range(0, 4) : -rng.range(0, 4));
    end
    next_sequence++;
    return pack_ladder(provider, pair, side, next_sequence, price, size);
  endfunction

  function automatic void add_ladder(bit [191:0] data, longint not_before);
    ladder_item_t item;
    item.data = data;
    item.not_before = not_before;
    ladder_queue.push_back(item);
  endfunction

  function automatic int add_fill(bit [63:0] data, longint not_before);
    fill_item_t item;
    item.data = data;
    item.not_before = not_before;
    item.tag = fill_tag++;
    fill_queue.push_back(item);
    return item.tag;
  endfunction

  function automatic int random_taker();
    if (fill_takers.size() != 0)
      return fill_takers[rng.below(fill_takers.size())];
    return rng.range(fill_taker_low, fill_taker_high);
  endfunction

  function automatic int random_provider();
    if (fill_providers.size() != 0)
      return fill_providers[rng.below(fill_providers.size())];
    return rng.range(fill_provider_low, fill_provider_high);
  endfunction

  function automatic void generate_traffic();
    if (ladder_stream && ladder_queue.size() < 2)
      add_ladder(random_ladder(), (gen_gap_max > 0) ? cycle + rng.range(0, gen_gap_max) : 0);
    if (fill_interval > 0 && cycle >= fill_next && fill_queue.size() < fill_queue_limit) begin
      for (int attempt = 0; attempt < 8; attempt++) begin
        int taker;
        int provider;
        taker = random_taker();
        provider = random_provider();
        if (!entry_locked[taker][provider]) begin
          void'(add_fill(pack_fill(8'(taker), 5'(provider), 28'(rng.range(fill_notional_low, fill_notional_high))), 0));
          break;
        end
      end
      fill_next = cycle + fill_interval;
    end
  endfunction

  always @(negedge clk) begin
    watch_windows();

    bk0_ready = ready_for(0);
    bk1_ready = ready_for(1);
    book_port(0, bk0_valid, bk0_ready, bk0_data);
    book_port(1, bk1_valid, bk1_ready, bk1_data);

    if (ladder_taken) begin
      lad_valid = 1'b0;
      ladder_taken = 1'b0;
    end
    if (!lad_valid && ladder_queue.size() != 0 && ladder_queue[0].not_before <= cycle + 1) begin
      lad_valid = 1'b1;
      lad_data = ladder_queue[0].data;
      void'(ladder_queue.pop_front());
    end
    if (lad_valid && lad_ready) begin
      sb.ladder_accepted(lad_data, cycle + 1);
      ladder_edges.push_back(cycle + 1);
      ladder_taken = 1'b1;
    end
    if (lad_ready) begin
      lad_low_run = 0;
    end else begin
      lad_low_run++;
      if (lad_low_run > lad_low_longest)
        lad_low_longest = lad_low_run;
    end

    if (fill_taken) begin
      fil_valid = 1'b0;
      fill_taken = 1'b0;
    end
    if (!fil_valid && fill_queue.size() != 0 && fill_queue[0].not_before <= cycle + 1) begin
      fil_valid = 1'b1;
      fil_data = fill_queue[0].data;
      fill_edge[fill_queue[0].tag] = NEVER;
      fill_tag_now = fill_queue[0].tag;
      void'(fill_queue.pop_front());
    end
    if (fil_ready) begin
      fil_low_run = 0;
    end else begin
      fil_fell = 1'b1;
      fil_low_run++;
      if (fil_low_run > fil_low_longest)
        fil_low_longest = fil_low_run;
    end
    if (fil_valid && fil_ready) begin
      sb.fill_accepted(fil_data, cycle + 1);
      fill_edge[fill_tag_now] = cycle + 1;
      fill_edges.push_back(cycle + 1);
      fills_accepted++;
      fill_taken = 1'b1;
    end

    generate_traffic();
    sb.fold(cycle);
  end


  // AHB master: one process serves every request in order, on the falling edge of hclk
  function automatic int ahb_post(bit write, bit [15:0] addr, bit [31:0] wdata, bit [2:0] size = 3'd2,
                                  bit [1:0] trans = 2'b10, bit select = 1'b1, bit release_reset = 1'b0);
    ahb_request_t request;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.size = size;
    request.trans = trans;
    request.select = select;
    request.release_reset = release_reset;
    ahb_requests.push_back(request);
    return ahb_posted++;
  endfunction

  task automatic ahb_wait(input int id, output bit [31:0] rdata, output int response);
    while (ahb_completed <= id)
      @(negedge hclk);
    rdata = ahb_result_data[id % 256];
    response = ahb_result[id % 256];
  endtask

  task automatic ahb_wait_all();
    while (ahb_completed < ahb_posted)
      @(negedge hclk);
  endtask

  // Bulk credit set-up with the ladder and fill ports idle runs hclk at 1 ns. The bridge's
  // handshake counts edges and holds while clk is at least as fast as hclk, and every other
  // access runs at the specified 2 ns. +spec_hclk keeps every access at 2 ns, for a run whose
  // activity must come from clocks no faster than the specification's (the power workload).
  bit spec_hclk = 1'b0;

  task automatic bulk_fabric(bit on);
    ahb_wait_all();
    if (on && (ladder_stream || fill_interval != 0 || lad_valid || fil_valid))
      fail("bench: bulk AHB set-up with traffic running");
    hclk_half_ns = (on && !spec_hclk) ? 0.5 : 1.0;
  endtask

  function automatic int region_of(bit [15:0] addr);
    bit [15:0] word;
    word = {addr[15:2], 2'b00};
    if (word == 16'h0000)
      return R_ID;
    if (word == 16'h0004)
      return R_CONTROL;
    if (word == 16'h0008)
      return R_STATUS;
    if (word == 16'h000C)
      return R_PARAMS;
    if (word >= 16'h0040 && word <= 16'h005C)
      return R_BIST_FAIL;
    if (word >= 16'h0100 && word <= 16'h013C)
      return R_RATE;
    if (word >= 16'h0200 && word <= 16'h021C)
      return R_MARKUP;
    if (word >= 16'h8000)
      return R_CREDIT;
    return R_NONE;
  endfunction

  function automatic string response_name(int code);
    if (code == OKAY)
      return "OKAY";
    if (code == ERROR)
      return "ERROR";
    return "no response";
  endfunction

  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // response fixed by the address map alone, or EITHER when the core state decides
  function automatic int decoded_response(bit write, bit [15:0] addr, bit [2:0] size);
    int region;
    region = region_of(addr);
    if (size != 3'd2 || addr[1:0] != 2'b00 || region == R_NONE)
      return ERROR;
    if (write && (region == R_ID || region == R_STATUS || region == R_PARAMS || region == R_BIST_FAIL))
      return ERROR;
    if (region == R_ID || region == R_STATUS || region == R_PARAMS)
      return OKAY;
    return EITHER;
  endfunction

  function automatic int expected_response(bit write, bit [15:0] addr, bit [2:0] size, bit [31:0] wdata);
    int region;
    int decoded;
    decoded = decoded_response(write, addr, size);
    if (decoded != EITHER)
      return decoded;
    region = region_of(addr);
    if (core_state == CORE_DOWN)
      return ERROR;
    if (core_state == CORE_UNSURE)
      return EITHER;
    if ((region == R_CREDIT || (region == R_CONTROL && write && wdata[0])) && bist_active)
      return bist_ending ? EITHER : ERROR;
    return OKAY;
  endfunction

  task automatic ahb_serve(input ahb_request_t request, output bit [31:0] rdata, output int response);
    int expected;
    int decoded;
    int start_epoch;
    int region;
    int load_id;
    int waits;
    longint first;
    longint last;
    bit [7:0] taker;
    bit [4:0] provider;
    bit taken;

    region = region_of(request.addr);
    taker = request.addr[14:7];
    provider = request.addr[6:2];
    taken = request.select && request.trans[1];
    decoded = taken ? decoded_response(request.write, request.addr, request.size) : OKAY;
    expected = taken ? expected_response(request.write, request.addr, request.size, request.wdata) : OKAY;
    start_epoch = epoch;
    load_id = -1;
    if (taken && region == R_CREDIT && decoded == EITHER) begin
      if (request.write) begin
        load_id = sb.load_issued(taker, provider, request.wdata, cycle);
        last_load_id = load_id;
      end else begin
        sb.read_hold = cycle;
      end
    end

    // address phase
    hsel = request.select;
    htrans = request.trans;
    hwrite = request.write;
    hsize = request.size;
    haddr = request.addr;
    first = cycle;
    ahb_result_first[ahb_completed % 256] = first;
    @(negedge hclk);

    // data phase
    ahb_data_phase = 1'b1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd0;
    haddr = '0;
    // hwdata means nothing in the data phase of a read, so it carries noise there
    hwdata = request.write ? request.wdata : noise_rng.next();
    rdata = '0;
    response = OKAY;
    waits = 0;
    if (!taken) begin
      if (!hreadyout || hresp)
        fail($sformatf("AHB IDLE, BUSY or unselected transfer to %04h not answered with a zero-wait OKAY", request.addr));
    end else begin
      forever begin
        if (!hresetn) begin
          response = ABANDONED;
          break;
        end
        if (hreadyout) begin
          if (hresp)
            fail($sformatf("AHB ERROR to %04h without its first cycle", request.addr));
          response = hresp ? ERROR : OKAY;
          rdata = hrdata;
          if ((request.write || hresp) && hrdata != 0)
            fail($sformatf("hrdata not zero at the end of a write to %04h", request.addr));
          break;
        end
        if (hrdata != 0)
          fail($sformatf("hrdata not zero in a wait state of an access to %04h", request.addr));
        if (hresp) begin
          @(negedge hclk);
          if (!hresetn) begin
            response = ABANDONED;
            break;
          end
          if (!hreadyout || !hresp)
            fail($sformatf("AHB ERROR to %04h is not two cycles", request.addr));
          if (hrdata != 0)
            fail($sformatf("hrdata not zero in an ERROR response to %04h", request.addr));
          response = ERROR;
          break;
        end
        waits++;
        if (waits > AHB_WAIT_LIMIT) begin
          fail($sformatf("hreadyout low for %0d hclk cycles in an access to %04h", waits, request.addr));
          response = ABANDONED;
          break;
        end
        @(negedge hclk);
      end
    end
    ahb_data_phase = 1'b0;
    last = cycle;
    ahb_result_last[ahb_completed % 256] = last;
    ahb_result_hclks[ahb_completed % 256] = waits + 2;
    if (taken && region == R_CREDIT && !request.write)
      sb.read_hold = NEVER;
    if (!taken || response == ABANDONED)
      return;

    if (trace_ahb)
      $display("ahb %s %04h %08h %s, edges %0d to %0d", access_name(request.write), request.addr,
               request.write ? request.wdata : rdata, response_name(response), first, last);

    // response and effects
    if (epoch != start_epoch && decoded == EITHER)
      expected = EITHER;
    if (expected != EITHER && response != expected)
      fail($sformatf("AHB %s %04h size %0d: %s, expected %s", access_name(request.write), request.addr,
                     request.size, response_name(response), response_name(expected)));
    if (load_id >= 0)
      sb.load_finished(load_id, last, response == OKAY);
    if (response != OKAY)
      return;
    if (request.write) begin
      if ((region == R_RATE || (region == R_MARKUP && !markup_in_rebuild)) && (sb.outstanding() != 0 || lad_valid))
        fail($sformatf("bench: write to %04h with updates in flight", request.addr));
      if (region == R_RATE)
        sb.write_rate(int'(request.addr[5:2]), request.wdata);
      if (region == R_MARKUP)
        sb.write_markup(int'(request.addr[4:2]), request.wdata);
      return;
    end
    case (region)
      R_ID:
        if (rdata != ID_VALUE)
          fail($sformatf("ID read %08h", rdata));
      R_PARAMS:
        if (rdata != PARAMS_VALUE)
          fail($sformatf("PARAMS read %08h, expected %08h", rdata, PARAMS_VALUE));
      R_CONTROL:
        if (rdata != 0)
          fail($sformatf("CONTROL read %08h", rdata));
      R_RATE:
        if (rdata != {sb.rate_valid[request.addr[5:2]], 7'd0, sb.rate[request.addr[5:2]]})
          fail($sformatf("RATE[%0d] read %08h, expected %08h", request.addr[5:2], rdata,
                         {sb.rate_valid[request.addr[5:2]], 7'd0, sb.rate[request.addr[5:2]]}));
      R_MARKUP:
        if (rdata != {16'd0, sb.markup[request.addr[4:2]]})
          fail($sformatf("MARKUP[%0d] read %08h, expected %04h", request.addr[4:2], rdata, sb.markup[request.addr[4:2]]));
      R_BIST_FAIL:
        if (bist_fail_known && rdata != {20'd0, bist_fail_expected[request.addr[4:2]]})
          fail($sformatf("BIST_FAIL[%0d] read %08h, expected %03h", request.addr[4:2], rdata,
                         bist_fail_expected[request.addr[4:2]]));
      R_CREDIT:
        sb.credit_read(taker, provider, rdata, first, last);
      default: ;
    endcase
  endtask

  initial begin
    ahb_request_t request;
    forever begin
      @(negedge hclk);
      while (ahb_requests.size() != 0) begin
        request = ahb_requests.pop_front();
        if (request.release_reset)
          hresetn = 1'b1;
        while (!hresetn)
          @(negedge hclk);
        ahb_serving = ahb_completed;
        ahb_serve(request, ahb_result_data[ahb_completed % 256], ahb_result[ahb_completed % 256]);
        ahb_completed++;
      end
    end
  end

  task automatic ahb_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata, input bit [2:0] size,
                            output bit [31:0] rdata, output int response);
    ahb_wait(ahb_post(write, addr, wdata, size), rdata, response);
  endtask

  task automatic write_register(bit [15:0] addr, bit [31:0] value);
    bit [31:0] rdata;
    int response;
    ahb_access(1'b1, addr, value, 3'd2, rdata, response);
  endtask

  task automatic read_register(input bit [15:0] addr, output bit [31:0] value);
    int response;
    ahb_access(1'b0, addr, 32'd0, 3'd2, value, response);
  endtask

  task automatic read_status(output bit [31:0] value);
    read_register(ADDR_STATUS, value);
  endtask

  task automatic set_rate(int pair, bit [23:0] rate);
    write_register(16'h0100 + 16'(4 * pair), {8'd0, rate});
  endtask

  task automatic set_markup(int tier, bit [15:0] markup);
    write_register(16'h0200 + 16'(4 * tier), {16'd0, markup});
  endtask

  task automatic load_credit(int taker, int provider, bit [31:0] entry);
    write_register(credit_address(8'(taker), 5'(provider)), entry);
  endtask

  function automatic void post_credit(int taker, int provider, bit [31:0] entry);
    void'(ahb_post(1'b1, credit_address(8'(taker), 5'(provider)), entry));
  endfunction

  task automatic read_credit(int taker, int provider, output bit [31:0] entry);
    read_register(credit_address(8'(taker), 5'(provider)), entry);
  endtask

  // waits
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ports_open(int limit);
    longint start;
    start = cycle;
    while (!(lad_open && fil_open)) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("ports still closed %0d cycles after reset", limit));
        lad_open = 1'b1;
        fil_open = 1'b1;
        core_state = CORE_UP;
        reset_e1 = NEVER;
      end
    end
  endtask

  task automatic wait_ladders_sent(int limit);
    longint start;
    start = cycle;
    while (ladder_queue.size() != 0 || lad_valid) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("ladder port still busy after %0d cycles", limit));
        ladder_queue.delete();
        lad_valid = 1'b0;
      end
    end
  endtask

  task automatic wait_fills_sent(int limit);
    longint start;
    start = cycle;
    while (fill_queue.size() != 0 || fil_valid) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("fill port still busy after %0d cycles", limit));
        fill_queue.delete();
        fil_valid = 1'b0;
      end
    end
  endtask

  task automatic report_missing();
    int shown;
    shown = 0;
    for (int t = 0; t < 256 && shown < 8; t++)
      if (sb.next_serial[t] < sb.issued) begin
        $display("  taker %0d still waits for the book of update %0d (accepted at edge %0d)", t,
                 sb.next_serial[t], sb.accepted_edge(sb.next_serial[t]));
        shown++;
      end
  endtask

  task automatic drain(int limit = 20_000);
    drain_limit = limit;
    drains_asked++;
    while (drains_done < drains_asked)
      @(negedge clk);
  endtask

  initial begin
    longint start;
    forever begin
      @(negedge clk);
      if (drains_done < drains_asked) begin
        start = cycle;
        wait_ladders_sent(drain_limit);
        wait_fills_sent(drain_limit);
        while (sb.outstanding() != 0) begin
          @(negedge clk);
          if (cycle - start > drain_limit) begin
            fail($sformatf("%0d books missing %0d cycles after the last update", sb.outstanding(), drain_limit));
            report_missing();
            sb.discard_updates();
          end
        end
        wait_cycles(16);
        drains_done++;
      end
    end
  end

  task automatic stop_traffic();
    ladder_stream = 1'b0;
    fill_interval = 0;
  endtask

  // resets
  task automatic core_reset_assert();
    @(negedge clk);
    #(period_ns * 0.15);
    rst_n = 1'b0;
    reset_e1 = cycle + 1;
    reset_rise = NEVER;
    lad_open = 1'b0;
    fil_open = 1'b0;
    lad_open_edge = NEVER;
    fil_open_edge = NEVER;
    core_state = CORE_UNSURE;
    epoch++;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    #(period_ns * 0.15);
    rst_n = 1'b1;
    reset_rise = cycle + 1;
  endtask

  task automatic start_run(bit identity);
    repeat (12)
      @(negedge hclk);
    hresetn = 1'b1;
    wait_cycles(4);
    core_reset_release();
    wait_ports_open(4 * CLEAR_CYCLES);
    wait_cycles(STATUS_LAG);
    if (identity)
      check_identity();
  endtask

  task automatic reset_design();
    stop_traffic();
    drain();
    @(negedge hclk);
    hresetn = 1'b0;
    core_reset_assert();
    wait_cycles(20);
    @(negedge hclk);
    hresetn = 1'b1;
    core_reset_release();
    wait_ports_open(4 * CLEAR_CYCLES);
    wait_cycles(STATUS_LAG);
  endtask

  task automatic check_identity();
    bit [31:0] value;
    read_register(16'h0000, value);
    read_register(16'h000C, value);
    read_status(value);
    if (value != 32'h0000_0001)
      fail($sformatf("STATUS after reset and clear is %08h, expected 00000001", value));
  endtask

  // configuration
  task automatic setup_rates_and_markups(int pairs_without_rate);
    bulk_fabric(1'b1);
    for (int pair = 0; pair < 16 - pairs_without_rate; pair++)
      set_rate(pair, 24'(rng.range(32'h00_c000, 32'h01_4000)));
    for (int tier = 0; tier < 8; tier++)
      set_markup(tier, 16'(rng.range(0, 60)));
    bulk_fabric(1'b0);
  endtask

  task automatic load_random_credits(int count, int taker_low, int taker_high, int provider_low, int provider_high,
                                     int remaining_low, int remaining_high, int enable_percent);
    bulk_fabric(1'b1);
    repeat (count)
      post_credit(rng.range(taker_low, taker_high), rng.range(provider_low, provider_high),
                  pack_credit(28'(rng.range(remaining_low, remaining_high)), 3'(rng.below(8)), rng.chance(enable_percent)));
    bulk_fabric(1'b0);
  endtask

  task automatic send_levels(bit [4:0] provider, bit [3:0] pair, bit side, bit [23:0] price0, bit [19:0] size0,
                             bit [23:0] price1 = 0, bit [19:0] size1 = 0, bit [23:0] price2 = 0, bit [19:0] size2 = 0,
                             bit [23:0] price3 = 0, bit [19:0] size3 = 0);
    next_sequence++;
    add_ladder(pack_ladder(provider, pair, side, next_sequence, '{price0, price1, price2, price3},
                           '{size0, size1, size2, size3}), 0);
  endtask

  function automatic int interval_figure(int warmup, int count, output int mean_up);
    int largest;
    longint total;
    largest = 0;
    total = 0;
    for (int n = warmup + 1; n <= warmup + count; n++) begin
      int gap;
      gap = int'(ladder_edges[n] - ladder_edges[n - 1]);
      total += gap;
      if (gap > largest)
        largest = gap;
    end
    mean_up = int'((total + count - 1) / count);
    return largest;
  endfunction

  // book contents for hand checks
  function automatic int book_count(int taker);
    return int'(sb.last_book[taker][15:13]);
  endfunction


  // sustained load: every credit entry enabled, a fill every 16 cycles. The first AHB access is a
  // CREDIT read, and both entries of each word are loaded back to back with no ladder traffic, so
  // every word is written without a read. Four takers of slice 0 are read back.
  task automatic run_workload();
    int base;
    int largest;
    int mean_up;
    longint start;
    realtime steady_from;
    bit [31:0] value;
    read_credit(10, 9, value);
    bulk_fabric(1'b1);
    for (int pair = 0; pair < 128; pair++)
      for (int provider = 0; provider < 32; provider++)
        for (int half = 0; half < 2; half++)
          post_credit(2 * pair + half, provider, pack_credit(28'(rng.range(100_000_000, 200_000_000)), 3'(rng.below(8)), 1'b1));
    ahb_wait_all();
    for (int taker = 0; taker < 4; taker++)
      for (int provider = 0; provider < 32; provider++)
        void'(ahb_post(1'b0, credit_address(8'(taker), 5'(provider)), 32'd0));
    bulk_fabric(1'b0);
    setup_rates_and_markups(0);

    fill_interval = 16;
    fill_notional_high = 5_000;
    base = ladder_edges.size();
    ladder_stream = 1'b1;
    start = cycle;
    steady_from = 0.0;
    while (ladder_edges.size() < base + 21 && cycle < start + 21 * 4 * INTERVAL_BOUND) begin
      @(negedge clk);
      if (ladder_edges.size() == base + 9 && steady_from == 0.0)
        steady_from = $realtime;
    end
    stop_traffic();
    if (ladder_edges.size() < base + 21) begin
      fail("fewer than 21 updates accepted in the workload");
      return;
    end

    // the first updates fill the pipeline of the top and the update registers, so the
    // largest of 12 intervals is taken after 8 updates.
    largest = interval_figure(base + 8, 12, mean_up);
    $display("update interval over 12 updates: largest %0d, mean %0d", largest, mean_up);
    $display("FIGURE update_interval %0d", largest);
    $display("FIGURE steady_from_ns %0d", longint'(steady_from));
    $display("FIGURE steady_to_ns %0d", longint'($realtime));
    if (largest > INTERVAL_BOUND)
      fail($sformatf("update interval %0d above %0d", largest, INTERVAL_BOUND));
  endtask

  function automatic int sweep_taker(int slot);
    return (slot % 8) * 32 + 2 * slot;
  endfunction

  task automatic run_latency();
    bit [4:0] provider;
    int step;
    int worst;
    int missed;
    int lowest;
    int highest;
    int figure;
    int seen_count;
    int read_offset;
    provider = 5'd3;
    step = read_step(provider);
    set_rate(0, 24'h01_0000);
    set_rate(1, 24'h01_0000);

    // first book without contention
    worst = 0;
    for (int n = 0; n < 2; n++) begin
      longint accepted;
      drain();
      wait_cycles(32);
      first_book_edge = NEVER;
      latency_armed = 1'b1;
      send_levels(provider, 4'(n), 1'b0, 24'd5000, 20'd1000);
      wait_ladders_sent(1000);
      accepted = ladder_edges[$];
      while (first_book_edge == NEVER && cycle < accepted + 1000)
        @(negedge clk);
      latency_armed = 1'b0;
      if (first_book_edge == NEVER)
        fail("no book within 1000 cycles of an update");
      else if (first_book_edge - accepted > worst)
        worst = int'(first_book_edge - accepted);
    end
    drain();
    $display("FIGURE first_book_latency %0d", worst);
    if (worst > FIRST_BOOK_BOUND)
      fail($sformatf("first book latency %0d above %0d", worst, FIRST_BOOK_BOUND));
    read_offset = worst - BOOK_AFTER_READ;
    $display("first credit read on edge %0d after the update's acceptance", read_offset);
    if (read_offset < READ_OFFSET)
      fail($sformatf("bench: first read on edge %0d, before the scoreboard's bound of %0d", read_offset, READ_OFFSET));

    // fill against the read of taker pair k, provider step c, at edge read_offset + k*STEPS + c.
    // the level passes a credit of 1000 and fails 999, so a book with no level shows the fill.
    missed = -1000;
    lowest = 1000;
    highest = -1000;
    seen_count = 0;
    for (int sweep = 0; sweep < 3; sweep++) begin
      int tag [16];
      int distance [16];
      longint when [16];
      longint planned;
      longint accepted;
      int order [16];
      for (int slot = 0; slot < 16; slot++)
        load_credit(sweep_taker(slot), provider, pack_credit(28'd1000, 3'd0, 1'b1));
      wait_cycles(40);

      planned = cycle + 60;
      for (int slot = 0; slot < 16; slot++) begin
        distance[slot] = -4 + (slot + 6 * sweep) % 17;
        when[slot] = planned + read_offset + STEPS * slot + step - distance[slot];
        order[slot] = slot;
      end
      for (int i = 1; i < 16; i++)
        for (int j = i; j > 0 && when[order[j]] < when[order[j - 1]]; j--) begin
          int swap;
          swap = order[j];
          order[j] = order[j - 1];
          order[j - 1] = swap;
        end
      for (int i = 0; i < 16; i++)
        tag[order[i]] = add_fill(pack_fill(8'(sweep_taker(order[i])), provider, 28'd1), when[order[i]]);
      next_sequence++;
      add_ladder(pack_ladder(provider, 4'd0, 1'b0, next_sequence, '{24'd5000, 24'd0, 24'd0, 24'd0},
                             '{20'd1000, 20'd0, 20'd0, 20'd0}), planned);
      wait_ladders_sent(2000);
      accepted = ladder_edges[$];
      drain();

      for (int slot = 0; slot < 16; slot++) begin
        int actual;
        bit applied;
        if (fill_edge[tag[slot]] == NEVER)
          continue;
        actual = int'(accepted + read_offset + STEPS * slot + step - fill_edge[tag[slot]]);
        applied = book_count(sweep_taker(slot)) == 0;
        seen_count++;
        if (!applied && actual >= FILL_VISIBLE)
          fail($sformatf("fill accepted %0d cycles before the rebuild read of its word is missing from the book of taker %0d",
                         actual, sweep_taker(slot)));
        if (!applied && actual > missed)
          missed = actual;
        if (actual < lowest)
          lowest = actual;
        if (actual > highest)
          highest = actual;
      end
    end
    figure = (missed == -1000) ? lowest : missed + 1;
    $display("fill sweep: %0d fills from %0d to %0d cycles before the read, the latest one missed at %0d", seen_count,
             lowest, highest, missed);
    $display("FIGURE fill_visible_latency %0d", figure);
    if (figure > FILL_VISIBLE)
      fail($sformatf("fill visible latency %0d above %0d", figure, FILL_VISIBLE));

    stall_keeps_schedule(provider, read_offset, figure);
  endtask

  // A taker pair's first read reserves its two book FIFO entries only while two are free, and the
  // FIFO holds four taker pairs, so a short hold of both book ports in a rebuild leaves every read
  // on schedule. With the book chain's offer buffers the FIFOs ride out a hold of up to 16 cycles
  // here, and one entry less of room in slice 7 delays reads from a hold of 12, so the ports are
  // held for 14. The last eight taker pairs go in turn to slices 0, 3 and 7, and each gets a fill
  // one cycle too late for its read, which a read delayed by a single cycle would see.
  task automatic stall_keeps_schedule(bit [4:0] provider, int read_offset, int visible);
    int slices [3];
    int hold;
    longint planned;
    longint accepted;
    slices = '{0, 3, 7};
    hold = 14;
    drain();
    for (int pair = 8; pair < 16; pair++)
      post_credit(32 * slices[pair % 3] + 2 * pair, provider, pack_credit(28'd1000, 3'd0, 1'b1));
    ahb_wait_all();
    wait_cycles(40);

    planned = cycle + 60;
    for (int pair = 8; pair < 16; pair++)
      void'(add_fill(pack_fill(8'(32 * slices[pair % 3] + 2 * pair), provider, 28'd1),
                     planned + read_offset + STEPS * pair + read_step(provider) - visible + 1));
    next_sequence++;
    add_ladder(pack_ladder(provider, 4'd0, 1'b0, next_sequence, '{24'd5000, 24'd0, 24'd0, 24'd0},
                           '{20'd1000, 20'd0, 20'd0, 20'd0}), planned);
    wait_ladders_sent(2000);
    accepted = ladder_edges[$];
    if (accepted != planned)
      fail($sformatf("bench: the update was accepted on edge %0d, planned for %0d", accepted, planned));
    while (cycle < accepted + read_offset + BOOK_AFTER_READ + 2 * STEPS)
      @(negedge clk);
    stall_mode[0] = 1;
    stall_mode[1] = 1;
    wait_cycles(hold);
    stall_mode[0] = 0;
    stall_mode[1] = 0;
    drain();
    for (int pair = 8; pair < 16; pair++)
      if (book_count(32 * slices[pair % 3] + 2 * pair) != 1)
        fail($sformatf("slice %0d read taker pair %0d after its edge, once both book ports were held for %0d cycles",
                       slices[pair % 3], pair, hold));
  endtask

  // traffic with credit changes in flight
  task automatic random_ahb_operation();
    int taker;
    int provider;
    bit [31:0] value;
    taker = random_taker();
    provider = random_provider();
    case (rng.below(4))
      0: begin
        entry_locked[taker][provider] = 1'b1;
        while (fill_pending_for(taker, provider))
          @(negedge clk);
        wait_cycles(16);
        value = sb.credit_now(8'(taker), 5'(provider));
        value[27:0] = 28'(rng.range(0, 2_000_000));
        load_credit(taker, provider, value);
        entry_locked[taker][provider] = 1'b0;
      end
      1: read_credit(taker, provider, value);
      2: read_credit(int'(fil_data[7:0]), int'(fil_data[12:8]), value);
      default: wait_cycles(rng.range(10, 200));
    endcase
  endtask

  // fills and loads go to twelve takers and the providers that quote, with notionals near
  // their credit, so that fills often meet the reads of a rebuild.
  task automatic run_random();
    bit [31:0] value;
    setup_rates_and_markups(1);
    for (int n = 0; n < 12; n++)
      fill_takers.push_back(rng.range(32 * (n % 8), 32 * (n % 8) + 31));
    bulk_fabric(1'b1);
    foreach (fill_takers[n])
      for (int provider = 0; provider < 16; provider++)
        post_credit(fill_takers[n], provider, pack_credit(28'(rng.range(0, 2_000_000)), 3'(rng.below(8)), rng.chance(90)));
    bulk_fabric(1'b0);
    gen_provider_high = 15;
    fill_provider_high = 15;
    gen_size_max = 900_000;
    gen_empty_percent = 15;
    fill_notional_high = 150_000;
    for (int round = 0; round < 3; round++) begin
      gen_gap_max = rng.chance(50) ? 0 : 80;
      ladder_stream = 1'b1;
      fill_interval = rng.range(4, 16);
      stall_percent = 20;
      stall_mode[0] = rng.chance(50) ? 2 : 0;
      stall_mode[1] = rng.chance(50) ? 2 : 0;
      repeat (12)
        random_ahb_operation();
      stop_traffic();
      stall_mode[0] = 0;
      stall_mode[1] = 0;
      drain();

      // rates, markups, tiers and enables change only while no update is in flight
      set_rate(rng.below(15), rng.chance(20) ? 24'd0 : 24'(rng.range(32'h00_8000, 32'h01_8000)));
      set_markup(rng.below(8), 16'(rng.range(0, 300)));
      repeat (16)
        post_credit(random_taker(), rng.range(0, 15), pack_credit(28'(rng.range(0, 2_000_000)), 3'(rng.below(8)),
                                                                  rng.chance(80)));
      ahb_wait_all();
      read_register(16'h0100 + 16'(4 * rng.below(16)), value);
      read_register(16'h0200 + 16'(4 * rng.below(8)), value);
    end
    gen_gap_max = 0;
    fill_takers.delete();
    gen_provider_high = 31;

    restricted_credit_traffic();
    entry_index_rounds();
    capture_meets_fill();
  endtask

  // forwarding against loads and fills (rules 1, 2, 4, 5 and 6 of the credit buffer): fills and
  // credit accesses on 16 words of slice 0, two per bank, while updates run back to back. Both
  // entries of a word are loaded in consecutive accesses, each followed by a fill to the same
  // entry 0 to 8 cycles after its response, and a read of any of the 32 entries follows.
  task automatic restricted_credit_traffic();
    int providers [8];
    bit [31:0] value;
    providers = '{0, 1, 8, 9, 16, 17, 24, 25};
    for (int taker = 0; taker < 4; taker++)
      foreach (providers[n])
        post_credit(taker, providers[n], pack_credit(28'(rng.range(0, 2_000_000)), 3'(rng.below(8)), rng.chance(90)));
    ahb_wait_all();

    foreach (providers[n]) begin
      gen_providers.push_back(providers[n]);
      fill_providers.push_back(providers[n]);
    end
    for (int taker = 0; taker < 4; taker++)
      fill_takers.push_back(taker);
    gen_gap_max = 0;
    fill_interval = 6;
    ladder_stream = 1'b1;
    repeat (12) begin
      int pair;
      int provider;
      int request [2];
      int response;
      pair = rng.below(2);
      provider = providers[rng.below(8)];
      entry_locked[2 * pair][provider] = 1'b1;
      entry_locked[2 * pair + 1][provider] = 1'b1;
      while (fill_pending_for(2 * pair, provider) || fill_pending_for(2 * pair + 1, provider))
        @(negedge clk);
      for (int half = 0; half < 2; half++) begin
        value = sb.credit_now(8'(2 * pair + half), 5'(provider));
        value[27:0] = 28'(rng.range(0, 2_000_000));
        request[half] = ahb_post(1'b1, credit_address(8'(2 * pair + half), 5'(provider)), value);
      end
      for (int half = 0; half < 2; half++) begin
        ahb_wait(request[half], value, response);
        void'(add_fill(pack_fill(8'(2 * pair + half), 5'(provider), 28'(rng.range(1, 150_000))), cycle + rng.range(0, 8)));
      end
      entry_locked[2 * pair][provider] = 1'b0;
      entry_locked[2 * pair + 1][provider] = 1'b0;
      read_credit(rng.below(4), providers[rng.below(8)], value);
      wait_cycles(rng.range(0, 60));
    end
    stop_traffic();
    drain();
    for (int taker = 0; taker < 4; taker++)
      foreach (providers[n])
        void'(ahb_post(1'b0, credit_address(8'(taker), 5'(providers[n])), 32'd0));
    ahb_wait_all();
    gen_providers.delete();
    fill_providers.delete();
    fill_takers.delete();
  endtask

  // every entry index of the credit buffer holds a pending word of each bank in turn. In each
  // round one update's rebuild has passed taker pair 0, so no bank has a free cycle until it
  // ends. The four slices of one row then take fills into both halves of ten words of that pair,
  // which open entries 0 to 9 in order and stay pending, and a CREDIT read of one of them waits
  // for its word. The books of the following rounds and a read of every word at the end show
  // the result.
  task automatic entry_index_rounds();
    int providers [10];
    int read_slice [8];
    int read_index [8];
    providers = '{0, 8, 16, 24, 1, 9, 17, 25, 2, 10};

    // each round reads a different slice and entry index, the halves taking turns
    read_slice = '{1, 4, 2, 6, 3, 5, 0, 7};
    read_index = '{5, 8, 1, 7, 3, 6, 0, 4};
    for (int pair = 13; pair < 16; pair++)
      set_rate(pair, 24'h01_0000);
    bulk_fabric(1'b1);
    for (int slice = 0; slice < 8; slice++)
      for (int half = 0; half < 2; half++)
        foreach (providers[j])
          post_credit(32 * slice + half, providers[j], pack_credit(28'd50_000_000, 3'(j % 8), 1'b1));
    bulk_fabric(1'b0);
    foreach (providers[j])
      send_levels(5'(providers[j]), 4'(13 + j / 4), 1'b0, 24'(3000 + 7 * j), 20'd5);
    drain();

    for (int round = 0; round < 8; round++) begin
      int row;
      int shift;
      int quote;
      int target_slice;
      int target_index;
      int target_half;
      int target_tag;
      int request;
      longint accepted;
      row = round % 2;
      shift = round / 2;
      quote = round % 10;
      target_slice = read_slice[round];
      target_index = read_index[round];
      target_half = (round + 1) % 2;

      send_levels(5'(providers[quote]), 4'(13 + quote / 4), 1'b0, 24'(3000 + 7 * quote + round), 20'd5);
      wait_ladders_sent(1000);
      accepted = ladder_edges[$];
      while (cycle < accepted + READ_OFFSET + STEPS + 4)
        @(negedge clk);
      for (int index = 0; index < 10; index++)
        for (int slice = 4 * row; slice < 4 * row + 4; slice++)
          for (int half = 0; half < 2; half++) begin
            int tag;
            tag = add_fill(pack_fill(8'(32 * slice + half), 5'(providers[(index + shift) % 10]), 28'(rng.range(1, 20))), 0);
            if (slice == target_slice && index == target_index && half == target_half)
              target_tag = tag;
          end
      while (!fill_edge.exists(target_tag) || fill_edge[target_tag] == NEVER || cycle < fill_edge[target_tag] + FILL_VISIBLE)
        @(negedge clk);
      request = ahb_post(1'b0, credit_address(8'(32 * target_slice + target_half), 5'(providers[(target_index + shift) % 10])), 32'd0);
      wait_fills_sent(1000);
      ahb_wait_all();
      if (ahb_result_last[request % 256] < accepted + READ_OFFSET + 16 * STEPS)
        $display("note: round %0d read answered at edge %0d, before the rebuild ended", round, ahb_result_last[request % 256]);

      // one more fill to every word of the round once its entries have retired, so that a
      // retired entry still acting on its old word would undo it
      wait_cycles(16);
      foreach (providers[j]) begin
        for (int slice = 4 * row; slice < 4 * row + 4; slice++)
          void'(add_fill(pack_fill(8'(32 * slice + (slice + j) % 2), 5'(providers[j]), 28'(rng.range(1, 20))), cycle + 8 * j));
      end
      wait_fills_sent(1000);
      wait_cycles(24);
    end
    for (int pair = 13; pair < 16; pair++)
      send_levels(5'(providers[4 * (pair - 13)]), 4'(pair), 1'b0, 24'd3100, 20'd5);
    drain();

    // one half of every word, which also shows a word written back with an old value
    bulk_fabric(1'b1);
    for (int slice = 0; slice < 8; slice++)
      foreach (providers[j])
        void'(ahb_post(1'b0, credit_address(8'(32 * slice + (slice + j) % 2), 5'(providers[j])), 32'd0));
    bulk_fabric(1'b0);
  endtask

  // Rule 5 of the credit buffer on the last entries of slice 0. During one rebuild, 20 fills open
  // entries 0 to 19 for bank-1 words that the rebuild has passed, and three loads of taker 9 take
  // entries 20 to 22, so the last load's word is pending with half 1 known. A fill into that half
  // is then merged at several distances before the next rebuild's read of the word, one of which
  // meets the capture. A load just before makes entry 0 the last one that bank 1 served, so the
  // free cycles between the rebuilds go to the low entries.
  task automatic capture_meets_fill();
    bit [31:0] value;
    int read_offset;
    int tags [$];
    int providers [3];
    longint accepted;
    longint first_read;
    longint read_edge;
    bit [5:0] second;
    providers = '{8, 9, 13};

    drain();
    wait_cycles(32);
    first_book_edge = NEVER;
    latency_armed = 1'b1;
    send_levels(5'd3, 4'd13, 1'b0, 24'd5000, 20'd10);
    wait_ladders_sent(1000);
    accepted = ladder_edges[$];
    while (first_book_edge == NEVER && cycle < accepted + 1000)
      @(negedge clk);
    latency_armed = 1'b0;
    read_offset = int'(first_book_edge - accepted) - BOOK_AFTER_READ;

    for (int distance = 1; distance <= 5; distance++) begin
      drain();
      value = sb.credit_now(8'd0, 5'd8);
      value[27:0] = 28'(rng.range(1_000_000, 2_000_000));
      load_credit(0, 8, value);
      wait_cycles(20);

      send_levels(5'd3, 4'd13, 1'b0, 24'(5000 + distance), 20'd10);
      wait_ladders_sent(1000);
      first_read = ladder_edges[$] + read_offset;
      send_levels(5'd4, 4'd13, 1'b0, 24'(5000 + distance), 20'd10);
      second = next_sequence;
      sequence_seen[second] = NEVER;
      tags.delete();
      for (int j = 0; j < 20; j++)
        tags.push_back(add_fill(pack_fill(8'(2 * (j / 8)), 5'(8 + j % 8), 28'(rng.range(1, 50))),
                                first_read + STEPS * (j / 8) + j % 8 + 1));
      while (!fill_edge.exists(tags[19]) || fill_edge[tags[19]] == NEVER)
        @(negedge clk);
      foreach (providers[n]) begin
        value = sb.credit_now(8'd9, 5'(providers[n]));
        value[27:0] = 28'(rng.range(1_000_000, 2_000_000));
        void'(ahb_post(1'b1, credit_address(8'd9, 5'(providers[n])), value));
      end
      while (sequence_seen[second] == NEVER && cycle < first_read + 1000)
        @(negedge clk);
      ahb_wait_all();
      if (ahb_result_last[(ahb_posted - 1) % 256] > first_read + 16 * STEPS)
        $display("note: the third load of round %0d ended at edge %0d, after the rebuild", distance,
                 ahb_result_last[(ahb_posted - 1) % 256]);
      read_edge = sequence_seen[second] - BOOK_AFTER_READ + 4 * STEPS + read_step(5'd13);
      if (cycle + 1 >= read_edge - distance)
        fail($sformatf("bench: the second update's books came too late for the fill %0d cycles before the read", distance));
      void'(add_fill(pack_fill(8'd9, 5'd13, 28'(rng.range(1, 5000))), read_edge - distance));
      wait_fills_sent(1000);
      drain();
      read_credit(9, 13, value);
    end
  endtask

  task automatic replay_case(string name);
    bit [31:0] value;
    int updates;
    int events;
    for (int i = 0; i < $size(case_events); i++)
      case_events[i] = '0;
    for (int i = 0; i < $size(case_books); i++)
      case_books[i] = '1;
    $readmemh({"tests/cases/", name, ".events.hex"}, case_events);
    $readmemh({"tests/cases/", name, ".books.hex"}, case_books);
    if (case_events[0][255:248] == 8'h00) begin
      fail($sformatf("case %s has no events", name));
      return;
    end

    reset_design();
    case_base = sb.issued;
    case_active = 1'b1;
    updates = 0;
    events = 0;
    for (int i = 0; i < $size(case_events); i++) begin
      bit [255:0] event_value;
      bit done;
      event_value = case_events[i];
      events++;
      done = 1'b0;
      case (event_value[255:248])
        8'h01: begin
          add_ladder(event_value[191:0], 0);
          wait_ladders_sent(5000);
          updates++;
        end
        8'h02: begin
          void'(add_fill(event_value[63:0], 0));
          wait_fills_sent(5000);
        end
        8'h03: write_register(event_value[47:32], event_value[31:0]);
        8'h04: begin
          read_register(event_value[47:32], value);
          if (value != event_value[31:0])
            fail($sformatf("case %s event %0d: read of %04h gave %08h, the model %08h", name, i, event_value[47:32],
                           value, event_value[31:0]));
        end
        8'h05: drain();
        8'hff: done = 1'b1;
        default: begin
          fail($sformatf("case %s event %0d has kind %02h", name, i, event_value[255:248]));
          done = 1'b1;
        end
      endcase
      if (done)
        break;
    end
    drain();
    case_active = 1'b0;
    if (updates == 0 || case_books[updates * 256 - 1] == '1 ||
        (updates * 256 < $size(case_books) && case_books[updates * 256] != '1))
      fail($sformatf("case %s: the books file does not hold 256 books for each of its %0d updates", name, updates));
    $display("case %s: %0d events, %0d updates", name, events, updates);
  endtask

  task automatic run_cases();
    string names [3];
    names = '{"basic", "screen_limits", "fills_loads"};
    foreach (names[n])
      replay_case(names[n]);
  endtask

  task automatic run_stalls();
    setup_rates_and_markups(0);
    load_random_credits(120, 0, 255, 0, 31, 100_000, 3_000_000, 95);
    ladder_stream = 1'b1;
    fill_interval = 20;
    wait_cycles(400);

    // one row held while the other runs
    for (int port = 0; port < 2; port++) begin
      stall_mode[port] = 1;
      wait_cycles(100);
      lad_low_longest = 0;
      wait_cycles(900);
      if (lad_low_longest < 300)
        fail($sformatf("lad_ready low for only %0d cycles while bk%0d was held", lad_low_longest, port));
      stall_mode[port] = 0;
      wait_cycles(400);
    end

    // random single-cycle stalls, then random bursts
    stall_percent = 50;
    stall_mode[0] = 2;
    stall_mode[1] = 2;
    wait_cycles(1000);
    stall_mode[0] = 3;
    stall_mode[1] = 3;
    wait_cycles(1500);
    stall_mode[1] = 0;
    wait_cycles(800);
  endtask

  task automatic run_resets();
    bit [31:0] value;
    int request;
    int response;
    bit clear_seen;
    bit status_down_seen;
    bit found;
    int ladders_before;
    longint books_before;
    setup_rates_and_markups(0);
    load_random_credits(120, 0, 255, 0, 31, 100_000, 3_000_000, 95);
    ladder_stream = 1'b1;
    fill_interval = 2;
    fill_queue_limit = 3;
    wait_cycles(500);

    // core reset alone, with a ladder, a fill and a credit write in flight
    request = ahb_post(1'b1, credit_address(8'd33, 5'd7), pack_credit(28'd5_000_000, 3'd1, 1'b1));
    while (!(ahb_serving == request && ahb_data_phase))
      @(negedge hclk);
    while (!(lad_valid && fil_valid))
      @(negedge clk);
    core_reset_assert();
    ahb_wait(request, value, response);
    wait_cycles(4);

    status_down_seen = 1'b0;
    read_register(16'h0000, value);
    read_register(16'h0104, value);
    read_credit(33, 7, value);
    while (cycle < reset_e1 + 40) begin
      read_status(value);
      if (!value[0])
        status_down_seen = 1'b1;
    end
    core_reset_release();

    clear_seen = 1'b0;
    while (cycle < reset_rise + CLEAR_CYCLES - 150) begin
      read_status(value);
      if (value[0])
        fail("STATUS shows core_up during the memory clear");
      else
        status_down_seen = 1'b1;
      if (value[4])
        clear_seen = 1'b1;
      write_register(16'h0200, 32'd3);
      read_credit(5, 5, value);
    end
    if (!status_down_seen)
      fail("STATUS never showed core_up low during the core reset");
    if (!clear_seen)
      fail("STATUS never showed clear_busy during the memory clear");

    // accesses in the first cycle after the clear. A rate written now would meet the updates
    // in flight, so the core is only read until the traffic stops.
    while (!lad_open)
      @(negedge clk);
    request = ahb_post(1'b0, 16'h010C, 32'd0);
    ahb_wait(request, value, response);
    if (ahb_result_first[request % 256] > lad_open_edge + 3)
      fail($sformatf("bench: the first access after the clear started at edge %0d, lad_ready rose at %0d",
                     ahb_result_first[request % 256], lad_open_edge));
    if (response != OKAY)
      $display("note: the AHB access in the first hclk cycle after lad_ready rose got ERROR");
    wait_cycles(STATUS_LAG);
    read_register(16'h010C, value);
    read_credit(33, 7, value);
    wait_cycles(8);
    found = 1'b0;
    foreach (ladder_edges[n])
      if (ladder_edges[n] == lad_open_edge)
        found = 1'b1;
    if (!found)
      fail($sformatf("the update offered when lad_ready rose was not taken on edge %0d", lad_open_edge));
    found = 1'b0;
    foreach (fill_edges[n])
      if (fill_edges[n] == fil_open_edge)
        found = 1'b1;
    if (!found)
      fail($sformatf("the fill offered when fil_ready rose was not taken on edge %0d", fil_open_edge));

    // configuration again
    stop_traffic();
    drain();
    setup_rates_and_markups(0);
    load_random_credits(120, 0, 255, 0, 31, 100_000, 3_000_000, 95);
    entry_locked[70][4] = 1'b1;
    load_credit(70, 4, pack_credit(28'd60_000_000, 3'd2, 1'b1));
    ladder_stream = 1'b1;
    fill_interval = 8;
    fill_queue_limit = 2;
    wait_cycles(600);

    // fabric reset alone, with a credit write in flight
    ladders_before = ladder_edges.size();
    books_before = sb.books_checked;
    request = ahb_post(1'b1, credit_address(8'd70, 5'd4), pack_credit(28'd60_000_000 - 28'd12345, 3'd2, 1'b1));
    while (!(ahb_serving == request && ahb_data_phase))
      @(negedge hclk);
    #0.3;
    hresetn = 1'b0;
    for (int n = 0; n < 10; n++) begin
      @(negedge hclk);
      if (!hreadyout || hresp)
        fail("hreadyout low or hresp high during the fabric reset");

      // a write offered during the reset must be ignored
      hsel = n == 3;
      htrans = (n == 3) ? 2'b10 : 2'b00;
      hwrite = n == 3;
      hsize = 3'd2;
      haddr = 16'h0124;
      hwdata = (n == 4) ? 32'h00ab_cdef : 32'd0;
    end
    ahb_wait(request, value, response);
    if (response != ABANDONED)
      fail("the AHB transfer in flight was answered across the fabric reset");

    // the first transfer falls on the first edge with hresetn high
    ahb_wait(ahb_post(1'b0, credit_address(8'd70, 5'd4), 32'd0, 3'd2, 2'b10, 1'b1, 1'b1), value, response);
    sb.load_finished(last_load_id, cycle, value[27:0] == 28'd60_000_000 - 28'd12345);
    read_credit(70, 4, value);
    read_register(16'h0104, value);
    read_register(16'h0124, value);
    entry_locked[70][4] = 1'b0;
    if (ladder_edges.size() == ladders_before || sb.books_checked == books_before)
      fail("ladder or book traffic stopped during the fabric reset");
    wait_cycles(400);
  endtask

  // a stop_after above zero ends the run with a core reset that many cycles after the start
  task automatic bist_sequence(bit flag_check, bit probe, int stop_after = 0);
    bit [31:0] value;
    longint started;
    write_register(ADDR_CONTROL, flag_check ? 32'd3 : 32'd1);
    started = cycle;
    bist_closed_from = cycle + 2;
    bist_active = 1'b1;
    bist_reopened = 1'b0;
    bist_fail_known = 1'b0;
    epoch++;

    while (!bist_reopened) begin
      read_status(value);
      if (!value[0])
        fail("STATUS shows core_up low during BIST");
      if (!value[1] && !bist_reopened && cycle > started + 100)
        fail("STATUS shows bist_busy low during BIST");

      // only the march can run in this window, since the drain before it is short
      if (value[4] && cycle > started + 3000 && cycle < started + MARCH_CYCLES - 1000)
        fail("STATUS shows clear_busy during the march");
      if (probe) begin
        int taker;
        int provider;
        read_credit(rng.below(256), rng.below(32), value);

        // tier and enable kept, so that books in flight stay certain if the write were taken
        taker = rng.below(256);
        provider = rng.below(32);
        value = sb.credit_now(8'(taker), 5'(provider));
        value[27:0] = 28'h1234;
        write_register(credit_address(8'(taker), 5'(provider)), value);
        read_register(16'h0100 + 16'(4 * rng.below(16)), value);
        if (sb.outstanding() == 0 && !lad_valid)
          set_markup(rng.below(8), 16'(rng.range(0, 500)));
        else
          read_register(16'h0200 + 16'(4 * rng.below(8)), value);
        read_register(16'h0040 + 16'(4 * rng.below(8)), value);
        if (cycle < started + MARCH_CYCLES / 2)
          write_register(ADDR_CONTROL, 32'd1);
        wait_cycles(300);
      end else begin
        for (int n = 0; n < 2000 && !bist_reopened; n++)
          @(negedge clk);
      end
      if (cycle > started + 4 * MARCH_CYCLES) begin
        fail("BIST did not end");
        break;
      end
      if (stop_after > 0 && cycle > started + stop_after)
        break;
    end

    // a core reset stops the march, clears flags and status, and runs the clear
    if (stop_after > 0) begin
      core_reset_assert();
      wait_cycles(30);
      core_reset_release();
      wait_ports_open(4 * CLEAR_CYCLES);
      wait_cycles(STATUS_LAG);
      read_status(value);
      if (value != 32'h0000_0001)
        fail($sformatf("STATUS after a core reset during BIST is %08h, expected 00000001", value));
      for (int s = 0; s < 8; s++)
        read_register(16'h0040 + 16'(4 * s), value);
      return;
    end

    $display("BIST (flag check %0d) took %0d cycles from its start to the ports reopening", flag_check,
             bist_open_edge - started);

    // STATUS lags the core by a few hclk cycles
    for (int n = 0; n < 20; n++) begin
      read_status(value);
      if (!value[1])
        break;
    end
    if (value != 32'h0000_000D)
      fail($sformatf("STATUS after BIST (flag check %0d) is %08h, expected 0000000d", flag_check, value));
    for (int s = 0; s < 8; s++)
      bist_fail_expected[s] = flag_check ? 12'hfff : 12'h000;
    bist_fail_known = 1'b1;
    for (int s = 0; s < 8; s++)
      read_register(16'h0040 + 16'(4 * s), value);
  endtask

  // one entry takes fills at the full rate and then every 2, 3 and 4 cycles, with a CREDIT read
  // every 50 cycles. Each read must finish within 100 hclk cycles and return a value that the
  // fill sequence passes through while the read is in flight.
  task automatic fill_storm(int taker, int provider);
    bit [27:0] start;
    int tags [$];
    int amounts [$];
    int reads [$];
    longint next_fill;
    longint next_read;
    longint phase_end;
    start = 28'd50_000_000;
    load_credit(taker, provider, pack_credit(start, 3'd2, 1'b1));
    wait_cycles(20);

    next_read = cycle;
    for (int spacing = 1; spacing <= 4; spacing++) begin
      phase_end = cycle + 400;
      next_fill = cycle;
      while (cycle < phase_end) begin
        if (cycle >= next_fill && fill_queue.size() < 2) begin
          amounts.push_back(rng.range(1, 5000));
          tags.push_back(add_fill(pack_fill(8'(taker), 5'(provider), 28'(amounts[$])), 0));
          next_fill = next_fill + spacing;
          if (spacing == 1)
            next_fill = cycle;
        end
        if (cycle >= next_read) begin
          reads.push_back(ahb_post(1'b0, credit_address(8'(taker), 5'(provider)), 32'd0));
          next_read = cycle + 50;
        end
        @(negedge clk);
      end
    end
    wait_fills_sent(1000);
    ahb_wait_all();

    foreach (reads[n]) begin
      int id;
      int must;
      int may;
      bit found;
      longint remaining;
      bit [31:0] data;
      id = reads[n] % 256;
      data = ahb_result_data[id];
      if (ahb_result[id] != OKAY) begin
        fail($sformatf("CREDIT read of taker %0d provider %0d under fills: %s", taker, provider, response_name(ahb_result[id])));
        continue;
      end
      if (ahb_result_hclks[id] > 100)
        fail($sformatf("CREDIT read of taker %0d provider %0d under fills took %0d hclk cycles", taker, provider,
                       ahb_result_hclks[id]));
      must = 0;
      may = 0;
      foreach (tags[k]) begin
        if (fill_edge[tags[k]] + FILL_VISIBLE <= ahb_result_first[id])
          must = k + 1;
        if (fill_edge[tags[k]] < ahb_result_last[id])
          may = k + 1;
      end
      remaining = start;
      found = 1'b0;
      for (int k = 0; k <= may; k++) begin
        if (k > 0)
          remaining = (remaining > amounts[k - 1]) ? remaining - amounts[k - 1] : 0;
        if (k >= must && data == pack_credit(28'(remaining), 3'd2, 1'b1))
          found = 1'b1;
      end
      if (!found)
        fail($sformatf("CREDIT read of taker %0d provider %0d under fills gave %08h, not a value after %0d to %0d fills",
                       taker, provider, data, must, may));
    end
    $display("fill storm on taker %0d provider %0d: %0d fills, %0d reads", taker, provider, tags.size(), reads.size());
  endtask

  // fills to distinct words of the first eight taker pairs, over every bank and both halves
  function automatic bit [63:0] kept_fill(int slice, int count, bit [27:0] notional);
    return pack_fill(8'(32 * slice + 2 * (count % 8) + (count / 8 + slice) % 2),
                     5'(8 * ((count + 2 * slice) % 4) + (count / 8) % 8), notional);
  endfunction

  // rule 3 of the credit buffer: while fills hold back one slice's fill port, CREDIT reads and
  // loads of entries that no fill touches finish within 300 cycles
  task automatic kept_entries(int slice);
    int base;
    int count;
    int ids [$];
    longint start;
    base = 32 * slice;

    // The kept words fill the entries open to fills, and more fills follow to those words. A
    // fill that finds its word merges however few entries are free (rule 3), so only the round
    // trip of the fill credits holds the port, for 5 cycles at the full rate.
    for (int n = 0; n < KEPT_WORDS + KEPT_HITS; n++) begin
      while (fill_queue.size() >= 2)
        @(negedge clk);
      if (n == KEPT_WORDS)
        fil_low_longest = 0;
      void'(add_fill(kept_fill(slice, n % KEPT_WORDS, 28'(rng.range(1, 100))), 0));
    end
    wait_fills_sent(2000);
    if (fil_low_longest > KEPT_HIT_WAIT)
      fail($sformatf("fil_ready low for %0d cycles with fills to open words of slice %0d", fil_low_longest, slice));

    count = KEPT_WORDS;
    start = cycle;
    while (cycle < start + 3000 && (ids.size() == 0 || ahb_completed < ahb_posted)) begin
      if (fill_queue.size() < 2) begin
        void'(add_fill(kept_fill(slice, count, 28'(rng.range(1, 100))), 0));
        count++;
      end
      if (ids.size() == 0 && fil_low_run > 10) begin
        ids.push_back(ahb_post(1'b0, credit_address(8'(base + 20), 5'd3), 32'd0));
        post_credit(base + 21, 14, pack_credit(28'(rng.range(1_000_000, 9_000_000)), 3'(slice), 1'b1));
        ids.push_back(ahb_posted - 1);
        ids.push_back(ahb_post(1'b0, credit_address(8'(base + 23), 5'd27), 32'd0));
        ids.push_back(ahb_post(1'b0, credit_address(8'(base + 21), 5'd14), 32'd0));
      end
      @(negedge clk);
    end
    wait_fills_sent(2000);
    if (ids.size() == 0)
      fail($sformatf("fil_ready did not fall with fills at the full rate into slice %0d", slice));
    foreach (ids[n])
      if (ahb_result[ids[n] % 256] != OKAY ||
          ahb_result_last[ids[n] % 256] - ahb_result_first[ids[n] % 256] > 300)
        fail($sformatf("CREDIT access %0d in slice %0d with fil_ready low: %s after %0d cycles", n, slice,
                       response_name(ahb_result[ids[n] % 256]),
                       ahb_result_last[ids[n] % 256] - ahb_result_first[ids[n] % 256]));
  endtask

  task automatic run_ahb();
    bit [31:0] value;
    int response;
    bit [15:0] unmapped [12];
    int taker [6];
    int provider [6];
    unmapped = '{16'h0010, 16'h0020, 16'h003C, 16'h0060, 16'h00FC, 16'h0140, 16'h01FC, 16'h0220, 16'h0300,
                 16'h1000, 16'h4000, 16'h7FFC};
    taker = '{0, 255, 31, 128, 200, 77};
    provider = '{0, 31, 16, 8, 3, 25};

    read_register(16'h0004, value);

    // read and write registers
    for (int p = 0; p < 16; p++)
      set_rate(p, 24'(rng.range(1, 32'hff_ffff)));
    for (int p = 0; p < 16; p++)
      read_register(16'h0100 + 16'(4 * p), value);
    set_rate(5, 24'd0);
    read_register(16'h0114, value);
    write_register(16'h0118, 32'hffff_ffff);
    read_register(16'h0118, value);
    for (int t = 0; t < 8; t++)
      write_register(16'h0200 + 16'(4 * t), rng.next());
    for (int t = 0; t < 8; t++)
      read_register(16'h0200 + 16'(4 * t), value);
    for (int n = 0; n < 6; n++)
      load_credit(taker[n], provider[n], rng.next());
    for (int n = 0; n < 6; n++)
      read_credit(taker[n], provider[n], value);
    for (int s = 0; s < 8; s++)
      read_register(16'h0040 + 16'(4 * s), value);

    // read-only registers, unmapped addresses, sizes and alignment
    foreach (unmapped[n]) begin
      ahb_access(1'b0, unmapped[n], 32'd0, 3'd2, value, response);
      ahb_access(1'b1, unmapped[n], 32'hffff_ffff, 3'd2, value, response);
    end
    ahb_access(1'b1, 16'h0000, 32'hffff_ffff, 3'd2, value, response);
    ahb_access(1'b1, 16'h0008, 32'hffff_ffff, 3'd2, value, response);
    ahb_access(1'b1, 16'h000C, 32'hffff_ffff, 3'd2, value, response);
    ahb_access(1'b1, 16'h0040, 32'hffff_ffff, 3'd2, value, response);
    ahb_access(1'b1, 16'h005C, 32'hffff_ffff, 3'd2, value, response);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_access(1'b0, 16'h0000, 32'd0, 3'(size), value, response);
      ahb_access(1'b1, 16'h0108, 32'h00ab_cdef, 3'(size), value, response);
      ahb_access(1'b1, credit_address(8'd77, 5'd25), 32'h8123_4567, 3'(size), value, response);
      ahb_access(1'b0, credit_address(8'd77, 5'd25), 32'd0, 3'(size), value, response);
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_access(1'b0, 16'h0000 + 16'(offset), 32'd0, 3'd2, value, response);
      ahb_access(1'b1, 16'h0108 + 16'(offset), 32'h0012_3456, 3'd2, value, response);
      ahb_access(1'b1, credit_address(8'd77, 5'd25) + 16'(offset), 32'h8000_0001, 3'd2, value, response);
    end
    read_register(16'h0000, value);
    read_register(16'h000C, value);
    read_register(16'h0108, value);
    read_credit(77, 25, value);

    // transfers that are not taken
    ahb_wait(ahb_post(1'b1, 16'h010C, 32'h0055_5555, 3'd2, 2'b00, 1'b1), value, response);
    ahb_wait(ahb_post(1'b1, 16'h010C, 32'h0066_6666, 3'd2, 2'b01, 1'b1), value, response);
    ahb_wait(ahb_post(1'b1, 16'h010C, 32'h0077_7777, 3'd2, 2'b10, 1'b0), value, response);
    read_register(16'h010C, value);

    // CONTROL without the start bit
    write_register(ADDR_CONTROL, 32'd2);
    wait_cycles(40);
    read_status(value);
    if (value != 32'h0000_0001)
      fail($sformatf("STATUS after a CONTROL write without start is %08h", value));

    // credit buffer under fills, then BIST probed and stopped by a core reset
    fill_storm(5, 12);

    // The words that the fills open first hold credit and are read back once the fills have
    // drained. At zero credit the floor would hide an entry that drops its pending decrement or
    // takes a word that was never read.
    bulk_fabric(1'b1);
    for (int slice = 0; slice < 8; slice++) begin
      post_credit(32 * slice + 20, 3, pack_credit(28'(rng.range(1_000_000, 9_000_000)), 3'(rng.below(8)), 1'b1));
      post_credit(32 * slice + 21, 14, pack_credit(28'(rng.range(1_000_000, 9_000_000)), 3'(slice), 1'b1));
      post_credit(32 * slice + 23, 27, pack_credit(28'(rng.range(1_000_000, 9_000_000)), 3'(rng.below(8)), 1'b1));
      for (int count = 0; count < KEPT_WORDS; count++) begin
        bit [63:0] fill;
        fill = kept_fill(slice, count, 28'd0);
        post_credit(fill[7:0], fill[12:8], pack_credit(28'(rng.range(1_000_000, 9_000_000)), 3'(rng.below(8)), 1'b1));
      end
    end
    bulk_fabric(1'b0);
    ladder_stream = 1'b1;
    for (int s = 0; s < 8; s++)
      kept_entries(s);
    stop_traffic();
    drain();
    bulk_fabric(1'b1);
    for (int slice = 0; slice < 8; slice++)
      for (int count = 0; count < KEPT_WORDS; count++) begin
        bit [63:0] fill;
        fill = kept_fill(slice, count, 28'd0);
        void'(ahb_post(1'b0, credit_address(fill[7:0], fill[12:8]), 32'd0));
      end
    bulk_fabric(1'b0);
    bist_sequence(1'b0, 1'b1, 5000);
    read_credit(0, 0, value);
    load_credit(0, 0, 32'h8000_0042);
    read_credit(0, 0, value);
    read_register(16'h0004, value);
  endtask

  task automatic run_bist();
    bit [31:0] value;
    setup_rates_and_markups(0);
    load_credit(10, 2, pack_credit(28'd2_000_000, 3'd1, 1'b1));
    load_credit(200, 30, pack_credit(28'd2_000_000, 3'd1, 1'b1));
    load_random_credits(40, 0, 255, 0, 31, 100_000, 3_000_000, 95);
    ladder_stream = 1'b1;
    fill_interval = 10;
    wait_cycles(300);

    // normal run, started with books in flight and both valids high, probed until the clear ends
    while (!(lad_valid && fil_valid && sb.outstanding() > 0))
      @(negedge clk);
    bist_sequence(1'b0, 1'b1);
    stop_traffic();
    drain();

    // ladders and credit are zero, rates and markups kept
    read_cleared_credit();
    read_register(16'h0100, value);
    read_register(16'h0204, value);
    load_random_credits(40, 0, 255, 0, 31, 100_000, 3_000_000, 95);
    ladder_stream = 1'b1;
    fill_interval = 10;
    wait_cycles(300);

    // flag check, also started with traffic pending
    while (!(lad_valid && fil_valid && sb.outstanding() > 0))
      @(negedge clk);
    bist_sequence(1'b1, 1'b0);
    stop_traffic();
    drain();
    read_cleared_credit();
  endtask

  // both halves of neighbouring words in two slices and two banks
  task automatic read_cleared_credit();
    int takers [4];
    int providers [4];
    takers = '{10, 11, 200, 201};
    providers = '{2, 3, 30, 31};
    foreach (takers[t])
      foreach (providers[p])
        void'(ahb_post(1'b0, credit_address(8'(takers[t]), 5'(providers[p])), 32'd0));
    ahb_wait_all();
  endtask

  task automatic run_screen();
    bit [31:0] value_scratch;
    int all_providers [12];
    all_providers = '{0, 1, 2, 3, 5, 8, 9, 16, 17, 24, 25, 30};

    bulk_fabric(1'b1);
    set_rate(1, 24'h03_0000);
    set_rate(2, 24'h01_0000);
    set_rate(3, 24'h01_0000);
    set_rate(4, 24'hff_ffff);
    set_rate(6, 24'h01_0000);
    set_markup(0, 16'd0);
    set_markup(1, 16'd100);
    set_markup(2, 16'd50);
    set_markup(3, 16'hffff);
    set_markup(4, 16'd7);
    set_markup(6, 16'd10);

    // notional of 3,000,000 against credit around it, and one coded up to 3,000,064
    load_credit(1, 0, pack_credit(28'd2_000_000, 3'd0, 1'b1));
    load_credit(40, 0, pack_credit(28'd3_000_000, 3'd0, 1'b1));
    load_credit(81, 0, pack_credit(28'd2_999_999, 3'd0, 1'b1));
    load_credit(122, 0, pack_credit(28'd3_000_063, 3'd0, 1'b1));
    load_credit(163, 0, pack_credit(28'd3_000_064, 3'd0, 1'b1));
    load_credit(204, 0, pack_credit(28'd1_048_576, 3'd0, 1'b1));
    load_credit(230, 0, pack_credit(28'd1_048_575, 3'd0, 1'b1));
    // the top of the notional range against the largest credit
    load_credit(245, 9, pack_credit(28'hfff_ffff, 3'd0, 1'b1));
    load_credit(246, 9, pack_credit(28'd268_287_999, 3'd0, 1'b1));
    // fills larger than and equal to the remaining credit, zero credit, disabled providers
    load_credit(10, 2, pack_credit(28'd500, 3'd0, 1'b1));
    load_credit(11, 2, pack_credit(28'd700, 3'd0, 1'b1));
    load_credit(50, 2, pack_credit(28'd700, 3'd0, 1'b1));
    load_credit(90, 2, pack_credit(28'd0, 3'd0, 1'b1));
    load_credit(91, 2, pack_credit(28'd700, 3'd0, 1'b1));
    for (int p = 0; p < 32; p++)
      load_credit(130, p, pack_credit(28'hfff_ffff, 3'd0, 1'b0));
    load_credit(131, 2, pack_credit(28'd701, 3'd3, 1'b1));
    // equal prices, tiers that make prices meet
    foreach (all_providers[n]) begin
      load_credit(200, all_providers[n], pack_credit(28'd50_000_000, 3'd0, 1'b1));
      load_credit(33, all_providers[n], pack_credit(28'd50_000_000, 3'd0, all_providers[n] inside {8, 16, 24, 25}));
    end
    load_credit(201, 5, pack_credit(28'd50_000_000, 3'd1, 1'b1));
    load_credit(201, 9, pack_credit(28'd50_000_000, 3'd0, 1'b1));
    load_credit(201, 30, pack_credit(28'd50_000_000, 3'd6, 1'b1));
    load_credit(222, 7, pack_credit(28'd50_000_000, 3'd3, 1'b1));
    load_credit(223, 7, pack_credit(28'd50_000_000, 3'd4, 1'b1));
    load_credit(200, 1, pack_credit(28'd50_000_000, 3'd0, 1'b1));
    bulk_fabric(1'b0);

    void'(add_fill(pack_fill(8'd10, 5'd2, 28'd10_000), 0));
    void'(add_fill(pack_fill(8'd11, 5'd2, 28'd700), 0));
    void'(add_fill(pack_fill(8'd50, 5'd2, 28'd699), 0));
    wait_fills_sent(1000);
    wait_cycles(20);
    read_credit(10, 2, value_scratch);
    if (value_scratch[27:0] != 0)
      fail("a fill larger than the remaining credit did not stop at zero");
    read_credit(11, 2, value_scratch);
    read_credit(50, 2, value_scratch);
    if (value_scratch[27:0] != 1)
      fail($sformatf("credit after a fill of 699 from 700 is %0d", value_scratch[27:0]));

    send_levels(5'd0, 4'd1, 1'b0, 24'd5000, 20'd1_000_000, 24'd4990, 20'd1_000_001, 24'd4980, 20'd10);
    drain();
    sb.expect_book(1, 1, 0, 4980);
    sb.expect_book(40, 2, 0, 5000, 0, 4980);
    sb.expect_book(81, 1, 0, 4980);
    sb.expect_book(122, 2, 0, 5000, 0, 4980);
    sb.expect_book(163, 3, 0, 5000, 0, 4990, 0, 4980);
    sb.expect_book(204, 1, 0, 4980);
    sb.expect_book(230, 1, 0, 4980);

    send_levels(5'd9, 4'd4, 1'b1, 24'd100, 20'd1_048_575, 24'd101, 20'd1_048_000, 24'd102, 20'd1);
    drain();
    sb.expect_book(245, 2, 9, 101, 9, 102);
    sb.expect_book(246, 1, 9, 102);

    send_levels(5'd2, 4'd2, 1'b0, 24'd3000, 20'd1, 24'd2999, 20'd1, 24'd2998, 20'd700, 24'd2997, 20'd701);
    drain();
    sb.expect_book(10, 0);
    sb.expect_book(11, 0);
    sb.expect_book(50, 2, 2, 3000, 2, 2999);
    sb.expect_book(90, 0);
    sb.expect_book(91, 3, 2, 3000, 2, 2999, 2, 2998);
    sb.expect_book(130, 0);
    sb.expect_book(131, 4, 2, 0, 2, 0, 2, 0, 2, 0);

    foreach (all_providers[n])
      send_levels(5'(all_providers[n]), 4'd3, 1'b0, 24'd7000, 20'd100, 24'd6990, 20'd100);
    drain();
    sb.expect_book(200, 4, 0, 7000, 1, 7000, 2, 7000, 3, 7000);
    sb.expect_book(201, 4, 9, 7000, 9, 6990, 30, 6990, 30, 6980);
    sb.expect_book(33, 4, 8, 7000, 16, 7000, 24, 7000, 25, 7000);

    send_levels(5'd7, 4'd6, 1'b0, 24'd40, 20'd5);
    drain();
    sb.expect_book(222, 1, 7, 0);
    sb.expect_book(223, 1, 7, 33);
    send_levels(5'd7, 4'd6, 1'b1, 24'hff_ff00, 20'd5);
    drain();
    sb.expect_book(222, 1, 7, 24'hff_ffff);
    sb.expect_book(223, 1, 7, 24'hff_ff07);

    send_levels(5'd1, 4'd5, 1'b1, 24'd200, 20'd1, 24'd201, 20'd1);
    drain();
    sb.expect_book(200, 0);

    price_span();
    markup_during_rebuild();
  endtask

  // Prices from the whole 24-bit range, in both lanes of every slice and from one provider of each
  // bank. The other runs quote between 100,000 and 180,000. Taking a bid by the complement of its
  // price, as the book order does, every book position sees each price bit both set and clear over
  // the four ladders of a provider. The second ladder of each side arrives out of order.
  task automatic price_span();
    bit [23:0] best [2][2][4];
    bit [23:0] sent [4];
    bit [19:0] sizes [4];
    int providers [4];
    int order [4];
    best[0][0] = '{24'hd5_5555, 24'h95_5555, 24'h55_5555, 24'h15_5555};
    best[0][1] = '{24'hff_ffff, 24'hff_fffe, 24'hff_fffd, 24'hff_fffc};
    best[1][0] = '{24'h15_5555, 24'h55_5555, 24'h95_5555, 24'hd5_5555};
    best[1][1] = '{24'hff_fffc, 24'hff_fffd, 24'hff_fffe, 24'hff_ffff};
    sizes = '{20'd1, 20'h5_5555, 20'ha_aaaa, 20'hf_ffff};
    providers = '{4, 12, 20, 28};
    order = '{2, 0, 3, 1};

    bulk_fabric(1'b1);
    for (int b = 0; b < 4; b++)
      set_rate(8 + b, 24'h01_0000);
    for (int s = 0; s < 8; s++)
      for (int lane = 0; lane < 2; lane++)
        foreach (providers[b])
          post_credit(32 * s + 24 + lane, providers[b], pack_credit(28'd50_000_000, 3'd0, 1'b1));
    bulk_fabric(1'b0);

    for (int side = 0; side < 2; side++)
      for (int ladder = 0; ladder < 2; ladder++)
        foreach (providers[b]) begin
          for (int i = 0; i < 4; i++)
            sent[i] = best[side][ladder][ladder == 0 ? i : order[i]];
          send_levels(5'(providers[b]), 4'(8 + b), 1'(side), sent[0], sizes[0], sent[1], sizes[1], sent[2], sizes[2],
                      sent[3], sizes[3]);
          drain();
          for (int s = 0; s < 8; s++)
            for (int lane = 0; lane < 2; lane++)
              sb.expect_book(32 * s + 24 + lane, 4, providers[b], best[side][ladder][0], providers[b],
                             best[side][ladder][1], providers[b], best[side][ladder][2], providers[b],
                             best[side][ladder][3]);
        end
  endtask

  // the rebuild in progress keeps the markup it started with, the next one takes the new value
  task automatic markup_during_rebuild();
    longint accepted;
    int request;
    bit [31:0] value;
    int response;
    for (int s = 0; s < 8; s++) begin
      post_credit(32 * s + 5, 12, pack_credit(28'd50_000_000, 3'd5, 1'b1));
      post_credit(32 * s + 29, 12, pack_credit(28'd50_000_000, 3'd5, 1'b1));
    end
    ahb_wait_all();
    set_markup(5, 16'd40);

    send_levels(5'd12, 4'd2, 1'b0, 24'd6000, 20'd10);
    wait_ladders_sent(1000);
    accepted = ladder_edges[$];
    wait_cycles(READ_OFFSET + 12);
    markup_in_rebuild = 1'b1;
    request = ahb_post(1'b1, 16'h0214, 32'd400);
    ahb_wait(request, value, response);
    markup_in_rebuild = 1'b0;
    if (ahb_result_last[request % 256] > accepted + READ_OFFSET + 16 * STEPS - 2 * STEPS)
      fail("bench: the markup write ended too late in the rebuild to be seen");
    drain();
    for (int s = 0; s < 8; s++) begin
      sb.expect_book(32 * s + 5, 1, 12, 5960);
      sb.expect_book(32 * s + 29, 1, 12, 5960);
    end

    send_levels(5'd12, 4'd2, 1'b0, 24'd6000, 20'd10);
    drain();
    for (int s = 0; s < 8; s++)
      sb.expect_book(32 * s + 29, 1, 12, 5600);
  endtask

  task automatic run_norate();
    bit [31:0] value;
    int takers [4];
    takers = '{0, 100, 200, 255};
    bulk_fabric(1'b1);
    foreach (takers[n])
      for (int p = 0; p < 10; p++)
        post_credit(takers[n], p, pack_credit(28'd50_000_000, 3'd0, 1'b1));
    bulk_fabric(1'b0);
    read_register(16'h010C, value);

    // no rate since the reset
    for (int p = 0; p < 3; p++)
      send_levels(5'(p), 4'd3, 1'b0, 24'(9000 - p), 20'd1000);
    drain();
    sb.expect_book(100, 0);

    set_rate(3, 24'h01_0000);
    send_levels(5'd3, 4'd3, 1'b0, 24'd8997, 20'd1000);
    send_levels(5'd4, 4'd3, 1'b0, 24'd8996, 20'd1000);
    drain();
    sb.expect_book(100, 2, 3, 8997, 4, 8996);
    send_levels(5'd0, 4'd3, 1'b0, 24'd9000, 20'd1000);
    drain();
    sb.expect_book(100, 3, 0, 9000, 3, 8997, 4, 8996);

    // a rate of zero drops the next update, stored levels keep their codes
    set_rate(3, 24'd0);
    read_register(16'h010C, value);
    send_levels(5'd5, 4'd3, 1'b0, 24'd9500, 20'd1000);
    drain();
    sb.expect_book(100, 3, 0, 9000, 3, 8997, 4, 8996);

    // core reset clears the rates, with an update offered in the first cycle after it
    set_rate(3, 24'h01_0000);
    core_reset_assert();
    wait_cycles(30);
    send_levels(5'd6, 4'd3, 1'b0, 24'd9100, 20'd1000);
    core_reset_release();
    wait_ports_open(4 * CLEAR_CYCLES);
    drain();
    read_register(16'h010C, value);
    sb.expect_book(100, 0);

    // one taker in every slice, so that a ladder left over from before the reset shows
    for (int slice = 0; slice < 8; slice++)
      for (int p = 0; p < 10; p++)
        post_credit(32 * slice + 4, p, pack_credit(28'd50_000_000, 3'd0, 1'b1));
    ahb_wait_all();
    send_levels(5'd7, 4'd3, 1'b0, 24'd9200, 20'd1000);
    drain();
    sb.expect_book(100, 0);
    set_rate(3, 24'h01_0000);
    send_levels(5'd8, 4'd3, 1'b0, 24'd8000, 20'd1000);
    drain();
    sb.expect_book(100, 1, 8, 8000);
    send_levels(5'd6, 4'd3, 1'b0, 24'd9100, 20'd1000);
    drain();
    for (int slice = 0; slice < 8; slice++)
      sb.expect_book(32 * slice + 4, 2, 6, 9100, 8, 8000);
  endtask

  // fills to one bank of one slice at the full rate during sustained updates
  task automatic run_fill_bank();
    int base;
    int largest;
    int mean_up;
    int fills_before;
    int updates;
    longint start;
    setup_rates_and_markups(0);
    bulk_fabric(1'b1);
    for (int taker = 0; taker < 32; taker++)
      for (int provider = 8; provider < 16; provider++)
        post_credit(taker, provider, pack_credit(28'(rng.range(200_000, 2_000_000)), 3'(rng.below(8)), 1'b1));
    bulk_fabric(1'b0);

    gen_provider_low = 8;
    gen_provider_high = 15;
    gen_size_max = 800_000;
    fill_taker_low = 0;
    fill_taker_high = 31;
    fill_provider_low = 8;
    fill_provider_high = 15;
    fill_notional_high = 20_000;
    fill_interval = 1;
    fill_queue_limit = 2;
    fills_before = fills_accepted;
    base = ladder_edges.size();
    ladder_stream = 1'b1;
    fil_fell = 1'b0;
    fil_low_longest = 0;
    start = cycle;
    wait_cycles(5000);
    fill_interval = 0;
    wait_fills_sent(1000);
    updates = ladder_edges.size() - base;
    if (updates < 20) begin
      fail($sformatf("only %0d updates accepted in 5,000 cycles of fills", updates));
      return;
    end
    largest = interval_figure(base + 8, updates - 9, mean_up);
    $display("fills to one bank: %0d fills in %0d cycles, fil_ready low for %0d cycles at most, update interval largest %0d, mean %0d",
             fills_accepted - fills_before, cycle - start, fil_low_longest, largest, mean_up);
    if (largest > INTERVAL_BOUND)
      fail($sformatf("update interval %0d above %0d with fills at the full rate", largest, INTERVAL_BOUND));
    if (!fil_fell)
      fail("fil_ready never fell with fills to one bank at the full rate");
    if (fil_low_longest > 300)
      fail($sformatf("fil_ready low for %0d cycles with fills to one bank", fil_low_longest));

    // two more updates, then every entry of the bank
    base = ladder_edges.size();
    while (ladder_edges.size() < base + 2)
      @(negedge clk);
    stop_traffic();
    drain();
    bulk_fabric(1'b1);
    for (int taker = 0; taker < 32; taker++)
      for (int provider = 8; provider < 16; provider++)
        void'(ahb_post(1'b0, credit_address(8'(taker), 5'(provider)), 32'd0));
    bulk_fabric(1'b0);
  endtask

  initial begin
    sb = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_ahb = $test$plusargs("trace_ahb");
    spec_hclk = $test$plusargs("spec_hclk");
    rng = new(seed);
    stall_rng = new(seed + 1000);
    noise_rng = new(seed + 2000);
    if (test_name == "")
      test_name = "workload";
    $display("run %s, seed %0d, clk %0.3f ns, W = %0d", test_name, seed, period_ns, W);

    start_run(test_name != "workload");
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "random": run_random();
      "cases": run_cases();
      "stalls": run_stalls();
      "resets": run_resets();
      "ahb": run_ahb();
      "bist": run_bist();
      "screen": run_screen();
      "norate": run_norate();
      "fill_bank": run_fill_bank();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    stop_traffic();
    stall_mode[0] = 0;
    stall_mode[1] = 0;
    drain();
    wait_cycles(64);
    $display("%0d updates, %0d books checked (%0d with credit in doubt), %0d fills", sb.issued, sb.books_checked,
             sb.books_in_doubt, fills_accepted);
    if (sb.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", sb.errors);
    $finish;
  endtask

  // watchdog
  initial begin
    longint limit_ns;
    string name;
    limit_ns = 100_000;
    void'($value$plusargs("test=%s", name));
    if (name == "workload")
      limit_ns = 400_000;
    if (name == "bist")
      limit_ns = 250_000;
    if (name == "ahb")
      limit_ns = 150_000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    $display("ERROR: watchdog, run %s still going after %0d ns", name, limit_ns);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
