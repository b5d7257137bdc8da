`timescale 1ns/1ps

module scan_shift_tb;

  // the shift clock, 100 MHz, on every clock port of the netlist
  logic shift_clk = 1'b0;

  always #5 shift_clk = ~shift_clk;

  `include "scan_harness.svh"

  // each chain gets its own pattern: alternating bits, a walking 1, a walking 0, then
  // pseudo-random bits, longer than the chain by MARGIN
  localparam int MARGIN = 512;
  localparam int ALTERNATING = 128;
  localparam int WALKING = 64;

  function automatic int longest();
    int length = 0;
    for (int c = 0; c < CHAINS; c++)
      length = CHAIN_LENGTH[c] > length ? CHAIN_LENGTH[c] : length;
    return length;
  endfunction

  localparam int PATTERN_BITS = longest() + MARGIN;

  bit [CHAINS-1:0] pattern [PATTERN_BITS];

  function automatic void make_pattern();
    for (int c = 0; c < CHAINS; c++) begin
      bit [31:0] lfsr;
      lfsr = 32'h1 + c;
      for (int k = 0; k < PATTERN_BITS; k++) begin
        if (k < ALTERNATING)
          pattern[k][c] = k[0] ^ c[0];
        else if (k < ALTERNATING + WALKING)
          pattern[k][c] = k - ALTERNATING == (7 * c) % WALKING;
        else if (k < ALTERNATING + 2 * WALKING)
          pattern[k][c] = k - ALTERNATING - WALKING != (7 * c) % WALKING;
        else begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          pattern[k][c] = lfsr[0];
        end
      end
    end
  endfunction

  // bit k goes in before shift edge k+1; after e edges chain c shows bit e - length, inverted
  // where the chain inverts. Before that it shows the flops' start state, unknown
  int errors = 0;
  int first_known [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];

  initial begin
    int edges;
    edges = 0;
    for (int c = 0; c < CHAINS; c++) begin
      first_known[c] = -1;
      checked[c] = 0;
      wrong[c] = 0;
    end
    make_pattern();
    chain_in = pattern[0];
    for (int c = 0; c < CHAINS; c++)
      if (CHAIN_TRACED[c])
        $display("chain %0d: %0d flops in the netlist, %s", c, CHAIN_LENGTH[c], CHAIN_INVERTS[c] ? "inverting" : "true");
    while (edges < PATTERN_BITS + longest()) begin
      @(posedge shift_clk);
      edges++;
      @(negedge shift_clk);
      for (int c = 0; c < CHAINS; c++) begin
        logic expected;
        if (!CHAIN_TRACED[c])
          continue;
        if (first_known[c] < 0 && !$isunknown(chain_out[c]))
          first_known[c] = edges;
        if (edges < CHAIN_LENGTH[c] || edges - CHAIN_LENGTH[c] >= PATTERN_BITS)
          continue;
        expected = pattern[edges - CHAIN_LENGTH[c]][c] ^ CHAIN_INVERTS[c];
        checked[c]++;
        if (chain_out[c] !== expected) begin
          wrong[c]++;
          if (wrong[c] <= 5)
            $display("ERROR: chain %0d after %0d shifts: scan_out %b, expected %b (pattern bit %0d)", c, edges,
                     chain_out[c], expected, edges - CHAIN_LENGTH[c]);
        end
      end
      chain_in = edges < PATTERN_BITS ? pattern[edges] : '0;
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (!CHAIN_TRACED[c])
        continue;
      $display("chain %0d: first known bit after %0d shifts, %0d bits checked, %0d wrong", c, first_known[c],
               checked[c], wrong[c]);
      if (first_known[c] != CHAIN_LENGTH[c]) begin
        $display("ERROR: chain %0d shifts out after %0d edges, the netlist holds %0d flops", c, first_known[c],
                 CHAIN_LENGTH[c]);
        errors++;
      end
      if (wrong[c] != 0 || checked[c] != PATTERN_BITS)
        errors++;
    end
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d chains wrong", errors);
    $finish;
  end

endmodule
