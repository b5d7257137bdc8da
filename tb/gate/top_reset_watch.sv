`timescale 1ns/1ps

module top_reset_watch;

  localparam int SLICES = 8;
  localparam int CORE_W = 4;
  localparam int SLICE_W = 18;
  localparam int RESET_EDGE = 5;

  `define SLICE_CONTROLS(s) {fxagg_tb.dut.u_slice``s.upd_release, fxagg_tb.dut.u_slice``s.fil_credit, \
    fxagg_tb.dut.u_slice``s.cfg_done, fxagg_tb.dut.u_slice``s.mem_busy, fxagg_tb.dut.u_slice``s.bist_fail, \
    fxagg_tb.dut.u_slice``s.idle, fxagg_tb.dut.u_slice``s.bk_valid}

  wire [CORE_W-1:0] core = {fxagg_tb.lad_ready, fxagg_tb.fil_ready, fxagg_tb.bk0_valid, fxagg_tb.bk1_valid};
  wire [1:0] fabric = {fxagg_tb.hreadyout, fxagg_tb.hresp};
  wire [SLICES-1:0][SLICE_W-1:0] slices = {`SLICE_CONTROLS(7), `SLICE_CONTROLS(6), `SLICE_CONTROLS(5),
    `SLICE_CONTROLS(4), `SLICE_CONTROLS(3), `SLICE_CONTROLS(2), `SLICE_CONTROLS(1), `SLICE_CONTROLS(0)};

  `undef SLICE_CONTROLS

  function automatic string core_name(int b);
    case (b)
      3: return "lad_ready";
      2: return "fil_ready";
      1: return "bk0_valid";
      default: return "bk1_valid";
    endcase
  endfunction

  function automatic string slice_name(int s, int b);
    string port;
    if (b == 17) port = "upd_release";
    else if (b == 16) port = "fil_credit";
    else if (b == 15) port = "cfg_done";
    else if (b == 14) port = "mem_busy";
    else if (b >= 2) port = $sformatf("bist_fail[%0d]", b - 2);
    else if (b == 1) port = "idle";
    else port = "bk_valid";
    return $sformatf("u_slice%0d.%s", s, port);
  endfunction

  // core and slice controls are watched from E5 of the first core reset, where the specification
  // has every core register cleared, and the AHB controls from the first hclk edge that samples
  // hresetn low; both watches then run to the end, through later resets
  int core_edges = 0;
  bit fabric_reset_seen = 1'b0;
  longint core_cycles = 0;
  longint fabric_cycles = 0;
  longint unknown_core = 0;
  longint unknown_fabric = 0;
  longint unknown_slice = 0;
  int reports = 0;
  int core_resets = 0;
  int fabric_resets = 0;

  function automatic void report(string name, logic value, string clock, longint count);
    reports++;
    if (reports <= 20)
      $display("ERROR: %s is %b at %s cycle %0d after reset", name, value, clock, count);
  endfunction

  always @(posedge fxagg_tb.clk)
    if (fxagg_tb.rst_n === 1'b0 && core_edges < RESET_EDGE)
      core_edges++;

  always @(posedge fxagg_tb.hclk)
    if (fxagg_tb.hresetn === 1'b0)
      fabric_reset_seen = 1'b1;

  always @(negedge fxagg_tb.rst_n)
    core_resets++;

  always @(negedge fxagg_tb.hresetn)
    fabric_resets++;

  always @(negedge fxagg_tb.clk) begin
    if (core_edges >= RESET_EDGE) begin
      core_cycles++;
      for (int b = 0; b < CORE_W; b++)
        if ($isunknown(core[b])) begin
          unknown_core++;
          report(core_name(b), core[b], "clk", core_cycles);
        end
      for (int s = 0; s < SLICES; s++)
        for (int b = 0; b < SLICE_W; b++)
          if ($isunknown(slices[s][b])) begin
            unknown_slice++;
            report(slice_name(s, b), slices[s][b], "clk", core_cycles);
          end
    end
  end

  always @(negedge fxagg_tb.hclk) begin
    if (fabric_reset_seen) begin
      fabric_cycles++;
      if ($isunknown(fabric[1])) begin
        unknown_fabric++;
        report("hreadyout", fabric[1], "hclk", fabric_cycles);
      end
      if ($isunknown(fabric[0])) begin
        unknown_fabric++;
        report("hresp", fabric[0], "hclk", fabric_cycles);
      end
    end
  end

  final begin
    $display("reset watch: %0d more core resets, %0d more fabric resets; %0d clk cycles watched with %0d unknown core and %0d unknown slice controls, %0d hclk cycles with %0d unknown AHB controls",
             core_resets, fabric_resets, core_cycles, unknown_core, unknown_slice, fabric_cycles, unknown_fabric);
    if (core_cycles == 0 || fabric_cycles == 0)
      $display("RESET WATCH FAIL: nothing watched");
    else if (reports == 0)
      $display("RESET WATCH PASS");
    else
      $display("RESET WATCH FAIL: %0d unknown values", reports);
  end

endmodule
