`timescale 1ns/1ps

module slice_gate_tb;
  import fxagg_pkg::*;

  localparam int CONTROL_W = 17;
  localparam int CLEAR_LIMIT = 400;
  localparam int BIST_LIMIT = 45_000;

  // spec figures of one BIST run
  localparam int BIST_BUSY_CYCLES = 39_174;

  logic clk = 1'b0;
  longint cycle = 0;

  always begin
    #0.4165 clk = 1'b1;
    cycle++;
    #0.4165 clk = 1'b0;
  end

  // inputs, driven on the falling edge
  logic              rst_n = 1'b0;
  logic              upd_valid = 1'b0;
  logic [NORM_W-1:0] upd_data = '0;
  logic              fil_valid = 1'b0;
  logic [37:0]       fil_data = '0;
  logic              cfg_valid = 1'b0;
  logic [1:0]        cfg_op = '0;
  logic [9:0]        cfg_addr = '0;
  logic [31:0]       cfg_wdata = '0;
  logic              bist_start = 1'b0;
  logic              bist_check = 1'b0;
  logic              bk_ready = 1'b0;
  logic              scan_en = 1'b0;
  logic [1:0]        scan_in = '0;

  typedef struct packed {
    logic              upd_release;
    logic              fil_credit;
    logic              cfg_done;
    logic [31:0]       cfg_rdata;
    logic              mem_busy;
    logic [11:0]       bist_fail;
    logic              idle;
    logic              bk_valid;
    logic [BOOK_W-1:0] bk_data;
  } outputs_t;

  // the RTL ties scan_out low, the netlist has its chains stitched, so it is left out
  outputs_t reference;
  outputs_t gate;
  logic [1:0] reference_scan_out;
  logic [1:0] gate_scan_out;

  fxagg_slice u_reference (
    .clk(clk), .rst_n(rst_n),
    .upd_valid(upd_valid), .upd_data(upd_data), .upd_release(reference.upd_release),
    .fil_valid(fil_valid), .fil_data(fil_data), .fil_credit(reference.fil_credit),
    .cfg_valid(cfg_valid), .cfg_op(cfg_op), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_done(reference.cfg_done), .cfg_rdata(reference.cfg_rdata),
    .bist_start(bist_start), .bist_check(bist_check), .mem_busy(reference.mem_busy),
    .bist_fail(reference.bist_fail), .idle(reference.idle),
    .bk_valid(reference.bk_valid), .bk_ready(bk_ready), .bk_data(reference.bk_data),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(reference_scan_out)
  );

  fxagg_slice_gate u_gate (
    .clk(clk), .rst_n(rst_n),
    .upd_valid(upd_valid), .upd_data(upd_data), .upd_release(gate.upd_release),
    .fil_valid(fil_valid), .fil_data(fil_data), .fil_credit(gate.fil_credit),
    .cfg_valid(cfg_valid), .cfg_op(cfg_op), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_done(gate.cfg_done), .cfg_rdata(gate.cfg_rdata),
    .bist_start(bist_start), .bist_check(bist_check), .mem_busy(gate.mem_busy),
    .bist_fail(gate.bist_fail), .idle(gate.idle),
    .bk_valid(gate.bk_valid), .bk_ready(bk_ready), .bk_data(gate.bk_data),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(gate_scan_out)
  );

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR: cycle %0d: %s", cycle, text);
  endfunction

  // control outputs, one bit each, in the order of the names below
  function automatic logic [CONTROL_W-1:0] controls(outputs_t value);
    return {value.upd_release, value.fil_credit, value.cfg_done, value.mem_busy, value.bist_fail, value.idle,
            value.bk_valid};
  endfunction

  function automatic string control_name(int bit_index);
    if (bit_index == 16) return "upd_release";
    if (bit_index == 15) return "fil_credit";
    if (bit_index == 14) return "cfg_done";
    if (bit_index == 13) return "mem_busy";
    if (bit_index >= 2) return $sformatf("bist_fail[%0d]", bit_index - 2);
    if (bit_index == 1) return "idle";
    return "bk_valid";
  endfunction

  // watch from the first edge that samples rst_n low: controls must be 0 or 1, a book or a read
  // answer must be known while it is valid, and the netlist must give what the RTL gives
  bit watching = 1'b0;
  longint checked_cycles = 0;
  int unknown_cycles [CONTROL_W];
  longint mismatches = 0;

  always @(negedge clk) begin
    if (watching) begin
      logic [CONTROL_W-1:0] value;
      checked_cycles++;
      value = controls(gate);
      for (int b = 0; b < CONTROL_W; b++) begin
        if ($isunknown(value[b])) begin
          if (unknown_cycles[b] == 0)
            fail($sformatf("%s is %b after reset", control_name(b), value[b]));
          unknown_cycles[b]++;
        end
      end
      if (gate.bk_valid === 1'b1 && $isunknown(gate.bk_data))
        fail($sformatf("bk_data has unknown bits with bk_valid: %h", gate.bk_data));
      if (gate.cfg_done === 1'b1 && $isunknown(gate.cfg_rdata))
        fail($sformatf("cfg_rdata has unknown bits with cfg_done: %h", gate.cfg_rdata));
      for (int b = 0; b < $bits(outputs_t); b++) begin
        if (!$isunknown(reference[b]) && gate[b] !== reference[b]) begin
          if (mismatches == 0)
            fail($sformatf("netlist differs from the RTL in output bit %0d: outputs %h, RTL %h", b, gate, reference));
          mismatches++;
          break;
        end
      end
    end
  end

  always @(posedge clk)
    if (rst_n === 1'b0)
      watching <= 1'b1;

  bit upd_free = 1'b1;
  int fill_credits = FILL_SLOTS;
  bit cfg_waiting = 1'b0;

  // reset, as the slice sees it from the top's distribution: synchronous, a few cycles long
  task automatic reset_slice(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    upd_valid = 1'b0;
    fil_valid = 1'b0;
    cfg_valid = 1'b0;
    bist_start = 1'b0;
    repeat (cycles)
      @(negedge clk);
    rst_n = 1'b1;
    upd_free = 1'b1;
    fill_credits = FILL_SLOTS;
    cfg_waiting = 1'b0;
  endtask

  task automatic wait_clear(string after);
    longint start = cycle;
    while (gate.mem_busy !== 1'b0) begin
      @(negedge clk);
      if (cycle > start + CLEAR_LIMIT) begin
        fail($sformatf("mem_busy still high %0d cycles after %s", CLEAR_LIMIT, after));
        return;
      end
    end
    $display("clear after %s ended after %0d cycles", after, cycle - start);
  endtask

  task automatic wait_idle(int limit);
    longint start = cycle;
    while (gate.idle !== 1'b1) begin
      @(negedge clk);
      if (cycle > start + limit) begin
        fail($sformatf("idle still low after %0d cycles", limit));
        return;
      end
    end
  endtask

  // traffic under the slice's port rules: one update while the register is free, fills within
  // the credits, one configuration request at a time
  longint updates_sent = 0;
  longint fills_sent = 0;
  longint configs_sent = 0;
  longint books_taken = 0;
  longint reads_checked = 0;
  bit [31:0] credit_written [1024];

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if (gate.upd_release === 1'b1)
        upd_free = 1'b1;
      if (gate.fil_credit === 1'b1)
        fill_credits++;
      if (gate.bk_valid === 1'b1 && bk_ready)
        books_taken++;
    end
  end

  function automatic logic [NORM_W-1:0] random_update();
    logic [NORM_W-1:0] data;
    data[15:0] = 16'($urandom);
    for (int level = 0; level < LEVELS; level++) begin
      data[16 + 64 * level +: 24] = 24'($urandom_range(24'h10_0000, 24'h90_0000));
      data[40 + 64 * level +: 20] = 20'($urandom_range(0, 4) == 0 ? 0 : $urandom_range(1, 500_000));
      data[60 + 64 * level +: 20] = 20'($urandom_range(1, 900_000));
    end
    return data;
  endfunction

  task automatic send_config(bit [1:0] op, bit [9:0] addr, bit [31:0] wdata);
    cfg_valid = 1'b1;
    cfg_op = op;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_waiting = 1'b1;
    configs_sent++;
    if (op == OP_CREDIT_WRITE)
      credit_written[addr] = wdata;
  endtask

  task automatic traffic(int cycles, int update_percent, int fill_percent, int config_percent);
    repeat (cycles) begin
      @(negedge clk);
      upd_valid = 1'b0;
      fil_valid = 1'b0;
      cfg_valid = 1'b0;
      bk_ready = $urandom_range(0, 99) < 70;
      if (cfg_waiting && gate.cfg_done === 1'b1) begin
        cfg_waiting = 1'b0;
        if (cfg_op == OP_CREDIT_READ)
          reads_checked++;
      end
      if (rst_n !== 1'b1 || gate.mem_busy !== 1'b0)
        continue;
      if (upd_free && $urandom_range(0, 99) < update_percent) begin
        upd_valid = 1'b1;
        upd_data = random_update();
        upd_free = 1'b0;
        updates_sent++;
      end
      if (fill_credits > 0 && $urandom_range(0, 99) < fill_percent) begin
        fil_valid = 1'b1;
        fil_data = {28'($urandom_range(1, 40_000)), 5'($urandom), 5'($urandom)};
        fill_credits--;
        fills_sent++;
      end
      if (!cfg_waiting && $urandom_range(0, 99) < config_percent) begin
        case ($urandom_range(0, 2))
          0: send_config(OP_MARKUP, 10'($urandom_range(0, 7)), 32'($urandom_range(0, 80)));
          1: send_config(OP_CREDIT_WRITE, 10'($urandom),
                         {1'b1, 3'($urandom), 28'($urandom_range(100_000, 3_000_000))});
          default: send_config(OP_CREDIT_READ, 10'($urandom), '0);
        endcase
      end
    end
    @(negedge clk);
    upd_valid = 1'b0;
    fil_valid = 1'b0;
    cfg_valid = 1'b0;
  endtask

  task automatic drain();
    bk_ready = 1'b1;
    wait_idle(5000);
    @(negedge clk);
    cfg_waiting = 1'b0;
  endtask

  // the reset check: idle, configuration, traffic, a core reset in the middle of traffic, more
  // traffic and idle again
  task automatic run_reset();
    reset_slice(4);
    wait_clear("the first reset");
    wait_idle(100);
    traffic(64, 0, 0, 0);
    for (int tier = 0; tier < 8; tier++) begin
      @(negedge clk);
      send_config(OP_MARKUP, 10'(tier), 32'($urandom_range(0, 60)));
      @(negedge clk);
      cfg_valid = 1'b0;
      while (gate.cfg_done !== 1'b1)
        @(negedge clk);
      cfg_waiting = 1'b0;
    end
    traffic(1500, 20, 10, 3);
    reset_slice(3);
    wait_clear("a reset during traffic");
    traffic(1500, 20, 10, 3);
    drain();
    traffic(200, 0, 0, 0);
    $display("traffic: %0d updates, %0d fills, %0d configuration requests (%0d reads), %0d books taken",
             updates_sent, fills_sent, configs_sent, reads_checked, books_taken);
    if (books_taken == 0)
      fail("no book came out");
  endtask

  // BIST, a normal run and a flag check, each timed from bist_start to mem_busy falling
  task automatic bist_run(bit check);
    longint start;
    @(negedge clk);
    bist_start = 1'b1;
    bist_check = check;
    start = cycle;
    @(negedge clk);
    bist_start = 1'b0;
    bist_check = 1'b0;
    if (gate.mem_busy !== 1'b1)
      fail("mem_busy did not rise the cycle after bist_start");
    while (gate.mem_busy !== 1'b0) begin
      @(negedge clk);
      if (cycle > start + BIST_LIMIT) begin
        fail("BIST did not end");
        return;
      end
    end
    $display("BIST (flag check %0d): mem_busy high for %0d cycles, bist_fail %03h", check, cycle - start - 1,
             gate.bist_fail);
    if (cycle - start - 1 != BIST_BUSY_CYCLES)
      fail($sformatf("BIST kept mem_busy high for %0d cycles, not %0d", cycle - start - 1, BIST_BUSY_CYCLES));
    if (gate.bist_fail !== (check ? 12'hfff : 12'h000))
      fail($sformatf("bist_fail is %03h after %s", gate.bist_fail, check ? "the flag check" : "a normal run"));
  endtask

  task automatic run_bist();
    reset_slice(4);
    wait_clear("reset");
    wait_idle(100);
    macro_counting = 1'b1;
    bist_run(1'b0);
    macro_counting = 1'b0;
    traffic(20, 0, 0, 0);
    bist_run(1'b1);
    traffic(20, 0, 0, 0);
  endtask

  // per-macro access counts of the first march, from the macros bound below
  bit macro_counting = 1'b0;
  int macros_counted = 0;
  event report_macros;

  bind fakeram_256x128 macro_counter #(.DEPTH(256)) u_counter (.clk(clk), .ce_in(ce_in), .we_in(we_in));
  bind fakeram7_128x64 macro_counter #(.DEPTH(128)) u_counter (.clk(clk), .ce_in(ce_in), .we_in(we_in));

  function automatic void macro_report(string name, int depth, int accesses, int writes);
    int reads_expected;
    int writes_expected;
    int backgrounds;
    int width;
    width = depth == LADDER_DEPTH ? LADDER_DATA_W : CREDIT_DATA_W;
    backgrounds = $clog2(width) + 1;
    reads_expected = backgrounds * (6 * depth + 2 * width);
    writes_expected = backgrounds * (11 * depth + 2 * width) + depth;
    macros_counted++;
    $display("%s: %0d reads, %0d writes", name, accesses - writes, writes);
    if (accesses - writes != reads_expected || writes != writes_expected)
      fail($sformatf("%s: %0d reads and %0d writes in the march and clear, expected %0d and %0d", name,
                     accesses - writes, writes, reads_expected, writes_expected));
  endfunction

  string test_name = "reset";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("slice gate run %s", test_name);
    case (test_name)
      "reset": run_reset();
      "bist": run_bist();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    watching = 1'b0;
    if (test_name == "bist") begin
      -> report_macros;
      #1;
      if (macros_counted != 24)
        fail($sformatf("%0d macros counted, expected 12 in the netlist and 12 in the RTL", macros_counted));
    end
    for (int b = 0; b < CONTROL_W; b++)
      if (unknown_cycles[b] != 0)
        $display("%s unknown in %0d of %0d cycles", control_name(b), unknown_cycles[b], checked_cycles);
    $display("%0d cycles watched from the first reset edge, %0d with the netlist differing from the RTL",
             checked_cycles, mismatches);
    if (errors == 0)
      $display("GATE PASS");
    else
      $display("GATE FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200_000;
    fail("watchdog");
    $display("GATE FAIL: watchdog");
    $finish;
  end

endmodule

module macro_counter #(
  parameter int DEPTH = 256
) (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  int accesses = 0;
  int writes = 0;

  always @(posedge clk) begin
    if (slice_gate_tb.macro_counting && ce_in === 1'b1) begin
      accesses++;
      if (we_in === 1'b1)
        writes++;
    end
  end

  always @(slice_gate_tb.report_macros)
    slice_gate_tb.macro_report($sformatf("%m"), DEPTH, accesses, writes);

endmodule
