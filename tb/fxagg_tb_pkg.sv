package fxagg_tb_pkg;

  localparam int W = fxagg_pkg::PROVIDERS_PER_CYCLE;
  localparam int STEPS = 32 / W;

  // earliest edge of the first credit read after the update's acceptance (port register 1,
  // normalizer 4, broadcast trunk and slice input register 2, read issue 1). The scoreboard takes
  // it as a lower bound, which stays safe if the top's pipeline grows. The latency run finds the
  // actual edge from the measured first-book latency less BOOK_AFTER_READ, which the slice and
  // the egress fix (seven more reads, macro and forwarding 3, screen to merge 5, book FIFO 1,
  // offer register, row chain and egress register 3).
  localparam int READ_OFFSET = 8;
  localparam int BOOK_AFTER_READ = 19;
  localparam int FILL_VISIBLE = 6;

  localparam int SLOTS = 32;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam int REPORT_LIMIT = 100;
  localparam int KIND_LIMIT = 5;

  typedef struct {
    bit        load;
    bit [7:0]  taker;
    bit [4:0]  provider;
    bit [31:0] value;
    longint    first;
    longint    sure;
    int        id;
  } credit_op_t;

  typedef struct {
    bit [23:0] price;
    bit [19:0] size;
    bit [4:0]  provider;
    bit [1:0]  index;
    bit        certain;
    bit        taken;
  } quote_t;

  function automatic bit [19:0] notional_code(bit [19:0] size, bit [23:0] rate, bit rate_valid);
    longint exact;
    longint mantissa;
    if (size == 0)
      return 20'd0;
    if (!rate_valid)
      return 20'hfffff;
    exact = (longint'(size) * longint'(rate) + 65535) >> 16;
    if (exact >= (64'd1 << 28))
      return 20'hfffff;
    for (int e = 0; e < 16; e++) begin
      mantissa = (exact + (64'd1 << e) - 1) >> e;
      if (mantissa < 65536)
        return {4'(e), 16'(mantissa)};
    end
    return 20'hfffff;
  endfunction

  function automatic longint notional_value(bit [19:0] code);
    return longint'(code[15:0]) << code[19:16];
  endfunction

  function automatic bit [23:0] marked_price(bit [23:0] price, bit [15:0] markup, bit side);
    longint sum;
    if (side == 1'b0)
      return (price > 24'(markup)) ? price - 24'(markup) : 24'd0;
    sum = longint'(price) + longint'(markup);
    return (sum > 64'hff_ffff) ? 24'hff_ffff : 24'(sum);
  endfunction

  // true when a ranks ahead of b
  function automatic bit ranks_before(quote_t a, quote_t b, bit side);
    if (a.price != b.price)
      return side ? (a.price < b.price) : (a.price > b.price);
    if (a.provider != b.provider)
      return a.provider < b.provider;
    return a.index < b.index;
  endfunction

  function automatic int read_step(bit [4:0] provider);
    if (W == 4)
      return int'(provider[2:0]);
    return 2 * int'(provider[2:0]) + int'(provider[4]);
  endfunction

  function automatic bit [191:0] pack_ladder(bit [4:0] provider, bit [3:0] pair, bit side, bit [5:0] sequence_number,
                                             bit [23:0] price[4], bit [19:0] size[4]);
    bit [191:0] data;
    data = '0;
    data[4:0] = provider;
    data[8:5] = pair;
    data[9] = side;
    data[15:10] = sequence_number;
    for (int i = 0; i < 4; i++) begin
      data[16 + 44 * i +: 24] = price[i];
      data[40 + 44 * i +: 20] = size[i];
    end
    return data;
  endfunction

  function automatic bit [63:0] pack_fill(bit [7:0] taker, bit [4:0] provider, bit [27:0] notional);
    return {23'd0, notional, provider, taker};
  endfunction

  function automatic bit [31:0] pack_credit(bit [27:0] remaining, bit [2:0] tier, bit enable);
    return {enable, tier, remaining};
  endfunction

  function automatic bit [15:0] credit_address(bit [7:0] taker, bit [4:0] provider);
    return 16'h8000 | {1'b0, taker, provider, 2'b00};
  endfunction

  function automatic string book_text(bit [223:0] book);
    string text;
    text = $sformatf("taker %0d pair %0d side %0d count %0d seq %0d", book[7:0], book[11:8], book[12], book[15:13], book[21:16]);
    for (int i = 0; i < 4; i++)
      if (book[28 + 49 * i +: 49] != '0)
        text = {text, $sformatf(" [p%0d %0d x %0d]", book[72 + 49 * i +: 5], book[28 + 49 * i +: 24], book[52 + 49 * i +: 20])};
    return text;
  endfunction

  class fxagg_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9e37_79b9 ^ 32'(seed * 32'h0001_0003);
      if (state == 0)
        state = 1;
      repeat (8) void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class fxagg_scoreboard;
    bit [23:0] rate [16];
    bit        rate_valid [16];
    bit [15:0] markup [8];
    bit [63:0] ladder [32][16][2][4];
    bit [31:0] credit [256][32];
    credit_op_t ops [$];
    int        next_op_id;

    // updates in flight, slot = serial % SLOTS
    int        issued;
    int        retired;
    bit [5:0]  upd_sequence [SLOTS];
    bit [3:0]  upd_pair [SLOTS];
    bit        upd_side [SLOTS];
    longint    upd_accepted [SLOTS];
    bit [63:0] upd_level [SLOTS][32][4];
    bit [15:0] upd_markup [SLOTS][8];
    int        upd_books [SLOTS];
    int        next_serial [256];

    bit [223:0] last_book [256];
    bit [223:0] last_expected;
    bit        last_ambiguous;
    longint    read_hold;
    longint    books_checked;
    longint    books_in_doubt;
    int        errors;
    int        shown;
    int        printed [string];
    int        lines_printed;
    int        kind_limit;

    function new();
      errors = 0;
      lines_printed = 0;
      shown = REPORT_LIMIT;
      kind_limit = KIND_LIMIT;
      if ($value$plusargs("errors_shown=%d", shown))
        kind_limit = shown;
      books_checked = 0;
      books_in_doubt = 0;
      issued = 0;
      retired = 0;
      next_op_id = 0;
      read_hold = NEVER;
      for (int t = 0; t < 256; t++) begin
        next_serial[t] = 0;
        last_book[t] = '0;
      end
      for (int s = 0; s < SLOTS; s++)
        upd_books[s] = 0;
      core_reset();
    endfunction

    // each kind of message, told apart by its first words, is printed a few times only
    function bit worth_printing(string text);
      string kind;
      int cut;
      cut = 0;
      while (cut < text.len() && cut < 24 && !(text[cut] inside {["0":"9"]}))
        cut++;
      kind = text.substr(0, cut - 1);
      if (!printed.exists(kind))
        printed[kind] = 0;
      printed[kind]++;
      if (printed[kind] == kind_limit + 1)
        $display("ERROR: further messages starting \"%s\" are counted only", kind);
      if (printed[kind] > kind_limit || lines_printed >= shown)
        return 1'b0;
      lines_printed++;
      return 1'b1;
    endfunction

    function void error(string text);
      errors++;
      if (worth_printing(text))
        $display("ERROR: %s", text);
    endfunction

    function void report(string text, longint when);
      errors++;
      if (worth_printing(text))
        $display("ERROR: %s (at %0.3f ns, edge %0d)", text, $realtime, when);
    endfunction

    // hand check of the last book of one taker, where -1 leaves a field unchecked
    function void expect_book(int taker, int count, int provider0 = -1, int price0 = -1, int provider1 = -1,
                              int price1 = -1, int provider2 = -1, int price2 = -1, int provider3 = -1,
                              int price3 = -1);
      bit [223:0] book;
      int provider [4];
      int price [4];
      book = last_book[taker];
      provider = '{provider0, provider1, provider2, provider3};
      price = '{price0, price1, price2, price3};
      if (int'(book[15:13]) != count) begin
        error($sformatf("taker %0d: %0d levels, expected %0d: %s", taker, book[15:13], count, book_text(book)));
        return;
      end
      for (int i = 0; i < 4; i++) begin
        if (provider[i] >= 0 && int'(book[72 + 49 * i +: 5]) != provider[i])
          error($sformatf("taker %0d level %0d: provider %0d, expected %0d: %s", taker, i, book[72 + 49 * i +: 5],
                          provider[i], book_text(book)));
        if (price[i] >= 0 && int'(book[28 + 49 * i +: 24]) != price[i])
          error($sformatf("taker %0d level %0d: price %0d, expected %0d: %s", taker, i, book[28 + 49 * i +: 24],
                          price[i], book_text(book)));
      end
    endfunction

    // state
    function void clear_memories();
      foreach (ladder[p, q, s, i])
        ladder[p][q][s][i] = '0;
      foreach (credit[t, p])
        credit[t][p] = '0;
      ops.delete();
    endfunction

    function void discard_updates();
      for (int t = 0; t < 256; t++)
        next_serial[t] = issued;
      retired = issued;
    endfunction

    function void core_reset();
      for (int p = 0; p < 16; p++) begin
        rate[p] = '0;
        rate_valid[p] = 1'b0;
      end
      for (int t = 0; t < 8; t++)
        markup[t] = '0;
      clear_memories();
      discard_updates();
    endfunction

    function void write_rate(int pair, bit [31:0] value);
      rate[pair] = value[23:0];
      rate_valid[pair] = value[23:0] != 0;
    endfunction

    function void write_markup(int tier, bit [31:0] value);
      markup[tier] = value[15:0];
    endfunction

    function int outstanding();
      int count;
      count = 0;
      for (int t = 0; t < 256; t++)
        count += issued - next_serial[t];
      return count;
    endfunction

    // ladder port
    function void ladder_accepted(bit [191:0] data, longint when);
      bit [4:0] provider;
      bit [3:0] pair;
      bit side;
      int slot;
      provider = data[4:0];
      pair = data[8:5];
      side = data[9];
      for (int i = 0; i < 4; i++) begin
        bit [19:0] size;
        size = data[40 + 44 * i +: 20];
        ladder[provider][pair][side][i] = {notional_code(size, rate[pair], rate_valid[pair]), size, data[16 + 44 * i +: 24]};
      end
      if (issued - retired >= SLOTS)
        error($sformatf("more than %0d updates in flight", SLOTS));
      slot = issued % SLOTS;
      upd_sequence[slot] = data[15:10];
      upd_pair[slot] = pair;
      upd_side[slot] = side;
      upd_accepted[slot] = when;
      upd_books[slot] = 0;
      for (int p = 0; p < 32; p++)
        for (int i = 0; i < 4; i++)
          upd_level[slot][p][i] = ladder[p][pair][side][i];
      for (int t = 0; t < 8; t++)
        upd_markup[slot][t] = markup[t];
      issued++;
    endfunction

    function longint accepted_edge(int serial);
      return upd_accepted[serial % SLOTS];
    endfunction

    // credit operations
    function void fill_accepted(bit [63:0] data, longint when);
      credit_op_t op;
      op.load = 1'b0;
      op.taker = data[7:0];
      op.provider = data[12:8];
      op.value = {4'd0, data[40:13]};
      op.first = when;
      op.sure = when + FILL_VISIBLE;
      op.id = next_op_id++;
      ops.push_back(op);
    endfunction

    function int load_issued(bit [7:0] taker, bit [4:0] provider, bit [31:0] value, longint when);
      credit_op_t op;
      op.load = 1'b1;
      op.taker = taker;
      op.provider = provider;
      op.value = value;
      op.first = when;
      op.sure = NEVER;
      op.id = next_op_id++;
      ops.push_back(op);
      return op.id;
    endfunction

    function void load_finished(int id, longint when, bit taken);
      foreach (ops[n])
        if (ops[n].id == id) begin
          if (taken)
            ops[n].sure = when;
          else
            ops.delete(n);
          return;
        end
    endfunction

    // fold the operations that every pending and later read must see
    function void fold(longint now);
      longint oldest;
      oldest = now + 1;
      if (retired < issued)
        oldest = upd_accepted[retired % SLOTS];
      while (ops.size() != 0) begin
        if (ops[0].sure > read_hold)
          break;
        if (ops[0].load ? ops[0].sure >= oldest : ops[0].sure > oldest + READ_OFFSET)
          break;
        credit[ops[0].taker][ops[0].provider] = applied(ops[0], credit[ops[0].taker][ops[0].provider]);
        void'(ops.pop_front());
      end
    endfunction

    static function bit [31:0] applied(credit_op_t op, bit [31:0] entry);
      if (op.load)
        return op.value;
      if (entry[27:0] > op.value[27:0])
        return {entry[31:28], entry[27:0] - op.value[27:0]};
      return {entry[31:28], 28'd0};
    endfunction

    // bounds of one taker's remaining credit for each provider. A fill is certain when it
    // came 6 cycles before the read, a load when its response came before the update, and
    // either is absent when it came after the result left.
    function void credit_bounds(bit [7:0] taker, longint read_edge[32], longint accepted, longint left_edge,
                                output bit [31:0] entry[32], output longint low[32], output longint high[32]);
      for (int p = 0; p < 32; p++) begin
        entry[p] = credit[taker][p];
        low[p] = entry[p][27:0];
        high[p] = entry[p][27:0];
      end
      foreach (ops[n]) begin
        credit_op_t op;
        op = ops[n];
        if (op.taker != taker || op.first >= left_edge)
          continue;
        if (op.load ? op.sure < accepted : op.sure <= read_edge[op.provider]) begin
          if (op.load) begin
            entry[op.provider] = op.value;
            low[op.provider] = op.value[27:0];
            high[op.provider] = op.value[27:0];
          end else begin
            low[op.provider] = (low[op.provider] > op.value) ? low[op.provider] - op.value : 0;
            high[op.provider] = (high[op.provider] > op.value) ? high[op.provider] - op.value : 0;
          end
        end else if (op.load) begin
          if (op.value[31:28] != entry[op.provider][31:28])
            error($sformatf("bench: load of taker %0d provider %0d changes tier or enable while in doubt", taker, op.provider));
          if (op.value[27:0] < low[op.provider])
            low[op.provider] = op.value[27:0];
          if (op.value[27:0] > high[op.provider])
            high[op.provider] = op.value[27:0];
        end else begin
          low[op.provider] = (low[op.provider] > op.value) ? low[op.provider] - op.value : 0;
        end
      end
    endfunction

    // expected book of one taker for one update, given the book's edge at the port. Levels
    // in doubt count when the seen book holds them, so the result is the best four of the
    // certain survivors and of those doubtful ones that the seen book shows.
    function bit [223:0] expected_book(int serial, bit [7:0] taker, longint left_edge, bit [223:0] seen,
                                       output bit ambiguous);
      int slot;
      int count;
      longint read_edge [32];
      bit [31:0] entry [32];
      longint low [32];
      longint high [32];
      quote_t candidate [$];
      quote_t best [4];
      bit [223:0] book;
      bit side;

      slot = serial % SLOTS;
      side = upd_side[slot];
      for (int p = 0; p < 32; p++)
        read_edge[p] = upd_accepted[slot] + READ_OFFSET + int'(taker[4:1]) * STEPS + read_step(5'(p));
      credit_bounds(taker, read_edge, upd_accepted[slot], left_edge, entry, low, high);

      ambiguous = 1'b0;
      for (int p = 0; p < 32; p++) begin
        if (!entry[p][31])
          continue;
        for (int i = 0; i < 4; i++) begin
          bit [63:0] level;
          longint value;
          quote_t quote;
          level = upd_level[slot][p][i];
          if (level[43:24] == 0 || level[63:44] == 20'hfffff)
            continue;
          value = notional_value(level[63:44]);
          if (value > high[p])
            continue;
          quote.price = marked_price(level[23:0], upd_markup[slot][entry[p][30:28]], side);
          quote.size = level[43:24];
          quote.provider = 5'(p);
          quote.index = 2'(i);
          quote.certain = value <= low[p];
          quote.taken = 1'b0;
          if (!quote.certain)
            ambiguous = 1'b1;
          candidate.push_back(quote);
        end
      end

      // doubtful levels that the seen book shows
      for (int j = 0; j < 4; j++) begin
        bit found;
        if (j >= int'(seen[15:13]))
          break;
        found = 1'b0;
        foreach (candidate[n])
          if (!found && !candidate[n].taken && candidate[n].provider == seen[72 + 49 * j +: 5] &&
              candidate[n].price == seen[28 + 49 * j +: 24] && candidate[n].size == seen[52 + 49 * j +: 20]) begin
            candidate[n].taken = 1'b1;
            found = 1'b1;
          end
      end

      count = 0;
      foreach (candidate[n]) begin
        int place;
        if (!candidate[n].certain && !candidate[n].taken)
          continue;
        place = (count < 4) ? count : 4;
        while (place > 0 && ranks_before(candidate[n], best[place - 1], side)) begin
          if (place < 4)
            best[place] = best[place - 1];
          place--;
        end
        if (place < 4)
          best[place] = candidate[n];
        if (count < 4)
          count++;
      end

      book = '0;
      book[7:0] = taker;
      book[11:8] = upd_pair[slot];
      book[12] = side;
      book[15:13] = 3'(count);
      book[21:16] = upd_sequence[slot];
      for (int j = 0; j < count; j++) begin
        book[28 + 49 * j +: 24] = best[j].price;
        book[52 + 49 * j +: 20] = best[j].size;
        book[72 + 49 * j +: 5] = best[j].provider;
      end
      return book;
    endfunction

    // returns the serial of the book's update, or -1
    function int book_taken(int port, bit [223:0] data, longint when);
      bit [7:0] taker;
      int serial;
      int slot;
      bit ambiguous;
      bit [223:0] expected;

      taker = data[7:0];
      books_checked++;
      last_book[taker] = data;
      if (int'(taker[7]) != port)
        error($sformatf("book of taker %0d left on bk%0d at edge %0d", taker, port, when));
      if (next_serial[taker] >= issued) begin
        error($sformatf("unexpected book at edge %0d on bk%0d: %s", when, port, book_text(data)));
        return -1;
      end
      serial = next_serial[taker];
      next_serial[taker]++;
      slot = serial % SLOTS;

      expected = expected_book(serial, taker, when, data, ambiguous);
      last_expected = expected;
      last_ambiguous = ambiguous;
      if (ambiguous)
        books_in_doubt++;
      if (data != expected) begin
        string doubt;
        doubt = "";
        if (ambiguous)
          doubt = ", credit in doubt";
        error($sformatf("book at edge %0d on bk%0d, update %0d accepted at edge %0d%s\n  seen     %s\n  expected %s",
                        when, port, serial, upd_accepted[slot], doubt, book_text(data), book_text(expected)));
      end

      upd_books[slot]++;
      while (retired < issued && upd_books[retired % SLOTS] == 256)
        retired++;
      return serial;
    endfunction

    // a fill accepted 6 cycles before the address phase is in, one after the response is not
    function void credit_read(bit [7:0] taker, bit [4:0] provider, bit [31:0] data, longint first, longint last);
      longint read_edge [32];
      bit [31:0] entry [32];
      longint low [32];
      longint high [32];
      for (int p = 0; p < 32; p++)
        read_edge[p] = first;
      credit_bounds(taker, read_edge, first + 1, last, entry, low, high);
      if (data[31:28] != entry[provider][31:28] || data[27:0] < low[provider] || data[27:0] > high[provider])
        error($sformatf("CREDIT read of taker %0d provider %0d at edge %0d gave %08h, expected %08h with remaining %0d to %0d",
                        taker, provider, first, data, entry[provider], low[provider], high[provider]));
    endfunction

    function bit [31:0] credit_now(bit [7:0] taker, bit [4:0] provider);
      bit [31:0] entry;
      entry = credit[taker][provider];
      foreach (ops[n])
        if (ops[n].taker == taker && ops[n].provider == provider)
          entry = applied(ops[n], entry);
      return entry;
    endfunction
  endclass

endpackage
