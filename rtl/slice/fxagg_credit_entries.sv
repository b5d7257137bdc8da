module fxagg_credit_entries
  import fxagg_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  // fill queue head
  input  logic                                     fill_valid,
  input  logic [SLICE_FILL_W-1:0]                  fill_data,
  output logic                                     fill_take,

  // credit operations
  input  logic                                     op_valid,
  input  logic                                     op_write,
  input  logic [9:0]                               op_addr,
  input  logic [31:0]                              op_wdata,
  output logic                                     op_done,
  output logic [31:0]                              op_rdata,

  // bank ports
  input  logic [BANKS-1:0][CREDIT_ENTRIES-1:0]     port_free,
  input  logic [BANKS-1:0][CREDIT_ENTRIES-1:0]     port_capture,
  input  logic [BANKS-1:0][CREDIT_DATA_W-1:0]      port_result,

  // table
  output logic [CREDIT_ENTRIES-1:0]                entry_valid,
  output logic [CREDIT_ENTRIES-1:0][8:0]           entry_tag,
  output logic [CREDIT_ENTRIES-1:0][1:0]           entry_known,
  output logic [CREDIT_ENTRIES-1:0][1:0][31:0]     entry_value,
  output logic [CREDIT_ENTRIES-1:0]                entry_touch,
  output logic [CREDIT_ENTRIES-1:0]                touch_next,

  // merge stage
  output logic                                     fill_merge,
  output logic                                     merge_half,
  output logic [CREDIT_W-1:0]                      merge_amount,
  output logic                                     allocating,
  output logic [CREDIT_ENTRIES-1:0]                alloc_entry,
  output logic [8:0]                               merge_tag,

  output logic                                     idle
);

  localparam int ENTRIES = CREDIT_ENTRIES;
  localparam int COUNT_W = $clog2(ENTRIES + 1);

  typedef enum logic [1:0] {
    KIND_FILL,
    KIND_LOAD,
    KIND_READ
  } kind_t;

  typedef enum logic [2:0] {
    OP_IDLE,
    OP_PENDING,
    OP_MERGING,
    OP_WAITING,
    OP_DONE
  } op_state_t;

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
    return bits & (~bits + ENTRIES'(1));
  endfunction

  // a word is tagged {bank, taker pair, provider[2:0]}, and the taker's low bit picks the half
  function automatic logic [8:0] tag_of(input logic [3:0] taker_pair, input logic [4:0] provider);
    return {provider[4:3], taker_pair, provider[2:0]};
  endfunction

  // credit operation register
  op_state_t          op_state;
  logic               op_is_write;
  logic [9:0]         op_address;
  logic [31:0]        op_data;
  logic [ENTRIES-1:0] wait_entry;
  logic               wait_half;

  always_ff @(posedge clk) begin
    if (op_valid) begin
      op_is_write <= op_write;
      op_address <= op_addr;
      op_data <= op_wdata;
    end
  end

  // lookup source: a pending credit operation goes ahead of the fills
  logic        source_valid;
  logic        source_is_op;
  kind_t       source_kind;
  logic [8:0]  source_tag;
  logic        source_half;
  logic [31:0] source_value;

  always_comb begin
    if (op_state == OP_PENDING) begin
      source_valid = 1'b1;
      source_is_op = 1'b1;
      source_kind = op_is_write ? KIND_LOAD : KIND_READ;
      source_tag = tag_of(op_address[9:6], op_address[4:0]);
      source_half = op_address[5];
      source_value = op_data;
    end else begin
      source_valid = fill_valid;
      source_is_op = 1'b0;
      source_kind = KIND_FILL;
      source_tag = tag_of(fill_data[4:1], fill_data[9:5]);
      source_half = fill_data[0];
      source_value = {{(32-CREDIT_W){1'b0}}, fill_data[37:10]};
    end
  end

  // merge stage registers
  logic               merge_valid;
  kind_t              merge_kind;
  logic [31:0]        merge_value;
  logic [ENTRIES-1:0] merge_hit;
  logic [ENTRIES-1:0] merge_alloc;

  // lookup, against the table as it will stand after this cycle
  logic [ENTRIES-1:0] freeing;
  logic [ENTRIES-1:0] lookup_hit;
  logic [ENTRIES-1:0] open_entries;
  logic [ENTRIES-1:0] alloc_pick;
  logic [COUNT_W-1:0] free_count;
  logic [COUNT_W-1:0] free_now;
  logic               admit;

  always_comb begin
    freeing = '0;
    for (int b = 0; b < BANKS; b++) begin
      freeing = freeing | port_free[b];
    end
  end

  assign allocating = merge_valid && merge_alloc != '0;
  assign alloc_entry = merge_alloc;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_lookup
    assign lookup_hit[e] = (entry_valid[e] && !freeing[e] && entry_tag[e] == source_tag)
                        || (merge_alloc[e] && merge_tag == source_tag);
  end

  always_comb begin
    free_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_count = free_count + COUNT_W'(!entry_valid[e]);
    end
  end

  // entries freed in this cycle are not counted until the next
  assign free_now = free_count - COUNT_W'(allocating);
  assign open_entries = ~entry_valid & ~merge_alloc;
  assign alloc_pick = lowest(open_entries);

  always_comb begin
    admit = 1'b0;
    if (source_valid) begin
      if (lookup_hit != '0) begin
        admit = 1'b1;
      end else if (source_is_op) begin
        admit = free_now != '0;
      end else begin
        admit = free_now > COUNT_W'(CREDIT_AHB_ENTRIES);
      end
    end
  end

  assign fill_take = admit && !source_is_op;
  assign touch_next = admit ? lookup_hit : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_hit <= '0;
      merge_alloc <= '0;
    end else begin
      merge_valid <= admit;
      merge_hit <= admit ? lookup_hit : '0;
      merge_alloc <= (admit && lookup_hit == '0) ? alloc_pick : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      merge_kind <= source_kind;
      merge_tag <= source_tag;
      merge_half <= source_half;
      merge_value <= source_value;
    end
  end

  // merge arithmetic: one adder, adding a fill to a pending decrement or
  // taking it from a known credit with a floor at zero
  logic [ENTRIES-1:0]  merge_target;
  logic                merge_load;
  logic                merge_known;
  logic [CREDIT_W-1:0] merge_operand;
  logic [CREDIT_W:0]   merge_addend;
  logic [CREDIT_W:0]   merge_total;
  logic [CREDIT_W-1:0] merge_result;

  assign merge_target = merge_hit | merge_alloc;
  assign fill_merge = merge_valid && merge_kind == KIND_FILL;
  assign merge_load = merge_valid && merge_kind == KIND_LOAD;
  assign merge_amount = merge_value[CREDIT_W-1:0];
  assign entry_touch = merge_hit;

  always_comb begin
    merge_known = 1'b0;
    merge_operand = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      merge_known = merge_known | (merge_hit[e] & entry_known[e][merge_half]);
      merge_operand = merge_operand | ({CREDIT_W{merge_hit[e]}} & entry_value[e][merge_half][CREDIT_W-1:0]);
    end
  end

  assign merge_addend = merge_known ? ~{1'b0, merge_amount} : {1'b0, merge_amount};
  assign merge_total = {1'b0, merge_operand} + merge_addend + (CREDIT_W+1)'(merge_known);

  always_comb begin
    if (!merge_total[CREDIT_W]) begin
      merge_result = merge_total[CREDIT_W-1:0];
    end else if (merge_known) begin
      merge_result = '0;
    end else begin
      merge_result = '1;
    end
  end

  // entry array
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                     capture_hit;
    logic [CREDIT_DATA_W-1:0] capture_word;

    always_comb begin
      capture_hit = 1'b0;
      capture_word = '0;
      for (int b = 0; b < BANKS; b++) begin
        capture_hit = capture_hit | port_capture[b][e];
        capture_word = capture_word | ({CREDIT_DATA_W{port_capture[b][e]}} & port_result[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
      end else begin
        entry_valid[e] <= (entry_valid[e] && !freeing[e]) || merge_alloc[e];
      end
    end

    always_ff @(posedge clk) begin
      if (merge_alloc[e]) begin
        entry_tag[e] <= merge_tag;
      end
    end

    // a load wins over a capture in the same cycle, and a capture already
    // holds a fill merged into the same half
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic load_here;
      logic fill_here;
      logic capture_here;

      assign load_here = merge_load && merge_target[e] && merge_half == 1'(h);
      assign fill_here = fill_merge && merge_target[e] && merge_half == 1'(h);
      assign capture_here = capture_hit && !entry_known[e][h];

      always_ff @(posedge clk) begin
        entry_known[e][h] <= load_here || capture_here || (entry_known[e][h] && !merge_alloc[e]);
      end

      always_ff @(posedge clk) begin
        if (load_here) begin
          entry_value[e][h] <= merge_value;
        end else if (capture_here) begin
          entry_value[e][h] <= capture_word[32*h +: 32];
        end else if (fill_here) begin
          entry_value[e][h][CREDIT_W-1:0] <= merge_result;
        end else if (merge_alloc[e]) begin
          entry_value[e][h] <= '0;
        end
      end
    end
  end

  // credit operation sequence; a read waits until its half is known
  logic        wait_known;
  logic [31:0] wait_value;

  always_comb begin
    wait_known = 1'b0;
    wait_value = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      wait_known = wait_known | (wait_entry[e] & entry_known[e][wait_half]);
      wait_value = wait_value | ({32{wait_entry[e]}} & entry_value[e][wait_half]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_state <= OP_IDLE;
      wait_entry <= '0;
    end else begin
      case (op_state)
        OP_IDLE: begin
          if (op_valid) begin
            op_state <= OP_PENDING;
          end
        end
        OP_PENDING: begin
          if (admit) begin
            op_state <= OP_MERGING;
          end
        end
        OP_MERGING: begin
          if (merge_kind == KIND_READ) begin
            op_state <= OP_WAITING;
            wait_entry <= merge_target;
          end else begin
            op_state <= OP_DONE;
          end
        end
        OP_WAITING: begin
          if (wait_known) begin
            op_state <= OP_DONE;
            wait_entry <= '0;
          end
        end
        default: begin
          op_state <= op_valid ? OP_PENDING : OP_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (op_state == OP_MERGING) begin
      wait_half <= merge_half;
    end
  end

  always_ff @(posedge clk) begin
    if (op_state == OP_WAITING && wait_known) begin
      op_rdata <= wait_value;
    end
  end

  assign op_done = op_state == OP_DONE;
  assign idle = entry_valid == '0 && !merge_valid && op_state == OP_IDLE;

`ifndef SYNTHESIS
  logic reset_seen;

  fxagg_reset_seen u_reset_seen (.clk(clk), .rst_n(rst_n), .seen(reset_seen));

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) op_valid |-> op_state == OP_IDLE || op_state == OP_DONE);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (freeing & (merge_hit | merge_alloc)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) source_valid |-> $onehot0(lookup_hit));
`endif

endmodule
