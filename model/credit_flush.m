-- ============================================================================
-- credit_flush.m : credit-queue count crossing and reset flush
-- ============================================================================

const
  ROWS   : 2;
  COUNT  : 4;

  -- Fault injection: 0 clean, 1 write count cleared by the link reset,
  -- 2 read-side flush state forced closed by the fabric reset, 3 port
  -- reopened before the write count is cleared, 4 read count cleared by
  -- the fabric reset
  BUG    : 0;

  -- Flush states, a Gray ring on each side:
  -- closed 00, cleared 01, open 11, closing 10
  CLOSED  : 0;
  CLEARED : 1;
  OPEN    : 3;
  CLOSING : 2;

type
  count_t : 0..COUNT-1;
  gray_t  : 0..3;
  row_t   : 0..ROWS-1;
  pick_t  : 0..15;

  -- Synchronizer stage: a Gray value, and whether the source ever held it
  -- (a sample taken across a multi-bit change may not)
  sync_t : record
    value : gray_t;
    held  : boolean;
  end;

  -- A source crossing to the other clock
  source_t : record
    value    : gray_t;
    previous : gray_t;
    changed  : boolean;
  end;

var
  -- Reset pins and reset synchronizers
  link_pin_reset     : boolean;
  fabric_pin_reset   : boolean;
  link_enable        : boolean;
  link_reset_stage   : array [0..1] of boolean;
  fabric_reset_stage : array [0..1] of boolean;
  fabric_ticked      : boolean;

  -- Cleared for good at some point, so that reopening is also checked
  -- from every state without the help of a further reset
  resets_enabled     : boolean;

  -- Link side
  link_flush      : source_t;
  write_count     : source_t;
  fabric_seen     : array [0..1] of sync_t;
  read_sync       : array [0..1] of sync_t;
  read_released   : count_t;
  next_id         : count_t;

  -- Fabric side
  fabric_flush    : source_t;
  read_count      : source_t;
  link_seen       : array [0..1] of sync_t;
  write_sync      : array [0..1] of sync_t;
  expected_id     : count_t;

  -- Bank rows hold the id of a slot written and not yet read
  rows            : array [row_t] of count_t;
  credit_debt     : 0..COUNT;

-- ============================================================================
-- Gray code and sampling
-- ============================================================================

function gray(v : count_t) : gray_t;
begin
  switch v
  case 0: return 0;
  case 1: return 1;
  case 2: return 3;
  else    return 2;
  end;
end;

function binary(g : gray_t) : count_t;
begin
  switch g
  case 0: return 0;
  case 1: return 1;
  case 3: return 2;
  else    return 3;
  end;
end;

-- Each bit that changed at the source's last edge may resolve either way
function sample(source : source_t; pick : 0..3) : sync_t;
var s : sync_t;
begin
  s.value := source.value;
  s.held := true;
  if !source.changed then
    return s;
  end;
  s.value := 0;
  if (pick % 2 = 1 & source.previous % 2 = 1) | (pick % 2 = 0 & source.value % 2 = 1) then
    s.value := s.value + 1;
  end;
  if (pick >= 2 & source.previous >= 2) | (pick < 2 & source.value >= 2) then
    s.value := s.value + 2;
  end;
  s.held := s.value = source.previous | s.value = source.value;
  return s;
end;

procedure set_source(var source : source_t; value : gray_t);
begin
  if value != source.value then
    source.previous := source.value;
    source.value := value;
    source.changed := true;
  end;
end;

procedure clear_sync(var s : array [0..1] of sync_t; value : gray_t);
begin
  for i : 0..1 do
    s[i].value := value;
    s[i].held := true;
  end;
end;

-- ============================================================================
-- Link edge
-- ============================================================================

procedure link_edge(pick : pick_t; write : boolean);
var in_reset : boolean;
    seen : sync_t;
    read_seen : sync_t;
    released : count_t;
begin
  in_reset := link_reset_stage[1];
  link_reset_stage[1] := link_reset_stage[0];
  link_reset_stage[0] := link_pin_reset | !link_enable;

  seen := fabric_seen[1];
  fabric_seen[1] := fabric_seen[0];
  fabric_seen[0] := sample(fabric_flush, pick / 4);
  read_seen := read_sync[1];
  read_sync[1] := read_sync[0];
  read_sync[0] := sample(read_count, pick % 4);
  fabric_flush.changed := false;
  read_count.changed := false;
  link_flush.changed := false;
  write_count.changed := false;

  assert seen.held "link side sees a flush state the read side never held";

  -- The flush state walks the ring only forward, and a reset only stops
  -- it from leaving the closed or cleared state. The write count holds
  -- through the reset and is cleared while the read side is seen cleared.
  if in_reset & BUG = 1 then
    set_source(write_count, 0);
  end;

  switch link_flush.value
  case CLOSED:
    if !in_reset & seen.value = CLEARED then
      set_source(write_count, 0);
      undefine rows;
      next_id := 0;
      read_released := 0;
      set_source(link_flush, CLEARED);
    end;

  case CLEARED:
    -- Passing through open to follow a closing read side writes nothing,
    -- because open leaves at once while closing is seen.
    if (!in_reset & seen.value = OPEN) | seen.value = CLOSING then
      set_source(link_flush, OPEN);
    end;

  case OPEN:
    if in_reset | seen.value = CLOSING then
      set_source(link_flush, CLOSING);
    else
      -- credits for slots the read side has taken
      assert read_seen.held "link side uses a read count never held";
      released := (binary(read_seen.value) + COUNT - read_released) % COUNT;
      assert released <= credit_debt "credit released for a slot not read";
      credit_debt := credit_debt - released;
      read_released := binary(read_seen.value);

      -- slot write while the link side sees room
      if write & (binary(write_count.value) + COUNT - read_released) % COUNT < ROWS then
        assert isundefined(rows[binary(write_count.value) % ROWS]) "slot written over an unread slot";
        rows[binary(write_count.value) % ROWS] := next_id;
        next_id := (next_id + 1) % COUNT;
        set_source(write_count, gray((binary(write_count.value) + 1) % COUNT));
      end;
    end;

  case CLOSING:
    if seen.value = CLOSING | seen.value = CLOSED then
      set_source(link_flush, CLOSED);
    end;
  end;

  if link_flush.value != OPEN then
    clear_sync(read_sync, 0);
  end;
end;

-- ============================================================================
-- Fabric edge
-- ============================================================================

procedure fabric_edge(pick : pick_t; read : boolean);
var in_reset : boolean;
    seen : sync_t;
    write_seen : sync_t;
    available : count_t;
    row : row_t;
begin
  in_reset := fabric_reset_stage[1];
  fabric_reset_stage[1] := fabric_reset_stage[0];
  fabric_reset_stage[0] := fabric_pin_reset;

  seen := link_seen[1];
  link_seen[1] := link_seen[0];
  link_seen[0] := sample(link_flush, pick / 4);
  write_seen := write_sync[1];
  write_sync[1] := write_sync[0];
  write_sync[0] := sample(write_count, pick % 4);
  link_flush.changed := false;
  write_count.changed := false;
  fabric_flush.changed := false;
  read_count.changed := false;

  assert seen.held "read side sees a flush state the link side never held";

  -- Registers return to defaults, which holds the link domain in reset.
  -- The read count holds until the link side is seen closed.
  if in_reset then
    link_enable := false;
    if BUG = 4 then
      set_source(read_count, 0);
    end;
    if BUG = 2 then
      set_source(fabric_flush, CLOSED);
    end;
  end;

  switch fabric_flush.value
  case CLOSED:
    if !in_reset & seen.value = CLOSED then
      set_source(read_count, 0);
      expected_id := 0;
      credit_debt := 0;
      set_source(fabric_flush, CLEARED);
    end;

  case CLEARED:
    if (!in_reset & (seen.value = CLEARED | BUG = 3)) | seen.value = CLOSING then
      set_source(fabric_flush, OPEN);
    end;

  case OPEN:
    if in_reset | seen.value = CLOSING then
      set_source(fabric_flush, CLOSING);
    else
      assert write_seen.held "read side uses a write count never held";
      available := (binary(write_seen.value) + COUNT - binary(read_count.value)) % COUNT;
      if read & available > 0 then
        row := binary(read_count.value) % ROWS;
        assert !isundefined(rows[row]) "slot read before it is written";
        assert rows[row] = expected_id "slots read out of order";
        undefine rows[row];
        expected_id := (expected_id + 1) % COUNT;
        assert credit_debt < COUNT "credit debt overflow";
        credit_debt := credit_debt + 1;
        set_source(read_count, gray((binary(read_count.value) + 1) % COUNT));
      end;
    end;

  case CLOSING:
    if seen.value = CLOSING | seen.value = CLOSED then
      set_source(fabric_flush, CLOSED);
    end;
  end;

  if fabric_flush.value != OPEN then
    clear_sync(write_sync, 0);
  end;
end;

-- ============================================================================
-- Start state: both domains in power-on reset
-- ============================================================================

procedure reset_source(var source : source_t);
begin
  source.value := 0;
  source.previous := 0;
  source.changed := false;
end;

startstate "power on"
begin
  link_pin_reset := true;
  fabric_pin_reset := true;
  link_enable := false;
  link_reset_stage[0] := true;
  link_reset_stage[1] := true;
  fabric_reset_stage[0] := true;
  fabric_reset_stage[1] := true;
  fabric_ticked := false;
  resets_enabled := true;

  reset_source(link_flush);
  reset_source(write_count);
  clear_sync(fabric_seen, OPEN);
  clear_sync(read_sync, 0);
  read_released := 0;
  next_id := 0;

  reset_source(fabric_flush);
  reset_source(read_count);
  clear_sync(link_seen, OPEN);
  clear_sync(write_sync, 0);
  expected_id := 0;

  undefine rows;
  credit_debt := 0;
end;

-- ============================================================================
-- Rules
-- ============================================================================

-- The fabric clock is the faster one, so two link edges always have a
-- fabric edge between them. pick resolves the bits sampled during a change.
ruleset pick : pick_t; write : boolean do
  rule "link edge"
    fabric_ticked
    & (fabric_flush.changed | pick / 4 = 0)
    & (read_count.changed | pick % 4 = 0)
  ==>
  begin
    link_edge(pick, write);
    fabric_ticked := false;
  end;
end;

ruleset pick : pick_t; read : boolean do
  rule "fabric edge"
    (link_flush.changed | pick / 4 = 0)
    & (write_count.changed | pick % 4 = 0)
  ==>
  begin
    fabric_edge(pick, read);
    fabric_ticked := true;
  end;
end;

rule "link reset asserted"
  !link_pin_reset & resets_enabled
==>
begin
  link_pin_reset := true;
end;

rule "link reset released"
  link_pin_reset
==>
begin
  link_pin_reset := false;
end;

rule "fabric reset asserted"
  !fabric_pin_reset & resets_enabled
==>
begin
  fabric_pin_reset := true;
end;

rule "fabric reset released"
  fabric_pin_reset
==>
begin
  fabric_pin_reset := false;
end;

rule "no further resets"
  resets_enabled
==>
begin
  resets_enabled := false;
end;

rule "software sets LINK_ENABLE"
  !link_enable & !fabric_pin_reset & !fabric_reset_stage[1]
==>
begin
  link_enable := true;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "flush states differ by at most one ring step"
  link_flush.value = OPEN -> (fabric_flush.value = OPEN | fabric_flush.value = CLOSING);

liveness "port reopens and slots pass"
  link_flush.value = OPEN & fabric_flush.value = OPEN & expected_id = 1;
