module fxagg_credit_port
  import fxagg_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic                                     clk,
  input  logic                                     rst_n,

  // rebuild read
  input  logic                                     rd_request,
  input  logic [CREDIT_ADDR_W-1:0]                 rd_addr,
  input  logic                                     test_sel,

  // table
  input  logic [CREDIT_ENTRIES-1:0]                entry_valid,
  input  logic [CREDIT_ENTRIES-1:0][8:0]           entry_tag,
  input  logic [CREDIT_ENTRIES-1:0][1:0]           entry_known,
  input  logic [CREDIT_ENTRIES-1:0][1:0][31:0]     entry_value,
  input  logic [CREDIT_ENTRIES-1:0]                entry_busy,
  input  logic [CREDIT_ENTRIES-1:0]                entry_touch,
  input  logic [CREDIT_ENTRIES-1:0]                touch_next,

  // merge stage
  input  logic                                     fill_merge,
  input  logic                                     merge_half,
  input  logic [CREDIT_W-1:0]                      merge_amount,
  input  logic                                     allocating,
  input  logic [CREDIT_ENTRIES-1:0]                alloc_entry,
  input  logic [8:0]                               merge_tag,

  // macro
  output logic                                     ce,
  output logic                                     we,
  output logic [CREDIT_ADDR_W-1:0]                 addr,
  output logic [CREDIT_DATA_W-1:0]                 wdata,
  input  logic [CREDIT_DATA_W-1:0]                 rdata,

  // back to the table
  output logic [CREDIT_ENTRIES-1:0]                free,
  output logic [CREDIT_ENTRIES-1:0]                capture,
  output logic [CREDIT_DATA_W-1:0]                 result,
  output logic [CREDIT_ENTRIES-1:0]                in_flight,

  output logic [CREDIT_DATA_W-1:0]                 lane_word
);

  localparam int ENTRIES = CREDIT_ENTRIES;

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
    return bits & (~bits + ENTRIES'(1));
  endfunction

  // entries strictly above the one set in a one-hot vector
  function automatic logic [ENTRIES-1:0] above(input logic [ENTRIES-1:0] onehot);
    logic [ENTRIES-1:0] mask;
    mask[0] = 1'b0;
    for (int e = 1; e < ENTRIES; e++) begin
      mask[e] = mask[e-1] | onehot[e-1];
    end
    return mask;
  endfunction

  // entry state seen from this bank
  logic [ENTRIES-1:0] in_bank;
  logic [ENTRIES-1:0] complete;
  logic [ENTRIES-1:0] rebuild_hit;
  logic [ENTRIES-1:0] write_ok;
  logic [ENTRIES-1:0] read_ok;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_state
    assign in_bank[e] = entry_valid[e] && entry_tag[e][8:7] == BANK;
    assign complete[e] = in_bank[e] && entry_known[e] == 2'b11;
    assign rebuild_hit[e] = in_bank[e] && entry_tag[e][6:0] == rd_addr;
  end

  // a full entry is written only with no access of its word in flight and no
  // merge into it
  assign write_ok = complete & ~entry_busy & ~entry_touch & {ENTRIES{!test_sel}};
  assign read_ok = in_bank & ~complete & ~entry_busy & {ENTRIES{!test_sel}};

  // access choice: the rebuild read always gets the bank, and is turned into
  // the write of its word when that word is full; otherwise the candidate
  // chosen in the previous cycle is written back or read
  logic [ENTRIES-1:0]         candidate;
  logic [ENTRIES-1:0]         in_place;
  logic [ENTRIES-1:0]         candidate_write;
  logic [ENTRIES-1:0]         candidate_read;
  logic [ENTRIES-1:0]         select;
  logic                       written;
  logic                       self_read;
  logic [CREDIT_ADDR_W-1:0]   candidate_addr;

  assign in_place = rd_request ? (rebuild_hit & write_ok) : '0;
  assign candidate_write = rd_request ? '0 : (candidate & write_ok);
  assign candidate_read = rd_request ? '0 : (candidate & read_ok);
  assign written = in_place != '0;
  assign self_read = candidate_read != '0;
  assign free = in_place | candidate_write;
  assign select = rd_request ? rebuild_hit : candidate;

  always_comb begin
    candidate_addr = '0;
    wdata = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      candidate_addr = candidate_addr | ({CREDIT_ADDR_W{candidate[e]}} & entry_tag[e][6:0]);
      wdata = wdata | ({CREDIT_DATA_W{select[e]}} & {entry_value[e][1], entry_value[e][0]});
    end
  end

  assign ce = rd_request || candidate_write != '0 || self_read;
  assign we = rd_request ? written : candidate_write != '0;
  assign addr = rd_request ? rd_addr : candidate_addr;

  // every access in flight also matches an entry that is opened for its word
  // after it was issued
  function automatic logic [ENTRIES-1:0] opened_for(input logic [CREDIT_ADDR_W-1:0] word_addr);
    return (allocating && merge_tag == {BANK, word_addr}) ? alloc_entry : '0;
  endfunction

  // stage 1 holds the macro output, stage 2 the registered word for forwarding
  logic                       s1_valid;
  logic                       s1_write;
  logic [CREDIT_ADDR_W-1:0]   s1_addr;
  logic [ENTRIES-1:0]         s1_match;
  logic [CREDIT_DATA_W-1:0]   s1_wdata;
  logic [ENTRIES-1:0]         s1_match_next;
  logic [ENTRIES-1:0]         s2_match;
  logic [CREDIT_DATA_W-1:0]   s2_word;
  logic [ENTRIES-1:0]         s2_match_next;

  assign s1_match_next = rd_request ? ((written ? '0 : rebuild_hit) | opened_for(rd_addr))
                                    : (self_read ? (candidate_read | opened_for(candidate_addr)) : '0);
  assign s2_match_next = s1_valid ? (s1_match | opened_for(s1_addr)) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_match <= '0;
      s2_match <= '0;
    end else begin
      s1_valid <= rd_request || self_read;
      s1_match <= s1_match_next;
      s2_match <= s2_match_next;
    end
  end

  always_ff @(posedge clk) begin
    s1_write <= rd_request && written;
    s1_addr <= addr;
    s1_wdata <= wdata;
    s2_word <= s1_write ? s1_wdata : rdata;
  end

  assign in_flight = s1_match | s2_match;

  // forwarding
  logic                       s2_hit;
  logic [1:0]                 s2_known;
  logic [1:0][31:0]           s2_value;
  logic                       fill_collides;
  logic [1:0][CREDIT_W-1:0]   extra;

  always_comb begin
    s2_known = '0;
    s2_value = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      s2_known = s2_known | ({2{s2_match[e]}} & entry_known[e]);
      s2_value = s2_value | ({64{s2_match[e]}} & entry_value[e]);
    end
  end

  assign s2_hit = s2_match != '0;
  assign fill_collides = fill_merge && (entry_touch & s2_match) != '0;
  assign extra[0] = (fill_collides && !merge_half) ? merge_amount : '0;
  assign extra[1] = (fill_collides && merge_half) ? merge_amount : '0;

  fxagg_credit_forward u_forward (
    .word   (s2_word),
    .hit    (s2_hit),
    .known  (s2_known),
    .value  (s2_value),
    .extra  (extra),
    .result (result)
  );

  assign capture = s2_match;

  always_ff @(posedge clk) begin
    lane_word <= result;
  end

  // candidate for the next cycle, round robin from the entry after the one
  // last served; a full entry that the merge stage will touch is passed over
  logic [ENTRIES-1:0] rotate_mask;
  logic [ENTRIES-1:0] rotate_now;
  logic [ENTRIES-1:0] served;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] preferred;

  assign served = candidate_write | candidate_read;
  assign rotate_now = served != '0 ? above(served) : rotate_mask;
  assign eligible = in_bank & ~free & ~s1_match_next & ~s2_match_next & ~(complete & touch_next);
  assign preferred = eligible & rotate_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= '0;
      rotate_mask <= '1;
    end else begin
      candidate <= preferred != '0 ? lowest(preferred) : lowest(eligible);
      rotate_mask <= rotate_now;
    end
  end

`ifndef SYNTHESIS
  logic reset_seen;

  fxagg_reset_seen u_reset_seen (.clk(clk), .rst_n(rst_n), .seen(reset_seen));

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0(rebuild_hit));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (free & (s1_match | s2_match)) == '0);
`endif

endmodule
