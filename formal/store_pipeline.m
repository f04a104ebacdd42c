const
  DESC : 3;                        -- descriptors
  CHUNK : 4;                       -- words per chunk
  CUT_WORDS : 3;                   -- cut-through limit
  FIFO_DEPTH : 4;

  -- The credit counts this many stages ahead of the FIFO (read address, SRAM
  -- and capture).
  CREDIT_STAGES : 3;

type
  slot_t : 0..DESC-1;
  word_t : 0..CHUNK-1;
  count_t : 0..CHUNK;
  gen_t : 0..3;                    -- chunk number modulo 4, slice A when even
  fill_t : 0..FIFO_DEPTH;
  input_t : enum { IDLE, WORD, CLOSE };
  state_t : enum { FREE, OPEN, CLOSED };
  grant_t : enum { NONE, STORED, CUT };

  label_t : record
    gen : gen_t;
    word : word_t;
    pad : boolean;
  end;

  stage_t : record                 -- read address, SRAM and capture stages
    valid : boolean;
    slot : slot_t;
    label : label_t;
  end;

  desc_t : record
    state : state_t;
    gen : gen_t;
    count : count_t;               -- written-word count register
  end;

  write_t : record                 -- store write register
    op : input_t;
    slot : slot_t;
    word : word_t;
    gen : gen_t;
  end;

var
  desc : array [slot_t] of desc_t;
  mem : array [slot_t] of array [word_t] of label_t;

  -- WRITE SIDE
  w_open : boolean;
  w_slot : slot_t;
  w_word : count_t;
  w_gen : gen_t;
  tail : slot_t;
  wr : write_t;

  -- READ SIDE
  head : slot_t;
  grant : grant_t;
  r_word : count_t;
  rd : stage_t;
  sram : stage_t;
  cap : stage_t;
  fifo : array [0..FIFO_DEPTH-1] of label_t;
  fill : fill_t;
  out_valid : boolean;
  out : label_t;

  -- CHECKER
  exp_gen : gen_t;
  exp_word : word_t;

-- HELPERS

function Next(s : slot_t) : slot_t;
begin
  if s = DESC - 1 then return 0; else return s + 1; end;
end;

function Credit() : boolean;
var used : 0..FIFO_DEPTH+4;
begin
  used := fill;
  if out_valid then used := used + 1; end;
  if rd.valid then used := used + 1; end;
  if sram.valid & CREDIT_STAGES >= 2 then used := used + 1; end;
  if cap.valid & CREDIT_STAGES >= 3 then used := used + 1; end;
  return used < FIFO_DEPTH + 1;
end;

procedure ClearStage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure Push(l : label_t);
begin
  assert fill < FIFO_DEPTH "output FIFO overflow";
  fifo[fill] := l;
  fill := fill + 1;
end;

function Pop() : label_t;
var l : label_t;
begin
  l := fifo[0];
  for i : 0..FIFO_DEPTH-2 do fifo[i] := fifo[i + 1]; end;
  undefine fifo[FIFO_DEPTH - 1];
  fill := fill - 1;
  return l;
end;

procedure CheckOutput();
begin
  assert out.gen = exp_gen & out.word = exp_word "output word lost or repeated";
  if exp_word = CHUNK - 1 then
    exp_word := 0;
    exp_gen := (exp_gen + 1) % 4;
  else
    exp_word := exp_word + 1;
  end;
end;

-- START

startstate
begin
  for s : slot_t do
    undefine desc[s];
    desc[s].state := FREE;
  end;
  undefine mem;
  w_open := false;
  undefine w_slot;
  w_word := 0;
  w_gen := 0;
  tail := 0;
  undefine wr;
  wr.op := IDLE;
  head := 0;
  grant := NONE;
  r_word := 0;
  ClearStage(rd);
  ClearStage(sram);
  ClearStage(cap);
  undefine fifo;
  fill := 0;
  out_valid := false;
  undefine out;
  exp_gen := 0;
  exp_word := 0;
end;

-- CLOCK

-- The lane sends only while a slot is free or its chunk is open, because a
-- full store drops the lane and that case is left to the message model.
ruleset arrive : input_t; ready : boolean; pace : boolean; low : boolean do
  rule "core clock edge"
    (arrive != WORD | w_open | desc[tail].state = FREE)
    & (arrive != CLOSE | w_open)
  ==>
  var taken : boolean;
      bypass : boolean;
      issue : boolean;
  begin

    -- OUTPUT REGISTER AND FIFO
    taken := out_valid & ready;
    if taken then CheckOutput(); end;
    bypass := false;
    if !out_valid | taken then
      if fill > 0 then
        out := Pop();
        out_valid := true;
      elsif cap.valid then
        out := cap.label;
        out_valid := true;
        bypass := true;
      else
        out_valid := false;
        undefine out;
      end;
    end;
    if cap.valid & !bypass then Push(cap.label); end;

    -- CAPTURE, DATA AFTER THE FALLING EDGE
    cap := sram;
    if sram.valid & !sram.label.pad then
      assert !isundefined(mem[sram.slot][sram.label.word].gen)
             & mem[sram.slot][sram.label.word].gen = sram.label.gen
             & mem[sram.slot][sram.label.word].word = sram.label.word "word read is not the word written";
      undefine mem[sram.slot][sram.label.word];
    end;

    -- SRAM LATCHES WRITE AND READ
    if wr.op = WORD then
      assert !(rd.valid & !rd.label.pad & rd.slot = wr.slot & rd.label.word = wr.word)
             "read and write of one word in one cycle";
      mem[wr.slot][wr.word].gen := wr.gen;
      mem[wr.slot][wr.word].word := wr.word;
      mem[wr.slot][wr.word].pad := false;
    end;
    sram := rd;

    -- READ ADDRESS REGISTER
    issue := false;
    if grant != NONE & Credit() then
      if r_word < desc[head].count then
        issue := true;
        rd.label.pad := false;
      elsif desc[head].state = CLOSED then
        issue := true;
        rd.label.pad := true;
      end;
    end;
    if issue then
      rd.valid := true;
      rd.slot := head;
      rd.label.gen := desc[head].gen;
      rd.label.word := r_word;
      r_word := r_word + 1;
      if r_word = CHUNK then
        undefine desc[head];
        desc[head].state := FREE;
        head := Next(head);
        grant := NONE;
        r_word := 0;
      end;
    else
      ClearStage(rd);
    end;

    -- GRANT
    if grant = NONE & !issue & pace & desc[head].state != FREE then
      if desc[head].state = CLOSED then
        grant := STORED;
      elsif low & desc[head].gen % 2 = 1 & desc[head].count <= CUT_WORDS then
        grant := CUT;
      end;
    end;

    -- WRITTEN COUNT AND CLOSE
    switch wr.op
    case WORD:
      assert desc[wr.slot].state = OPEN & desc[wr.slot].count = wr.word "write to a slot the writer does not own";
      desc[wr.slot].count := desc[wr.slot].count + 1;
      if desc[wr.slot].count = CHUNK then desc[wr.slot].state := CLOSED; end;
    case CLOSE:
      assert desc[wr.slot].state = OPEN "close of a slot the writer does not own";
      desc[wr.slot].state := CLOSED;
    end;

    -- STORE WRITE REGISTER
    undefine wr;
    wr.op := arrive;
    switch arrive
    case WORD:
      if !w_open then
        assert desc[tail].state = FREE & !(grant != NONE & head = tail) "slot reused before release";
        desc[tail].state := OPEN;
        desc[tail].gen := w_gen;
        desc[tail].count := 0;
        w_open := true;
        w_slot := tail;
        w_word := 0;
        tail := Next(tail);
      end;
      wr.slot := w_slot;
      wr.word := w_word;
      wr.gen := desc[w_slot].gen;
      w_word := w_word + 1;
      if w_word = CHUNK then
        w_open := false;
        undefine w_slot;
        w_word := 0;
        w_gen := (w_gen + 1) % 4;
      end;
    case CLOSE:
      wr.slot := w_slot;
      w_open := false;
      undefine w_slot;
      w_word := 0;
      w_gen := (w_gen + 1) % 4;
    end;

  end;
end;

-- PROPERTIES

invariant "FIFO empty while the output register is empty"
  out_valid | fill = 0;
