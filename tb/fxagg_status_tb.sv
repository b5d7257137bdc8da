`timescale 1ns/1ps

// The bridge alone, with its core_status bits landing apart in time within a clk cycle, as
// routing skew brings them, while STATUS is read on every hclk edge. A BIST run ends: STATUS
// goes from busy (0x03) to done with the run's pass flag (0x0d or 0x05). Every read must show
// one of the two words, and the new one once the lag given in fxagg interfaces has passed.
module fxagg_status_tb;

  localparam int TRIALS = 96;
  localparam real CLK_PERIOD_NS = 0.833;
  localparam real HCLK_PERIOD_NS = 2.0;
  localparam real HCLK_START_NS = 0.3;
  localparam real STATUS_LAG_NS = 40.0;

  // bit 1 (busy), bit 2 (done) and bit 3 (pass) after the clk edge, in ns
  localparam real LAND_BUSY_NS = 0.020;
  localparam real LAND_DONE_NS = 0.080;
  localparam real LAND_PASS_NS = 0.380;

  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b1;
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #(HCLK_START_NS);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
    end
  end

  logic hresetn = 1'b0;
  logic reading = 1'b0;
  logic [4:0] core_status = '0;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic req;
  logic [2:0] req_kind;
  logic [12:0] req_index;
  logic req_write;
  logic [31:0] req_wdata;

  fxagg_ahb_bridge dut (
    .hclk(hclk),
    .hresetn(hresetn),
    .clk(clk),
    .hsel(reading),
    .htrans(reading ? 2'b10 : 2'b00),
    .hwrite(1'b0),
    .hsize(3'd2),
    .haddr(16'h0008),
    .hwdata(32'd0),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .req(req),
    .req_kind(req_kind),
    .req_index(req_index),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .ack(1'b0),
    .ack_busy(1'b0),
    .ack_err(1'b0),
    .ack_rdata(32'd0),
    .core_status(core_status)
  );

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 10)
      $display("ERROR: %s", text);
  endfunction

  initial begin
    real change_ns;
    real read_ns;
    real latest_ns;
    bit [4:0] old_word;
    bit [4:0] new_word;
    bit [31:0] value;
    bit seen_new;
    int spread_hits;

    latest_ns = 0.0;
    spread_hits = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      old_word = 5'b00011;
      new_word = trial % 2 == 0 ? 5'b01101 : 5'b00101;
      @(negedge hclk);
      hresetn = 1'b0;
      reading = 1'b0;
      core_status = old_word;
      repeat (2)
        @(negedge hclk);
      hresetn = 1'b1;
      repeat (40)
        @(negedge hclk);
      reading = 1'b1;
      @(posedge hclk);
      @(posedge hclk);
      if (hrdata != 32'(old_word))
        fail($sformatf("trial %0d: STATUS reads 0x%02h before the change, not 0x%02h", trial, hrdata, old_word));

      // the change, on a clk edge whose phase against hclk moves from trial to trial
      repeat (1 + trial % 7)
        @(posedge clk);
      change_ns = $realtime;
      fork
        #(LAND_BUSY_NS) core_status[1] = new_word[1];
        #(LAND_DONE_NS) core_status[2] = new_word[2];
        #(LAND_PASS_NS) core_status[3] = new_word[3];
      join_none
      if ($floor((change_ns + LAND_PASS_NS - HCLK_START_NS - HCLK_PERIOD_NS / 2.0) / HCLK_PERIOD_NS)
          != $floor((change_ns + LAND_DONE_NS - HCLK_START_NS - HCLK_PERIOD_NS / 2.0) / HCLK_PERIOD_NS))
        spread_hits++;

      // each read shows on the edge after its address phase
      seen_new = 1'b0;
      repeat (48) begin
        @(posedge hclk);
        read_ns = $realtime - HCLK_PERIOD_NS;
        value = hrdata;
        if (value != 32'(old_word) && value != 32'(new_word))
          fail($sformatf("trial %0d: STATUS 0x%02h read %.3f ns after the change, between 0x%02h and 0x%02h",
                         trial, value, read_ns - change_ns, old_word, new_word));
        if (value[2] && value[3] != new_word[3])
          fail($sformatf("trial %0d: bist_done with bist_pass %0d, the run's is %0d", trial, value[3], new_word[3]));
        if (value == 32'(new_word))
          seen_new = 1'b1;
        else if (seen_new)
          fail($sformatf("trial %0d: STATUS back to 0x%02h after showing 0x%02h", trial, value, new_word));
        else if (read_ns - change_ns > latest_ns)
          latest_ns = read_ns - change_ns;
        if (!seen_new && read_ns >= change_ns + STATUS_LAG_NS)
          fail($sformatf("trial %0d: STATUS still 0x%02h %.3f ns after the change", trial, value, read_ns - change_ns));
      end
      reading = 1'b0;
    end

    if (spread_hits == 0)
      fail("no hclk edge fell between the landing of bist_done and bist_pass");
    $display("status crossing: %0d trials, %0d with an hclk edge inside the spread, old word last read %.3f ns after the change",
             TRIALS, spread_hits, latest_ns);
    if (errors == 0) begin
      $display("STATUS CROSSING PASS");
    end else begin
      $error("STATUS CROSSING FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
