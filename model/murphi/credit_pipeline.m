-- credit buffer pipeline, one rule per clock cycle
--
-- One bank with two words, two entries (one kept for AHB operations), a fill
-- queue of two and the top's fill credits. Registers are named as in the RTL:
-- the bank stages s1 (macro output) and s2 (output register, forwarding), the
-- merge stage, the AHB operation register, the read wait and the bank's
-- candidate hint. Only half 0 of word 0 carries data, as in the message model.
-- The rebuild sequencer reads word 0, then word 1, then leaves at least one
-- cycle before it reads word 0 again, or stays idle, or stops for good.

const
  ENTRIES: 2;
  WORDS: 2;
  KEPT: 1;
  FILL_SLOTS: 2;
  CREDIT_MAX: 2;
  AGE_BOUND: 10;
  WAIT_BOUND: 10;

type
  entry_t: 0..ENTRIES-1;
  word_t: 0..WORDS-1;
  half_t: 0..1;
  credit_t: 0..CREDIT_MAX;
  onehot_t: array [entry_t] of boolean;

  value_t: record
    credit: credit_t;
    attr: boolean;
  end;

  half_state_t: record
    known: boolean;
    value: value_t;
    decrement: credit_t;
  end;

  entry_rec_t: record
    valid: boolean;
    tag: word_t;
    half: array [half_t] of half_state_t;
  end;

  access_t: enum { REBUILD_READ, REBUILD_WRITE, SELF_READ };

  stage_t: record
    valid: boolean;
    kind: access_t;
    word: word_t;
    match: onehot_t;
    data: value_t;
  end;

  op_t: enum { OP_FILL, OP_LOAD, OP_READ };

  merge_t: record
    valid: boolean;
    kind: op_t;
    word: word_t;
    half: half_t;
    hit: onehot_t;
    alloc: onehot_t;
  end;

  fill_t: record
    word: word_t;
    half: half_t;
  end;

  ahb_t: enum { AHB_IDLE, AHB_PENDING, AHB_MERGING, AHB_WAITING, AHB_DONE };

  -- inputs of one cycle
  fill_in_t: enum { NO_FILL, FILL };
  op_in_t: enum { NO_OP, LOAD, READ };

var
  memory: value_t;
  truth: value_t;
  entry: array [entry_t] of entry_rec_t;
  s1: stage_t;
  s2: stage_t;
  merge: merge_t;
  queue: array [0..FILL_SLOTS-1] of fill_t;
  queue_count: 0..FILL_SLOTS;
  credits: 0..FILL_SLOTS;
  credit_pulse: boolean;
  ahb: ahb_t;
  ahb_kind: op_t;
  ahb_word: word_t;
  ahb_half: half_t;
  wait_entry: onehot_t;
  candidate: onehot_t;
  rotate: entry_t;
  next_word: word_t;
  gap: boolean;
  no_rebuild: boolean;
  age: array [entry_t] of 0..AGE_BOUND;
  ahb_wait: 0..WAIT_BOUND;

-- values

function loaded_value(): value_t;
var v: value_t;
begin
  v.credit := CREDIT_MAX;
  v.attr := true;
  return v;
end;

function reduce(c: credit_t): credit_t;
begin
  if c = 0 then
    return 0;
  end;
  return c - 1;
end;

function grow(c: credit_t): credit_t;
begin
  if c = CREDIT_MAX then
    return CREDIT_MAX;
  end;
  return c + 1;
end;

-- extra is a fill merged in the same cycle into the same half
function forward(h: half_state_t; m: value_t; extra: credit_t): value_t;
var v: value_t;
begin
  if h.known then
    return h.value;
  end;
  v.attr := m.attr;
  if m.credit > h.decrement + extra then
    v.credit := m.credit - h.decrement - extra;
  else
    v.credit := 0;
  end;
  return v;
end;

function tracked(w: word_t; h: half_t): boolean;
begin
  return w = 0 & h = 0;
end;

-- tables

function complete(e: entry_t): boolean;
begin
  return entry[e].valid & entry[e].half[0].known & entry[e].half[1].known;
end;

function none(m: onehot_t): boolean;
begin
  return forall e: entry_t do !m[e] endforall;
end;

function no_entry(): onehot_t;
var m: onehot_t;
begin
  for e: entry_t do
    m[e] := false;
  end;
  return m;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.kind;
  undefine s.word;
  s.match := no_entry();
  undefine s.data;
end;

procedure clear_merge(var m: merge_t);
begin
  m.valid := false;
  undefine m.kind;
  undefine m.word;
  undefine m.half;
  m.hit := no_entry();
  m.alloc := no_entry();
end;

procedure open(e: entry_t; w: word_t);
begin
  entry[e].valid := true;
  entry[e].tag := w;
  for h: half_t do
    entry[e].half[h].known := false;
    undefine entry[e].half[h].value;
    if tracked(w, h) then
      entry[e].half[h].decrement := 0;
    else
      undefine entry[e].half[h].decrement;
    end;
  end;
end;

procedure drop(e: entry_t);
begin
  entry[e].valid := false;
  undefine entry[e].tag;
  undefine entry[e].half;
  age[e] := 0;
end;

function coherent(): boolean;
var v: value_t;
begin
  v := memory;
  for e: entry_t do
    if entry[e].valid & entry[e].tag = 0 then
      v := forward(entry[e].half[0], memory, 0);
    end;
  end;
  return v = truth;
end;

function matches_ok(s: stage_t): boolean;
begin
  if !s.valid then
    return none(s.match);
  end;
  return forall e: entry_t do
    s.match[e] = (entry[e].valid & entry[e].tag = s.word)
  endforall;
end;

startstate "reset"
begin
  memory.credit := CREDIT_MAX;
  memory.attr := false;
  truth := memory;
  for e: entry_t do
    drop(e);
  end;
  clear_stage(s1);
  clear_stage(s2);
  clear_merge(merge);
  undefine queue;
  queue_count := 0;
  credits := FILL_SLOTS;
  credit_pulse := false;
  ahb := AHB_IDLE;
  undefine ahb_kind;
  undefine ahb_word;
  undefine ahb_half;
  wait_entry := no_entry();
  candidate := no_entry();
  rotate := 0;
  next_word := 0;
  gap := false;
  no_rebuild := false;
  ahb_wait := 0;
end;

rule "rebuild stops for good"
  !no_rebuild
==>
begin
  no_rebuild := true;
end;

-- A fill into half 1 works the control exactly as one into half 0 of the same
-- word, and so does an AHB read of word 1 half 1, so the inputs leave them out.
ruleset rebuild: boolean;
        fill_in: fill_in_t; fill_word: word_t; fill_half: half_t;
        op_in: op_in_t; op_word: word_t; op_half: half_t do
rule "clock"
  (!rebuild | (!no_rebuild & !gap)) &
  fill_half = 0 &
  (fill_in = FILL | fill_word = 0) &
  (fill_in = NO_FILL | credits > 0) &
  (op_in != NO_OP | (op_word = 0 & op_half = 0)) &
  (op_in != READ | op_word = 0 | op_half = 0) &
  (op_in = NO_OP | ahb = AHB_IDLE)
==>
var
  touch, busy, hit, freeing, capture_en, lookup_hit, alloc_next, eligible, merged: onehot_t;
  extra: credit_t;
  expected: value_t;
  s1_next, s2_next: stage_t;
  merge_next: merge_t;
  word: word_t;
  target: entry_t;
  found, allocating, have_source, admit, from_fill, from_input, wrote: boolean;
  free_now: 0..ENTRIES;
  result: value_t;
  source: fill_t;
  source_kind: op_t;
  old_truth: value_t;
  respond, placed, served: boolean;
  served_entry: entry_t;
begin
  old_truth := truth;

  -- entry flags for this cycle
  for e: entry_t do
    touch[e] := merge.valid & merge.hit[e];
    busy[e] := (s1.valid & s1.match[e]) | (s2.valid & s2.match[e]);
    freeing[e] := false;
    capture_en[e] := false;
  end;

  -- bank port: the rebuild read always gets the bank
  clear_stage(s1_next);
  served := false;
  wrote := false;
  if rebuild then
    word := next_word;
    for e: entry_t do
      hit[e] := entry[e].valid & entry[e].tag = word;
      if hit[e] & complete(e) & !touch[e] & !busy[e] then
        freeing[e] := true;
        wrote := true;
        if word = 0 then
          memory := entry[e].half[0].value;
        end;
      end;
    end;
    s1_next.valid := true;
    s1_next.word := word;
    if wrote then
      s1_next.kind := REBUILD_WRITE;
    else
      s1_next.kind := REBUILD_READ;
      s1_next.match := hit;
    end;
    if word = 0 then
      s1_next.data := memory;
    end;
    if word = 1 then
      next_word := 0;
      gap := true;
    else
      next_word := 1;
    end;
  else
    gap := false;
    for e: entry_t do
      if candidate[e] & entry[e].valid then
        if complete(e) & !busy[e] & !touch[e] then
          served := true;
          served_entry := e;
          freeing[e] := true;
          if entry[e].tag = 0 then
            memory := entry[e].half[0].value;
          end;
        elsif !complete(e) & !busy[e] then
          served := true;
          served_entry := e;
          s1_next.valid := true;
          s1_next.kind := SELF_READ;
          s1_next.word := entry[e].tag;
          s1_next.match[e] := true;
          if entry[e].tag = 0 then
            s1_next.data := memory;
          end;
        end;
      end;
    end;
  end;

  -- forwarding stage, with a fill merged into the same half in this cycle
  -- taken as a third operand
  if s2.valid then
    found := false;
    for e: entry_t do
      if s2.match[e] then
        assert !found "two entries match one access";
        found := true;
        assert entry[e].valid & entry[e].tag = s2.word "access matches a stale entry";
        extra := 0;
        if touch[e] & merge.kind = OP_FILL & merge.half = 0 then
          extra := 1;
        end;
        if s2.word = 0 then
          result := forward(entry[e].half[0], s2.data, extra);
          expected := old_truth;
          if !entry[e].half[0].known & extra = 1 then
            expected.credit := reduce(expected.credit);
          end;
        end;
        capture_en[e] := true;
      end;
    end;
    if !found then
      if s2.kind = SELF_READ then
        error "self read data with no entry";
      end;
      if s2.word = 0 then
        result := s2.data;
        expected := old_truth;
      end;
    end;
    if s2.kind != SELF_READ & s2.word = 0 then
      assert result = expected "rebuild read returned a wrong credit word";
    end;
  end;

  -- AHB read answered from a known half
  respond := false;
  if ahb = AHB_WAITING then
    for e: entry_t do
      if wait_entry[e] then
        assert entry[e].valid & entry[e].tag = ahb_word "AHB read lost its entry";
        if entry[e].half[ahb_half].known then
          respond := true;
          if tracked(ahb_word, ahb_half) then
            assert entry[e].half[0].value = old_truth "AHB read returned a wrong credit entry";
          end;
        end;
      end;
    end;
  end;

  -- lookup for the next merge
  allocating := merge.valid & none(merge.hit);
  free_now := 0;
  for e: entry_t do
    if !entry[e].valid then
      free_now := free_now + 1;
    end;
  end;
  if allocating then
    free_now := free_now - 1;
  end;
  have_source := false;
  from_fill := false;
  from_input := false;
  if ahb = AHB_PENDING then
    have_source := true;
    source.word := ahb_word;
    source.half := ahb_half;
    source_kind := ahb_kind;
  elsif queue_count > 0 then
    have_source := true;
    from_fill := true;
    source := queue[0];
    source_kind := OP_FILL;
  elsif fill_in = FILL then
    have_source := true;
    from_fill := true;
    from_input := true;
    source.word := fill_word;
    source.half := fill_half;
    source_kind := OP_FILL;
  end;

  clear_merge(merge_next);
  admit := false;
  if have_source then
    for e: entry_t do
      lookup_hit[e] := (entry[e].valid & !freeing[e] & entry[e].tag = source.word) |
                       (allocating & merge.alloc[e] & merge.word = source.word);
    end;
    alloc_next := no_entry();
    placed := false;
    for e: entry_t do
      if !placed & !entry[e].valid & !(allocating & merge.alloc[e]) then
        alloc_next[e] := true;
        placed := true;
      end;
    end;
    if !none(lookup_hit) then
      admit := true;
    elsif source_kind = OP_FILL then
      admit := free_now > KEPT;
    else
      admit := free_now > 0;
    end;
    if admit then
      merge_next.valid := true;
      merge_next.kind := source_kind;
      merge_next.word := source.word;
      merge_next.half := source.half;
      merge_next.hit := lookup_hit;
      if none(lookup_hit) then
        assert placed "admitted with no free entry";
        merge_next.alloc := alloc_next;
      end;
    end;
  end;

  -- merge stage target
  found := false;
  for e: entry_t do
    merged[e] := merge.valid & (merge.hit[e] | merge.alloc[e]);
  end;
  if merge.valid then
    for e: entry_t do
      if merge.hit[e] then
        assert entry[e].valid & entry[e].tag = merge.word "merge into a stale entry";
        target := e;
        found := true;
      end;
      if merge.alloc[e] then
        assert !entry[e].valid "allocation of a used entry";
        target := e;
        found := true;
      end;
    end;
    assert found "merge with no target";
  end;

  -- bank stages advance, and every access in flight sees a new entry of its word
  s2_next := s1;
  if s1.valid & allocating & merge.word = s1.word then
    s2_next.match := merge.alloc;
  end;
  if s1_next.valid & allocating & merge.word = s1_next.word then
    s1_next.match := merge.alloc;
  end;

  -- candidate for the next free cycle, round robin from the entry after the
  -- one last served
  for e: entry_t do
    eligible[e] := entry[e].valid & !freeing[e] &
                   !(s1_next.valid & s1_next.match[e]) &
                   !(s2_next.valid & s2_next.match[e]) &
                   !(complete(e) & merge_next.hit[e]);
  end;
  if served then
    rotate := (served_entry + 1) % ENTRIES;
  end;
  candidate := no_entry();
  placed := false;
  for i: entry_t do
    if !placed & eligible[(rotate + i) % ENTRIES] then
      candidate[(rotate + i) % ENTRIES] := true;
      placed := true;
    end;
  end;

  -- entry updates: a capture and a merge can meet on one entry, a write-back
  -- meets neither
  for e: entry_t do
    assert !(freeing[e] & capture_en[e]) "write-back of an entry being captured";
    assert !(freeing[e] & touch[e]) "write-back of an entry being merged";
  end;

  if merge.valid then
    if !entry[target].valid then
      open(target, merge.word);
    end;
    switch merge.kind
      case OP_FILL:
        if tracked(merge.word, merge.half) then
          if entry[target].half[0].known then
            entry[target].half[0].value.credit := reduce(entry[target].half[0].value.credit);
          elsif !capture_en[target] then
            entry[target].half[0].decrement := grow(entry[target].half[0].decrement);
          end;
          truth.credit := reduce(truth.credit);
        end;
      case OP_LOAD:
        entry[target].half[merge.half].known := true;
        undefine entry[target].half[merge.half].decrement;
        if tracked(merge.word, merge.half) then
          entry[target].half[0].value := loaded_value();
          truth := loaded_value();
        end;
      case OP_READ:
        wait_entry := no_entry();
        wait_entry[target] := true;
    endswitch;
  end;

  for e: entry_t do
    if capture_en[e] then
      for h: half_t do
        if !entry[e].half[h].known then
          entry[e].half[h].known := true;
          if tracked(entry[e].tag, h) then
            entry[e].half[h].value := result;
          end;
          undefine entry[e].half[h].decrement;
        end;
      end;
    end;
  end;

  for e: entry_t do
    if freeing[e] then
      drop(e);
    end;
  end;

  -- AHB operation
  switch ahb
    case AHB_IDLE:
      if op_in != NO_OP then
        ahb := AHB_PENDING;
        ahb_word := op_word;
        ahb_half := op_half;
        if op_in = LOAD then
          ahb_kind := OP_LOAD;
        else
          ahb_kind := OP_READ;
        end;
      end;
    case AHB_PENDING:
      if admit then
        ahb := AHB_MERGING;
      end;
    case AHB_MERGING:
      assert merge.valid & merge.kind != OP_FILL "AHB operation left the merge stage";
      if merge.kind = OP_LOAD then
        ahb := AHB_DONE;
      else
        ahb := AHB_WAITING;
      end;
    case AHB_WAITING:
      if respond then
        ahb := AHB_DONE;
        wait_entry := no_entry();
      end;
    case AHB_DONE:
      ahb := AHB_IDLE;
      undefine ahb_kind;
      undefine ahb_word;
      undefine ahb_half;
  endswitch;
  if ahb = AHB_IDLE | ahb = AHB_DONE then
    ahb_wait := 0;
  else
    assert ahb_wait < WAIT_BOUND "AHB operation waits too long";
    ahb_wait := ahb_wait + 1;
  end;

  -- fill queue and the top's credits
  if from_fill & admit & !from_input then
    for i: 0..FILL_SLOTS-2 do
      queue[i] := queue[i + 1];
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;
  if fill_in = FILL & !(from_input & admit) then
    assert queue_count < FILL_SLOTS "fill queue overflow";
    queue[queue_count].word := fill_word;
    queue[queue_count].half := fill_half;
    queue_count := queue_count + 1;
  end;
  if fill_in = FILL then
    credits := credits - 1;
  end;
  if credit_pulse then
    credits := credits + 1;
  end;
  credit_pulse := from_fill & admit;

  s1 := s1_next;
  s2 := s2_next;
  merge := merge_next;

  -- every entry retires within AGE_BOUND cycles of its last change
  for e: entry_t do
    if entry[e].valid then
      if merged[e] then
        age[e] := 0;
      else
        assert age[e] < AGE_BOUND "entry does not retire";
        age[e] := age[e] + 1;
      end;
    end;
  end;
end;
end;

-- properties

invariant "one entry per word"
  forall a: entry_t do forall b: entry_t do
    (a != b & entry[a].valid & entry[b].valid) -> entry[a].tag != entry[b].tag
  endforall endforall;

invariant "memory and entry give the credit"
  coherent();

invariant "every access in flight matches the entry of its word"
  matches_ok(s1) & matches_ok(s2);
