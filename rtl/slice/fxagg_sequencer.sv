module fxagg_sequencer
  import fxagg_pkg::HEADER_W, fxagg_pkg::SEQUENCE_W, fxagg_pkg::CREDIT_ADDR_W, fxagg_pkg::BANKS, fxagg_pkg::LADDER_ADDR_W;
#(
  parameter int PROVIDERS_PER_CYCLE = fxagg_pkg::PROVIDERS_PER_CYCLE
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     mem_busy,

  // update register
  input  logic                     upd_waiting,
  input  logic [HEADER_W-1:0]      upd_header,
  output logic                     upd_take,
  output logic                     upd_release,

  // book FIFO reservation at a taker pair's first read
  input  logic                     book_room,
  output logic                     book_reserve,
  output logic [3:0]               book_taker_pair,
  output logic [3:0]               book_pair,
  output logic                     book_side,
  output logic [SEQUENCE_W-1:0]    book_sequence,

  // credit reads
  output logic                     rd_valid,
  output logic [CREDIT_ADDR_W-1:0] rd_addr,
  output logic [BANKS-1:0]         rd_banks,

  // step control, with the credit read
  output logic                     step_first,
  output logic                     step_last,
  output logic                     step_side,
  output logic                     step_rebuild,
  output logic [2:0]               step_provider,

  // ladder access, one cycle after the credit read
  output logic [BANKS-1:0]         lad_ce,
  output logic [BANKS-1:0]         lad_we,
  output logic [LADDER_ADDR_W-1:0] lad_addr,

  output logic                     busy
);

  import fxagg_pkg::*;

  localparam int WIDTH = PROVIDERS_PER_CYCLE;
  localparam int STEPS = PROVIDERS / WIDTH;
  localparam int GROUPS = BANKS / WIDTH;
  localparam int STEP_W = $clog2(STEPS);
  localparam logic [BANKS-1:0] GROUP_BANKS = BANKS'((1 << WIDTH) - 1);

  // rebuild state
  logic                  active;
  logic                  starting;
  logic [3:0]            taker_pair;
  logic [STEP_W-1:0]     step;
  logic [HEADER_W-1:0]   header;
  logic [HEADER_W-1:0]   current;

  // a rebuild that starts from idle reads in the same cycle, with the header
  // taken straight from the update
  assign starting = !active && upd_waiting && !mem_busy;
  assign current = active ? header : upd_header;

  logic [4:0]            provider;
  logic [3:0]            pair;
  logic                  side;
  logic [SEQUENCE_W-1:0] sequence_number;

  assign provider = current[4:0];
  assign pair = current[8:5];
  assign side = current[9];
  assign sequence_number = current[15:10];

  // step decode
  logic             group;
  logic [2:0]       provider_low;
  logic [BANKS-1:0] banks;
  logic [BANKS-1:0] write_banks;
  logic             last_step;
  logic             advance;
  logic             done;

  if (GROUPS == 1) begin : g_one_group
    assign group = 1'b0;
    assign provider_low = step[2:0];
  end else begin : g_two_groups
    assign group = step[0];
    assign provider_low = step[3:1];
  end

  assign banks = GROUP_BANKS << (group * WIDTH);

  // the updated provider's ladder is written in place of taker pair 0's read of it
  assign write_banks = (taker_pair == 4'd0 && provider_low == provider[2:0]) ? (banks & (BANKS'(1) << provider[4:3])) : '0;

  // step and taker pair wrap to zero at the end of a rebuild, so a new one starts from zero
  assign last_step = step == STEP_W'(STEPS - 1);
  assign advance = (active || starting) && (step != '0 || book_room);
  assign done = advance && last_step && taker_pair == 4'd15;
  assign upd_take = starting || (done && upd_waiting && !mem_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (upd_take) begin
      active <= 1'b1;
    end else if (done) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taker_pair <= '0;
      step <= '0;
    end else if (advance) begin
      if (last_step) begin
        step <= '0;
        taker_pair <= taker_pair + 4'd1;
      end else begin
        step <= step + STEP_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (upd_take) begin
      header <= upd_header;
    end
  end

  // book reservation
  assign book_reserve = advance && step == '0;
  assign book_taker_pair = taker_pair;
  assign book_pair = pair;
  assign book_side = side;
  assign book_sequence = sequence_number;

  // credit read and step control
  logic [LADDER_ADDR_W-1:0] read_lad_addr;
  logic [BANKS-1:0]         read_write_banks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_banks <= '0;
      read_write_banks <= '0;
    end else begin
      rd_valid <= advance;
      rd_banks <= advance ? banks : '0;
      read_write_banks <= advance ? write_banks : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      rd_addr <= {taker_pair, provider_low};
      read_lad_addr <= {provider_low, pair, side};
      step_first <= step == '0;
      step_last <= last_step;
      step_side <= side;
      step_rebuild <= taker_pair == 4'd0 && step == '0;
      step_provider <= provider_low;
    end
  end

  // ladder access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lad_ce <= '0;
      lad_we <= '0;
      upd_release <= 1'b0;
    end else begin
      lad_ce <= rd_banks;
      lad_we <= read_write_banks;
      upd_release <= lad_we != '0;
    end
  end

  always_ff @(posedge clk) begin
    lad_addr <= read_lad_addr;
  end

  assign busy = active || rd_valid || lad_ce != '0 || upd_release;

  if (WIDTH != 2 && WIDTH != 4) begin : g_width_check
    $error("PROVIDERS_PER_CYCLE must be 2 or 4");
  end

`ifndef SYNTHESIS
  logic reset_seen;

  fxagg_reset_seen u_reset_seen (.clk(clk), .rst_n(rst_n), .seen(reset_seen));

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) upd_take |-> upd_waiting);
`endif

endmodule
