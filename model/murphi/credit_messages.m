-- credit buffer against one credit bank, message level
--
-- Two words share one bank and two buffer entries, one of them kept for AHB
-- operations. The bank executes a request when it is issued and returns its
-- data through an in-order pipe. Only half 0 of word 0 carries data (credit
-- 0..2, and attr standing for tier and enable). The other halves keep their
-- known flags and compete for entries and bank cycles. The rules treat every
-- half alike, so the checks on the tracked half hold for any of them. The ghost
-- truth holds what the accepted fills and loads give for the tracked half.

const
  ENTRIES: 2;
  WORDS: 2;
  KEPT: 1;
  FILL_SLOTS: 2;
  PIPE_DEPTH: 2;
  CREDIT_MAX: 2;
  DRAIN_BOUND: 19;

type
  entry_t: scalarset(ENTRIES);
  word_t: 0..WORDS-1;
  half_t: 0..1;
  credit_t: 0..CREDIT_MAX;
  pipe_count_t: 0..PIPE_DEPTH;

  value_t: record
    credit: credit_t;
    attr: boolean;
  end;

  -- a known half holds the whole entry, an unknown one a pending decrement
  half_state_t: record
    known: boolean;
    value: value_t;
    decrement: credit_t;
  end;

  entry_rec_t: record
    valid: boolean;
    tag: word_t;
    half: array [half_t] of half_state_t;
    reads: pipe_count_t;
  end;

  entry_state_t: enum { FREE, PENDING, PENDING_READ, FULL, FULL_READ };

  access_t: enum { REBUILD_READ, REBUILD_WRITE, SELF_READ };

  response_t: record
    kind: access_t;
    word: word_t;
    data: value_t;
  end;

  fill_t: record
    word: word_t;
    half: half_t;
  end;

  ahb_t: enum { AHB_IDLE, AHB_LOAD, AHB_READ, AHB_WAIT };

var
  memory: value_t;
  truth: value_t;
  entry: array [entry_t] of entry_rec_t;
  pipe: array [0..PIPE_DEPTH-1] of response_t;
  pipe_count: pipe_count_t;
  queue: array [0..FILL_SLOTS-1] of fill_t;
  queue_count: 0..FILL_SLOTS;
  ahb: ahb_t;
  ahb_word: word_t;
  ahb_half: half_t;
  no_rebuild: boolean;
  draining: boolean;
  drain_steps: 0..DRAIN_BOUND;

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

function forward(h: half_state_t; m: value_t): value_t;
var v: value_t;
begin
  if h.known then
    return h.value;
  end;
  v.attr := m.attr;
  if m.credit > h.decrement then
    v.credit := m.credit - h.decrement;
  else
    v.credit := 0;
  end;
  return v;
end;

-- entry table

function holds(w: word_t): boolean;
begin
  return exists e: entry_t do entry[e].valid & entry[e].tag = w endexists;
end;

function complete(e: entry_t): boolean;
begin
  return entry[e].half[0].known & entry[e].half[1].known;
end;

function state_of(e: entry_t): entry_state_t;
begin
  if !entry[e].valid then
    return FREE;
  elsif complete(e) then
    if entry[e].reads = 0 then return FULL; else return FULL_READ; end;
  else
    if entry[e].reads = 0 then return PENDING; else return PENDING_READ; end;
  end;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if !entry[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_pipe(w: word_t): pipe_count_t;
var n: pipe_count_t;
begin
  n := 0;
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_count then
      if pipe[i].word = w then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function ahb_waits_on(e: entry_t): boolean;
begin
  return ahb = AHB_WAIT & entry[e].valid & entry[e].tag = ahb_word;
end;

procedure drop(e: entry_t);
begin
  entry[e].valid := false;
  undefine entry[e].tag;
  undefine entry[e].half;
  entry[e].reads := 0;
end;

-- a new entry counts the accesses of its word already in the pipe
procedure open(e: entry_t; w: word_t);
begin
  entry[e].valid := true;
  entry[e].tag := w;
  for h: half_t do
    entry[e].half[h].known := false;
    undefine entry[e].half[h].value;
    if w = 0 & h = 0 then
      entry[e].half[h].decrement := 0;
    else
      undefine entry[e].half[h].decrement;
    end;
  end;
  entry[e].reads := in_pipe(w);
end;

procedure apply_fill(e: entry_t; h: half_t);
begin
  if entry[e].tag = 0 & h = 0 then
    if entry[e].half[h].known then
      entry[e].half[h].value.credit := reduce(entry[e].half[h].value.credit);
    else
      entry[e].half[h].decrement := grow(entry[e].half[h].decrement);
    end;
  end;
end;

procedure apply_load(e: entry_t; h: half_t);
begin
  entry[e].half[h].known := true;
  if entry[e].tag = 0 & h = 0 then
    entry[e].half[h].value := loaded_value();
  end;
  undefine entry[e].half[h].decrement;
end;

-- forwarding and capture of one bank word into entry e
procedure capture(e: entry_t; d: value_t; var result: value_t);
begin
  if entry[e].tag = 0 then
    result := forward(entry[e].half[0], d);
  end;
  for h: half_t do
    if !entry[e].half[h].known then
      entry[e].half[h].known := true;
      if entry[e].tag = 0 & h = 0 then
        entry[e].half[h].value := result;
      end;
      undefine entry[e].half[h].decrement;
    end;
  end;
end;

-- bank

procedure push(k: access_t; w: word_t);
begin
  assert pipe_count < PIPE_DEPTH "bank pipe overflow";
  pipe[pipe_count].kind := k;
  pipe[pipe_count].word := w;
  if w = 0 then
    pipe[pipe_count].data := memory;
  else
    undefine pipe[pipe_count].data;
  end;
  pipe_count := pipe_count + 1;
end;

procedure pop();
begin
  for i: 0..PIPE_DEPTH-2 do
    pipe[i] := pipe[i + 1];
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

procedure write_back(e: entry_t);
begin
  if entry[e].tag = 0 then
    memory := entry[e].half[0].value;
  end;
  drop(e);
end;

procedure step();
begin
  if draining then
    assert drain_steps < DRAIN_BOUND "buffer did not drain within the bound";
    drain_steps := drain_steps + 1;
  end;
end;

function coherent(): boolean;
var v: value_t;
begin
  v := memory;
  for e: entry_t do
    if entry[e].valid & entry[e].tag = 0 then
      v := forward(entry[e].half[0], memory);
    end;
  end;
  return v = truth;
end;

startstate "reset"
begin
  memory.credit := CREDIT_MAX;
  memory.attr := false;
  truth := memory;
  for e: entry_t do
    drop(e);
  end;
  pipe_count := 0;
  undefine pipe;
  queue_count := 0;
  undefine queue;
  ahb := AHB_IDLE;
  undefine ahb_word;
  undefine ahb_half;
  no_rebuild := false;
  draining := false;
  drain_steps := 0;
end;

-- messages from the fill port and the AHB side

ruleset w: word_t; h: half_t do
  rule "fill arrives"
    !draining & queue_count < FILL_SLOTS
  ==>
  begin
    queue[queue_count].word := w;
    queue[queue_count].half := h;
    queue_count := queue_count + 1;
  end;

  rule "credit load arrives"
    !draining & ahb = AHB_IDLE
  ==>
  begin
    ahb := AHB_LOAD;
    ahb_word := w;
    ahb_half := h;
  end;

  rule "credit read arrives"
    !draining & ahb = AHB_IDLE
  ==>
  begin
    ahb := AHB_READ;
    ahb_word := w;
    ahb_half := h;
  end;
end;

-- merge into the buffer

ruleset e: entry_t do
  rule "fill merges"
    queue_count > 0 &
    (holds(queue[0].word) ? (entry[e].valid & entry[e].tag = queue[0].word)
                          : (!entry[e].valid & free_entries() > KEPT))
  ==>
  var f: fill_t;
  begin
    f := queue[0];
    for i: 0..FILL_SLOTS-2 do
      queue[i] := queue[i + 1];
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];

    switch state_of(e)
      case FREE:
        open(e, f.word);
      case PENDING, PENDING_READ, FULL, FULL_READ:
    else
      error "fill meets an unexpected entry state";
    endswitch;
    apply_fill(e, f.half);
    if f.word = 0 & f.half = 0 then
      truth.credit := reduce(truth.credit);
    end;
    step();
  end;

  rule "AHB operation merges"
    (ahb = AHB_LOAD | ahb = AHB_READ) &
    (holds(ahb_word) ? (entry[e].valid & entry[e].tag = ahb_word)
                     : !entry[e].valid)
  ==>
  begin
    switch state_of(e)
      case FREE:
        open(e, ahb_word);
      case PENDING, PENDING_READ, FULL, FULL_READ:
    else
      error "AHB operation meets an unexpected entry state";
    endswitch;
    switch ahb
      case AHB_LOAD:
        apply_load(e, ahb_half);
        if ahb_word = 0 & ahb_half = 0 then
          truth := loaded_value();
        end;
        ahb := AHB_IDLE;
        undefine ahb_word;
        undefine ahb_half;
      case AHB_READ:
        ahb := AHB_WAIT;
    else
      error "unexpected AHB operation";
    endswitch;
    step();
  end;
end;

rule "AHB read answered"
  ahb = AHB_WAIT &
  exists e: entry_t do
    entry[e].valid & entry[e].tag = ahb_word & entry[e].half[ahb_half].known
  endexists
==>
begin
  if ahb_word = 0 & ahb_half = 0 then
    for e: entry_t do
      if entry[e].valid & entry[e].tag = 0 then
        assert entry[e].half[0].value = truth
          "AHB read returned a wrong credit entry";
      end;
    end;
  end;
  ahb := AHB_IDLE;
  undefine ahb_word;
  undefine ahb_half;
  step();
end;

-- rebuild reads: the read always gets the bank, and a full entry of the word
-- with no access in the pipe is written in its place

ruleset w: word_t do
  rule "rebuild read"
    !no_rebuild & pipe_count < PIPE_DEPTH
  ==>
  var written: boolean;
  begin
    written := false;
    for e: entry_t do
      if entry[e].valid & entry[e].tag = w then
        switch state_of(e)
          case FULL:
            if !ahb_waits_on(e) then
              write_back(e);
              written := true;
            else
              entry[e].reads := entry[e].reads + 1;
            end;
          case PENDING, PENDING_READ, FULL_READ:
            entry[e].reads := entry[e].reads + 1;
        else
          error "rebuild read meets an unexpected entry state";
        endswitch;
      end;
    end;
    if written then
      push(REBUILD_WRITE, w);
    else
      push(REBUILD_READ, w);
    end;
  end;
end;

-- free bank cycles

ruleset e: entry_t do
  rule "write-back in a free cycle"
    state_of(e) = FULL & !ahb_waits_on(e)
  ==>
  begin
    write_back(e);
    step();
  end;

  rule "self read in a free cycle"
    state_of(e) = PENDING & pipe_count < PIPE_DEPTH
  ==>
  begin
    entry[e].reads := 1;
    push(SELF_READ, entry[e].tag);
    step();
  end;
end;

-- bank data reaches the forwarding stage

rule "bank data returns"
  pipe_count > 0
==>
var r: response_t;
    result: value_t;
    matched: boolean;
begin
  r := pipe[0];
  pop();
  matched := false;
  for e: entry_t do
    if entry[e].valid & entry[e].tag = r.word then
      matched := true;
      switch state_of(e)
        case PENDING_READ, FULL_READ:
          capture(e, r.data, result);
          entry[e].reads := entry[e].reads - 1;
      else
        error "bank data for an entry that expects none";
      endswitch;
    end;
  end;
  if !matched then
    switch r.kind
      case REBUILD_READ, REBUILD_WRITE:
        if r.word = 0 then
          result := r.data;
        end;
    else
      error "self read data with no entry";
    endswitch;
  end;
  if r.kind != SELF_READ & r.word = 0 then
    assert result = truth "rebuild read returned a wrong credit word";
  end;
  step();
end;

-- run modes

rule "rebuild stops for good"
  !no_rebuild
==>
begin
  no_rebuild := true;
end;

rule "traffic stops"
  !draining
==>
begin
  draining := true;
  no_rebuild := true;
end;

rule "drained"
  draining & queue_count = 0 & ahb = AHB_IDLE & pipe_count = 0 &
  forall e: entry_t do !entry[e].valid endforall
==>
begin
end;

-- properties

invariant "one entry per word"
  forall a: entry_t do forall b: entry_t do
    (a != b & entry[a].valid & entry[b].valid) -> entry[a].tag != entry[b].tag
  endforall endforall;

invariant "memory and entry give the credit"
  coherent();

invariant "read counts match the pipe"
  forall e: entry_t do
    entry[e].valid -> entry[e].reads = in_pipe(entry[e].tag)
  endforall;
