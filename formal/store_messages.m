const
  LANES : 2;
  DESC : 3;                        -- descriptors per lane
  CHUNK : 2;                       -- words per chunk
  LINES : 2;                       -- FRAME_LINES
  WINDOW : (DESC - 3) / 2;         -- deskew window W
  CUT_WORDS : 1;                   -- cut-through limit, scaled from 3 of 120

  -- A lane reset or drop keeps a granted slot until its read ends, and the
  -- write ring restarts behind it. Off, the ring restarts at slot 0.
  HOLD_GRANTED : true;

  -- The merge drops a live lane that has stopped while it waits on that
  -- lane. Off, only the depth rule removes a stopped lane.
  STALL_DROP : true;

type
  lane_t : 0..LANES-1;
  slot_t : 0..DESC-1;
  word_t : 0..CHUNK-1;
  count_t : 0..CHUNK;
  line_t : 0..LINES-1;
  slice_t : 0..2*LANES-1;
  depth_t : 0..DESC+1;
  kind_t : enum { A, B };
  part_t : enum { NOLINE, OPEN, A_OPEN, A_DONE, B_OPEN, B_DONE };
  mode_t : enum { M_IDLE, M_READ };
  action_t : enum { WAIT, GRANT, CUT, PAD };

  tag_t : record
    line : line_t;
    kind : kind_t;
    word : word_t;
  end;

  desc_t : record
    used : boolean;
    line : line_t;
    kind : kind_t;
    next : boolean;                -- belongs to the frame after the live one
    written : count_t;
    closed : boolean;
    orphan : boolean;              -- its lane was reset or dropped under the grant
  end;

  lane_rec : record
    -- RECEIVER
    stopped : boolean;
    waiting : boolean;
    drop_mark : boolean;           -- dropped while no frame is in progress
    part : part_t;
    line : line_t;
    in_live : boolean;             -- receiving the frame that is merged

    -- STORE
    tail : slot_t;                 -- the oldest chunk is kept in slot 0
    desc : array [slot_t] of desc_t;
    data : array [slot_t] of array [word_t] of tag_t;

    -- MERGE VIEW
    live : boolean;
  end;

var
  lanes : array [lane_t] of lane_rec;
  active : boolean;
  m_line : line_t;
  m_slice : slice_t;
  m_mode : mode_t;
  m_slot : slot_t;
  m_word : count_t;
  calm : boolean;                  -- no further reset or stop
  progress : boolean;

-- HELPERS

function Next(s : slot_t) : slot_t;
begin
  if s = DESC - 1 then return 0; else return s + 1; end;
end;

function Prev(s : slot_t) : slot_t;
begin
  if s = 0 then return DESC - 1; else return s - 1; end;
end;

function SliceLane(s : slice_t) : lane_t;
begin
  return s / 2;
end;

function SliceKind(s : slice_t) : kind_t;
begin
  if s % 2 = 0 then return A; else return B; end;
end;

function Granted(n : lane_t; s : slot_t) : boolean;
begin
  return m_mode = M_READ & SliceLane(m_slice) = n & m_slot = s;
end;

function Depth(n : lane_t) : depth_t;
var d : depth_t;
begin
  d := 0;
  for s : slot_t do
    if lanes[n].desc[s].used & !lanes[n].desc[s].orphan & lanes[n].desc[s].kind = B then
      d := d + 1;
    end;
  end;
  if !lanes[n].waiting & (lanes[n].part = OPEN | lanes[n].part = A_OPEN | lanes[n].part = A_DONE) then
    d := d + 1;
  end;
  return d;
end;

function Compared(n : lane_t) : boolean;
begin
  if active then
    return lanes[n].live;
  else
    return !(lanes[n].waiting & lanes[n].drop_mark);
  end;
end;

-- STORE

procedure Free(n : lane_t; s : slot_t);
begin
  undefine lanes[n].desc[s];
  undefine lanes[n].data[s];
  lanes[n].desc[s].used := false;
end;

-- Renumbers the ring so that the oldest chunk stays in slot 0, which keeps
-- rotated copies of one store out of the state space.
procedure Rotate(n : lane_t);
var first : desc_t;
    words : array [word_t] of tag_t;
begin
  first := lanes[n].desc[0];
  words := lanes[n].data[0];
  for s : 0..DESC-2 do
    lanes[n].desc[s] := lanes[n].desc[s + 1];
    lanes[n].data[s] := lanes[n].data[s + 1];
  end;
  lanes[n].desc[DESC - 1] := first;
  lanes[n].data[DESC - 1] := words;
  lanes[n].tail := Prev(lanes[n].tail);
  if m_mode = M_READ & SliceLane(m_slice) = n then m_slot := Prev(m_slot); end;
end;

procedure DiscardStore(n : lane_t);
var keep : boolean;
begin
  keep := false;
  for s : slot_t do
    if Granted(n, s) then
      lanes[n].desc[s].closed := true;
      lanes[n].desc[s].orphan := true;
      if HOLD_GRANTED then
        keep := true;
      else
        lanes[n].desc[s].used := false;
      end;
    else
      Free(n, s);
    end;
  end;
  if keep then
    while m_slot != DESC - 1 do Rotate(n); end;
  end;
  lanes[n].tail := 0;
end;

-- Frees the next frame's chunks of a live lane that starts yet another frame.
procedure DiscardNext(n : lane_t);
begin
  for i : slot_t do
    if lanes[n].desc[Prev(lanes[n].tail)].used & lanes[n].desc[Prev(lanes[n].tail)].next then
      lanes[n].tail := Prev(lanes[n].tail);
      Free(n, lanes[n].tail);
    end;
  end;
end;

procedure Drop(n : lane_t; mark : boolean);
begin
  DiscardStore(n);
  lanes[n].waiting := true;
  lanes[n].drop_mark := mark;
  lanes[n].part := NOLINE;
  undefine lanes[n].line;
  lanes[n].live := false;
  lanes[n].in_live := false;
end;

procedure CheckDepth();
begin
  for n : lane_t do
    for m : lane_t do
      if n != m & Compared(n) & Compared(m) & Depth(n) >= WINDOW + 2
         & Depth(m) + WINDOW + 2 <= Depth(n) then
        Drop(m, !active);
      end;
    end;
  end;
end;

-- Takes the tail slot for a new chunk, or drops the lane when the store is full.
procedure Alloc(n : lane_t; k : kind_t);
var s : slot_t;
begin
  s := lanes[n].tail;
  if lanes[n].desc[s].used then
    Drop(n, !active);
    return;
  end;
  assert !Granted(n, s) "slot reused before release";
  lanes[n].desc[s].used := true;
  lanes[n].desc[s].line := lanes[n].line;
  lanes[n].desc[s].kind := k;
  lanes[n].desc[s].next := lanes[n].live & !lanes[n].in_live;
  lanes[n].desc[s].written := 0;
  lanes[n].desc[s].closed := false;
  lanes[n].desc[s].orphan := false;
  lanes[n].tail := Next(s);
end;

procedure Write(n : lane_t);
var s : slot_t;
begin
  s := Prev(lanes[n].tail);
  alias d : lanes[n].desc[s] do
    assert d.used & !d.closed & !d.orphan "write to a slot the writer does not own";
    lanes[n].data[s][d.written].line := lanes[n].line;
    lanes[n].data[s][d.written].kind := d.kind;
    lanes[n].data[s][d.written].word := d.written;
    d.written := d.written + 1;
    if d.written = CHUNK then
      d.closed := true;
      if d.kind = A then lanes[n].part := A_DONE; else lanes[n].part := B_DONE; end;
    end;
  end;
end;

procedure StartChunk(n : lane_t; k : kind_t);
begin
  Alloc(n, k);
  if lanes[n].waiting then return; end;
  if k = A then lanes[n].part := A_OPEN; else lanes[n].part := B_OPEN; end;
  Write(n);
end;

procedure PadChunk(n : lane_t; k : kind_t);
begin
  Alloc(n, k);
  if lanes[n].waiting then return; end;
  lanes[n].desc[Prev(lanes[n].tail)].closed := true;
end;

procedure CloseChunk(n : lane_t);
begin
  lanes[n].desc[Prev(lanes[n].tail)].closed := true;
  if lanes[n].part = A_OPEN then lanes[n].part := A_DONE; else lanes[n].part := B_DONE; end;
end;

-- Closes the open line at a marker and pads its missing chunks.
procedure EndLine(n : lane_t);
begin
  if lanes[n].part = A_OPEN | lanes[n].part = B_OPEN then CloseChunk(n); end;
  if lanes[n].part = OPEN then
    PadChunk(n, A);
    if lanes[n].waiting then return; end;
    lanes[n].part := A_DONE;
  end;
  if lanes[n].part = A_DONE then
    PadChunk(n, B);
    if lanes[n].waiting then return; end;
    lanes[n].part := B_DONE;
  end;
end;

-- RECEIVER

procedure TakeFrameStart(n : lane_t);
begin
  if !lanes[n].waiting then
    EndLine(n);
    if !lanes[n].waiting then
      if lanes[n].live & lanes[n].in_live then
        lanes[n].in_live := false;
      elsif lanes[n].live then
        DiscardNext(n);
      else
        DiscardStore(n);
      end;
    end;
  end;
  lanes[n].waiting := false;
  lanes[n].part := NOLINE;
  undefine lanes[n].line;
end;

procedure TakeMarker(n : lane_t; number : line_t);
begin
  EndLine(n);
  if lanes[n].waiting then return; end;
  lanes[n].line := number;
  lanes[n].part := OPEN;
end;

procedure TakeWord(n : lane_t; k : kind_t);
begin
  switch lanes[n].part
  case OPEN:
    if k = B then
      PadChunk(n, A);
      if lanes[n].waiting then return; end;
    end;
    StartChunk(n, k);
  case A_OPEN:
    if k = A then
      Write(n);
    else
      CloseChunk(n);
      StartChunk(n, B);
    end;
  case A_DONE:
    StartChunk(n, B);
  case B_OPEN:
    Write(n);
  else
    error "word the receiver does not expect";
  end;
end;

-- MERGE

function LaneReady(n : lane_t) : boolean;
begin
  alias l : lanes[n] do
    if !l.live | !l.in_live then return true; end;
    if !l.desc[0].used then return false; end;
    alias d : l.desc[0] do
      return d.next | (d.line = m_line & d.kind = A & d.closed);
    end;
  end;
end;

function AllReady() : boolean;
begin
  return forall n : lane_t do LaneReady(n) end;
end;

function Action() : action_t;
var n : lane_t;
begin
  n := SliceLane(m_slice);
  alias l : lanes[n] do
    if !l.live | (!l.in_live & !l.desc[0].used) then return PAD; end;
    if !l.desc[0].used then return WAIT; end;
    alias d : l.desc[0] do
      if d.next then return PAD; end;
      assert d.line = m_line & d.kind = SliceKind(m_slice) "oldest chunk is not the next in slice order";
      if d.closed then return GRANT; end;
      if d.kind = B & d.written <= CUT_WORDS then return CUT; end;
      return WAIT;
    end;
  end;
end;

function Waits(n : lane_t) : boolean;
begin
  if !active | m_mode != M_IDLE then return false; end;
  if m_slice = 0 & !LaneReady(n) then return true; end;
  return SliceLane(m_slice) = n & (m_slice != 0 | AllReady()) & Action() = WAIT;
end;

procedure EndFrame();
begin
  active := false;
  undefine m_line;
  for n : lane_t do
    if lanes[n].live & lanes[n].in_live then
      assert !lanes[n].desc[0].used "chunks left at the end of the frame";
      lanes[n].waiting := true;
      lanes[n].part := NOLINE;
      undefine lanes[n].line;
    end;
    lanes[n].live := false;
    lanes[n].in_live := false;
  end;
end;

procedure NextSlice();
begin
  m_mode := M_IDLE;
  m_word := 0;
  undefine m_slot;
  if m_slice = 2 * LANES - 1 then
    m_slice := 0;
    if m_line = LINES - 1 then EndFrame(); else m_line := m_line + 1; end;
  else
    m_slice := m_slice + 1;
  end;
end;

procedure Settle();
begin
  CheckDepth();
  progress := false;
end;

-- START

startstate
begin
  for n : lane_t do
    lanes[n].stopped := false;
    lanes[n].waiting := true;
    lanes[n].drop_mark := false;
    lanes[n].part := NOLINE;
    undefine lanes[n].line;
    lanes[n].in_live := false;
    lanes[n].tail := 0;
    for s : slot_t do Free(n, s); end;
    lanes[n].live := false;
  end;
  active := false;
  undefine m_line;
  m_slice := 0;
  m_mode := M_IDLE;
  undefine m_slot;
  m_word := 0;
  calm := false;
  progress := false;
end;

-- LANE EVENTS

-- A lane sends only what its receiver can take. It sends nothing while the
-- receiver waits for a frame-start marker, and no word past its chunk.

function NextMarker(n : lane_t) : 0..LINES;
begin
  if lanes[n].part = NOLINE then return 0; else return lanes[n].line + 1; end;
end;

function TakesWord(n : lane_t; k : kind_t) : boolean;
begin
  switch lanes[n].part
  case OPEN, A_OPEN: return true;
  case A_DONE, B_OPEN: return k = B;
  else return false;
  end;
end;

ruleset n : lane_t do

  rule "frame start marker"
    !lanes[n].stopped
  ==>
  begin
    TakeFrameStart(n);
    Settle();
  end;

  rule "line start marker"
    !lanes[n].stopped & !lanes[n].waiting & NextMarker(n) < LINES
  ==>
  begin
    TakeMarker(n, NextMarker(n));
    Settle();
  end;

  ruleset k : kind_t do
    rule "chunk word"
      !lanes[n].stopped & !lanes[n].waiting & TakesWord(n, k)
    ==>
    begin
      TakeWord(n, k);
      Settle();
    end;
  end;

  -- At most one lane stops, and it never resumes.
  rule "lane stops"
    !calm & (forall m : lane_t do !lanes[m].stopped end)
  ==>
  begin
    lanes[n].stopped := true;
    Settle();
  end;

  rule "lane reset"
    !calm
  ==>
  begin
    Drop(n, false);
    Settle();
  end;

  -- LINE_TOTAL cycles without a half-word close the open chunk.
  rule "chunk timeout"
    lanes[n].stopped & !lanes[n].waiting
    & (lanes[n].part = A_OPEN | lanes[n].part = B_OPEN)
  ==>
  begin
    CloseChunk(n);
    Settle();
  end;

  rule "stalled lane dropped"
    STALL_DROP & lanes[n].stopped & lanes[n].live & Waits(n)
  ==>
  begin
    Drop(n, false);
    Settle();
  end;

end;

-- Every state has a twin without further faults, so a reset can never be the
-- only way out of a stuck merge.
rule "faults end"
  !calm
==>
begin
  calm := true;
  Settle();
end;

-- MERGE EVENTS

rule "merged frame start"
  !active
  & (forall n : lane_t do
       (!lanes[n].waiting & lanes[n].part != NOLINE) | (lanes[n].waiting & lanes[n].drop_mark)
     end)
  & (exists n : lane_t do !lanes[n].waiting end)
==>
begin
  active := true;
  m_line := 0;
  m_slice := 0;
  m_mode := M_IDLE;
  for n : lane_t do
    lanes[n].drop_mark := false;
    if !lanes[n].waiting then
      lanes[n].live := true;
      lanes[n].in_live := true;
      for s : slot_t do
        if lanes[n].desc[s].used then lanes[n].desc[s].next := false; end;
      end;
    end;
  end;
  Settle();
end;

rule "grant"
  active & m_mode = M_IDLE & (m_slice != 0 | AllReady())
  & (Action() = GRANT | Action() = CUT)
==>
begin
  m_mode := M_READ;
  m_slot := 0;
  m_word := 0;
  Settle();
end;

-- A pad chunk goes out in one step, because nothing else can meet it.
rule "pad chunk"
  active & m_mode = M_IDLE & (m_slice != 0 | AllReady()) & Action() = PAD
==>
begin
  assert !lanes[SliceLane(m_slice)].live | !lanes[SliceLane(m_slice)].in_live "pad chunk for a lane that has not ended";
  NextSlice();
  Settle();
  progress := true;
end;

rule "read word"
  m_mode = M_READ
  & (m_word < lanes[SliceLane(m_slice)].desc[m_slot].written
     | lanes[SliceLane(m_slice)].desc[m_slot].closed)
==>
var n : lane_t;
    orphan : boolean;
begin
  n := SliceLane(m_slice);
  alias l : lanes[n] do
    alias d : l.desc[m_slot] do
      assert d.line = m_line & d.kind = SliceKind(m_slice) "read of a slot not granted to this chunk";
      if m_word < d.written then
        assert l.data[m_slot][m_word].line = m_line
               & l.data[m_slot][m_word].kind = SliceKind(m_slice)
               & l.data[m_slot][m_word].word = m_word "word read is not the word written";
      end;
    end;
  end;
  m_word := m_word + 1;
  if m_word = CHUNK then
    orphan := lanes[n].desc[m_slot].orphan;
    assert orphan | m_slot = 0 "slot released out of order";
    Free(n, m_slot);
    if !orphan then Rotate(n); end;
    NextSlice();
  end;
  Settle();
  progress := true;
end;

-- PROPERTIES

liveness "merge progresses while a lane sends" progress;
