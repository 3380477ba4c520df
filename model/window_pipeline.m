-- ============================================================================
-- window_pipeline.m : tracker and replay window, cycle by cycle
-- ============================================================================

const
  SEQ_MOD         : 8;
  WINDOW          : 2;
  BEAT_GAP        : 1;
  RELEASE_HOLD    : 12;
  RELEASE_STAGES  : 2;

  -- Alternative rule: an in-order payload may be stored into an entry
  -- that is still in its hold
  STORE_INTO_HELD : false;

  -- Fault injection: 0 clean, 1 NOP entries released like payload entries,
  -- 2 final store decided again at beat 1, 3 bypass while an entry is held,
  -- 4 release sent with the accepting beat, 5 hold of two cycles,
  -- 6 youngest entry released first, 7 out-of-order NOP entry never freed
  BUG             : 0;

type
  seq_t       : 0..SEQ_MOD-1;
  entry_t     : 0..WINDOW-1;
  row_t       : 0..2*WINDOW-1;
  beat_t      : 0..1;
  hold_t      : 0..RELEASE_HOLD;
  gap_t       : 0..BEAT_GAP-1;
  read_t      : 0..BEAT_GAP-1;

  flit_kind   : enum { NONE, NOP, PAYLOAD };
  action_t    : enum { DROP, BYPASS, STORE };
  entry_state : enum { FREE, RECEIVED, ACCEPTED, HOLD };

  -- Beat on its way from the engine output to the receive buffer
  beat_reg_t : record
    valid  : boolean;
    last   : boolean;
    seq    : seq_t;
    action : action_t;
  end;

  seq_reg_t : record
    valid : boolean;
    seq   : seq_t;
  end;

  window_entry_t : record
    state   : entry_state;
    seq     : seq_t;
    payload : boolean;
    hold    : hold_t;
  end;

  -- Flit between its beat 0 and beat 1 at the engine output
  flit_t : record
    valid     : boolean;
    kind      : flit_kind;
    seq       : seq_t;
    tentative : action_t;
  end;

  read_state_t : record
    valid : boolean;
    seq   : seq_t;
    beat  : beat_t;
    count : read_t;
  end;

var
  -- Sequence tracker
  expected       : seq_t;
  entries        : array [entry_t] of window_entry_t;
  nak_pending    : boolean;
  release_wait   : 0..2*BEAT_GAP-1;
  current        : flit_t;
  next_beat      : beat_t;
  engine_wait    : gap_t;

  -- Beat path: engine output, top merge register, buffer input register
  engine_out     : beat_reg_t;
  merge_reg      : beat_reg_t;
  input_reg      : beat_reg_t;
  slot_phase     : gap_t;

  -- Release path: engine output, top link register, buffer input register
  release_engine : seq_reg_t;
  release_top    : seq_reg_t;
  release_input  : seq_reg_t;

  -- Receive buffer
  rows           : array [row_t] of seq_t;
  staged         : seq_reg_t;
  beat0_stored   : seq_reg_t;
  reading        : read_state_t;

  -- Accepted payload flits not yet classified
  owed           : array [seq_t] of boolean;

  -- Cleared for good at some point, so that progress is also checked
  -- from every state without the help of a reset
  resets_enabled : boolean;

-- ============================================================================
-- Functions
-- ============================================================================

function entry_of(s : seq_t) : entry_t;
begin
  return s % WINDOW;
end;

function row_of(s : seq_t; b : beat_t) : row_t;
begin
  return 2 * (s % WINDOW) + b;
end;

function distance(s : seq_t) : seq_t;
begin
  return (s + SEQ_MOD - expected) % SEQ_MOD;
end;

function window_empty() : boolean;
begin
  return forall e : entry_t do entries[e].state = FREE end;
end;

function entry_free(s : seq_t) : boolean;
begin
  return entries[entry_of(s)].state = FREE;
end;

procedure clear_beat(var r : beat_reg_t);
begin
  r.valid := false;
  undefine r.last;
  undefine r.seq;
  undefine r.action;
end;

procedure clear_seq_reg(var r : seq_reg_t);
begin
  r.valid := false;
  undefine r.seq;
end;

procedure clear_entry(e : entry_t);
begin
  entries[e].state := FREE;
  undefine entries[e].seq;
  undefine entries[e].payload;
  undefine entries[e].hold;
end;

-- ============================================================================
-- Classification order check
-- ============================================================================

-- Age of an accepted flit: larger is older
function age(s : seq_t) : seq_t;
begin
  return (expected + SEQ_MOD - 1 - s) % SEQ_MOD;
end;

procedure classify(s : seq_t);
begin
  assert owed[s] "classified a flit that was not accepted";
  for t : seq_t do
    if owed[t] & t != s then
      assert age(t) < age(s) "flits classified out of order";
    end;
  end;
  owed[s] := false;
end;

procedure owe(s : seq_t);
begin
  assert !owed[s] "flit accepted twice";
  owed[s] := true;
end;

-- ============================================================================
-- Receive buffer
-- ============================================================================

procedure buffer_cycle();
var r : row_t;
begin
  -- release read
  if release_input.valid then
    assert !reading.valid "release overlaps the previous release read";
    reading.valid := true;
    reading.seq := release_input.seq;
    reading.beat := 0;
    reading.count := 0;
  end;

  if reading.valid then
    r := row_of(reading.seq, reading.beat);
    assert !isundefined(rows[r]) "release reads a row before it is written";
    assert rows[r] = reading.seq "release reads a row of another flit";
    if reading.count = BEAT_GAP - 1 then
      undefine rows[r];
      if reading.beat = 0 then
        reading.beat := 1;
        reading.count := 0;
      else
        classify(reading.seq);
        reading.valid := false;
        undefine reading.seq;
        undefine reading.beat;
        undefine reading.count;
      end;
    else
      reading.count := reading.count + 1;
    end;
  end;

  -- merged beat, written after the read of the same cycle
  if input_reg.valid then
    if input_reg.action = BYPASS then
      assert !reading.valid "bypass meets a release read";
    end;

    if !input_reg.last then
      if input_reg.action = STORE then
        r := row_of(input_reg.seq, 0);
        assert isundefined(rows[r]) "beat 0 overwrites a row not yet released";
        rows[r] := input_reg.seq;
        beat0_stored.valid := true;
        beat0_stored.seq := input_reg.seq;
      elsif input_reg.action = BYPASS then
        staged.valid := true;
        staged.seq := input_reg.seq;
      end;

    else
      if input_reg.action = STORE then
        assert beat0_stored.valid & beat0_stored.seq = input_reg.seq
          "beat 1 stored without its beat 0";
        r := row_of(input_reg.seq, 1);
        assert isundefined(rows[r]) "beat 1 overwrites a row not yet released";
        rows[r] := input_reg.seq;
      elsif beat0_stored.valid then
        -- rejected flit: its beat 0 row is free again
        undefine rows[row_of(beat0_stored.seq, 0)];
      end;
      clear_seq_reg(beat0_stored);

      if input_reg.action = BYPASS then
        assert staged.valid & staged.seq = input_reg.seq "bypass without its beat 0";
        classify(input_reg.seq);
      end;
      clear_seq_reg(staged);
    end;
  end;
end;

-- ============================================================================
-- Sequence tracker
-- ============================================================================

procedure request_expected();
begin
  nak_pending := true;
end;

procedure advance();
var e : entry_t;
begin
  expected := (expected + 1) % SEQ_MOD;
  e := entry_of(expected);
  while entries[e].state = RECEIVED & entries[e].seq = expected do
    if entries[e].payload | BUG = 1 | BUG = 7 then
      entries[e].state := ACCEPTED;
      if entries[e].payload then
        owe(expected);
      end;
    else
      -- a NOP holds its entry only to be passed by E
      clear_entry(e);
    end;
    expected := (expected + 1) % SEQ_MOD;
    e := entry_of(expected);
  end;
  nak_pending := false;
end;

function tentative_action(kind : flit_kind; s : seq_t) : action_t;
var d : seq_t;
begin
  if kind != PAYLOAD then
    return DROP;
  end;
  d := distance(s);
  if d = 0 & BEAT_GAP = 1 & (window_empty() | BUG = 3) then
    return BYPASS;
  end;
  if d = 0 & STORE_INTO_HELD & entries[entry_of(s)].state = HOLD then
    return STORE;
  end;
  if d < WINDOW & entry_free(s) then
    return STORE;
  end;
  return DROP;
end;

-- Verdict with beat 1, from the tag given to beat 0
function final_action(good : boolean) : action_t;
var d : seq_t;
begin
  if !good then
    return DROP;
  end;
  if BUG = 2 & current.kind = PAYLOAD then
    d := distance(current.seq);
    if d > 0 & d < WINDOW & entry_free(current.seq) then
      return STORE;
    end;
  end;
  return current.tentative;
end;

procedure verdict(good : boolean; action : action_t);
var d : seq_t;
    e : entry_t;
begin
  if !good then
    if current.kind != NONE then
      request_expected();
    end;
    return;
  end;
  if current.kind = NONE then
    return;
  end;

  d := distance(current.seq);
  e := entry_of(current.seq);

  if d = 0 then
    if current.kind = NOP | action = BYPASS then
      if current.kind = PAYLOAD then
        owe(current.seq);
      end;
      advance();
    elsif action = STORE then
      entries[e].state := ACCEPTED;
      entries[e].seq := current.seq;
      entries[e].payload := true;
      undefine entries[e].hold;
      owe(current.seq);
      advance();
    else
      -- in-order payload whose entry is still busy: not accepted
      request_expected();
    end;

  elsif d < WINDOW then
    if action = STORE | (current.kind = NOP & entries[e].state = FREE) then
      entries[e].state := RECEIVED;
      entries[e].seq := current.seq;
      entries[e].payload := current.kind = PAYLOAD;
      undefine entries[e].hold;
    end;
    request_expected();

  elsif d < SEQ_MOD / 2 then
    request_expected();
  end;
end;

-- Oldest accepted entry, released at most once per flit time
procedure send_release();
var best : entry_t;
    found : boolean;
begin
  clear_seq_reg(release_engine);
  if release_wait > 0 then
    release_wait := release_wait - 1;
    return;
  end;
  found := false;
  for e : entry_t do
    if entries[e].state = ACCEPTED & (entries[e].payload | BUG != 7) then
      if !found then
        best := e;
        found := true;
      elsif (age(entries[e].seq) > age(entries[best].seq)) = (BUG != 6) then
        best := e;
      end;
    end;
  end;
  if found then
    release_engine.valid := true;
    release_engine.seq := entries[best].seq;
    entries[best].state := HOLD;
    if BUG = 5 then
      entries[best].hold := 2;
    else
      entries[best].hold := RELEASE_HOLD;
    end;
    release_wait := 2 * BEAT_GAP - 1;
  end;
end;

procedure count_holds();
begin
  for e : entry_t do
    if entries[e].state = HOLD then
      if entries[e].hold <= 1 then
        clear_entry(e);
      else
        entries[e].hold := entries[e].hold - 1;
      end;
    end;
  end;
end;

-- ============================================================================
-- One link cycle
-- ============================================================================

procedure link_cycle(kind : flit_kind; dist : 0..WINDOW+1; good : boolean);
var s : seq_t;
    action : action_t;
    slot : boolean;
begin
  buffer_cycle();

  -- registers move downstream
  input_reg := merge_reg;
  if RELEASE_STAGES = 2 then
    release_input := release_top;
    release_top := release_engine;
  else
    release_input := release_engine;
  end;

  -- The merge takes an engine's beat only in its own slot
  slot := slot_phase = 0;
  if slot & engine_out.valid then
    merge_reg := engine_out;
    clear_beat(engine_out);
  else
    clear_beat(merge_reg);
  end;
  slot_phase := (slot_phase + 1) % BEAT_GAP;

  if BUG != 4 then
    send_release();
  end;

  -- engine output
  if engine_wait > 0 then
    engine_wait := engine_wait - 1;

  elsif next_beat = 0 then
    if kind != NONE then
      if dist = WINDOW + 1 then
        s := (expected + SEQ_MOD - 1) % SEQ_MOD;
      else
        s := (expected + dist) % SEQ_MOD;
      end;
      current.valid := true;
      current.kind := kind;
      current.seq := s;
      current.tentative := tentative_action(kind, s);
      assert !engine_out.valid "engine output overwritten before its slot";
      engine_out.valid := true;
      engine_out.last := false;
      engine_out.seq := s;
      engine_out.action := current.tentative;
      next_beat := 1;
      engine_wait := BEAT_GAP - 1;
    end;

  else
    action := final_action(good);
    verdict(good, action);
    assert !engine_out.valid "engine output overwritten before its slot";
    engine_out.valid := true;
    engine_out.last := true;
    engine_out.seq := current.seq;
    engine_out.action := action;
    current.valid := false;
    undefine current.kind;
    undefine current.seq;
    undefine current.tentative;
    next_beat := 0;
    engine_wait := BEAT_GAP - 1;
  end;

  if BUG = 4 then
    send_release();
  end;

  count_holds();
end;

-- ============================================================================
-- Reset
-- ============================================================================

procedure link_reset();
begin
  expected := 0;
  for e : entry_t do
    clear_entry(e);
  end;
  nak_pending := false;
  release_wait := 0;
  current.valid := false;
  undefine current.kind;
  undefine current.seq;
  undefine current.tentative;
  next_beat := 0;
  engine_wait := 0;

  clear_beat(engine_out);
  clear_beat(merge_reg);
  clear_beat(input_reg);
  slot_phase := 0;

  clear_seq_reg(release_engine);
  clear_seq_reg(release_top);
  clear_seq_reg(release_input);

  -- Window rows keep their data but none is owned after a reset
  undefine rows;
  clear_seq_reg(staged);
  clear_seq_reg(beat0_stored);
  reading.valid := false;
  undefine reading.seq;
  undefine reading.beat;
  undefine reading.count;

  for s : seq_t do
    owed[s] := false;
  end;
end;

startstate "link reset"
begin
  link_reset();
  resets_enabled := true;
end;

-- ============================================================================
-- Rules
-- ============================================================================

-- A flit is chosen with beat 0 and its verdict with beat 1. Distances
-- 0 to WINDOW-1 are in the window, WINDOW is beyond it, WINDOW+1 is a
-- duplicate just behind E.
ruleset kind : flit_kind; dist : 0..WINDOW+1; good : boolean do
  rule "link cycle"
    (engine_wait = 0 & next_beat = 0 | (kind = NONE & dist = 0))
    & (engine_wait = 0 & next_beat = 1 | good)
    & (kind = NONE -> dist = 0)
  ==>
  begin
    link_cycle(kind, dist, good);
  end;
end;

rule "link reset in mid-traffic"
  resets_enabled
==>
begin
  link_reset();
end;

rule "no further resets"
  resets_enabled
==>
begin
  resets_enabled := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "received entries lie ahead of E in the window"
  forall e : entry_t do
    entries[e].state = RECEIVED ->
      (distance(entries[e].seq) > 0 & distance(entries[e].seq) < WINDOW
       & entry_of(entries[e].seq) = e)
  end;

liveness "window and pipeline drain"
  forall e : entry_t do entries[e].state = FREE end
  & forall s : seq_t do !owed[s] end
  & !engine_out.valid & !merge_reg.valid & !input_reg.valid & !reading.valid;
