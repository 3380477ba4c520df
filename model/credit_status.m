-- ============================================================================
-- credit_status.m : credit-queue flush by link-reset status
-- ============================================================================

const
  ROWS           : 2;
  COUNT          : 4;
  REOPEN         : 6;

  -- Link cycles from the end of a link reset to the first slot write. The
  -- lane, engine and merge stages make it at least 11 in the design.
  WRITE_LATENCY  : 3;

  -- Credit release waits for the link-reset status echoed back from the
  -- read side, rather than for the port to be seen closed and open
  STATUS_ECHO    : true;

  -- The echo stays set one fabric cycle after the status falls
  ECHO_HOLD      : true;

  -- Fabric resets after power-on, left out of the progress run
  FABRIC_RESETS  : true;

  -- One or two fabric edges between two link edges (1.1 GHz against
  -- 1.0 GHz), and only one after a link edge that resolved a changing bit
  -- to its old value, because that edge closely follows the fabric edge.
  -- Without this the link side can miss the two-cycle echo entirely.
  CLOCK_RATIO    : true;

  CHECK_PROGRESS : true;

  -- Fault injection: 0 clean, 1 link-reset status not stretched,
  -- 2 read count cleared by the fabric reset, 3 credit release enabled
  -- without seeing the port closed, 4 port not closed by the status
  BUG            : 0;

type
  count_t : 0..COUNT-1;
  row_t   : 0..ROWS-1;
  pick_t  : 0..7;
  epoch_t : 0..2;

  sync_t : record
    value : count_t;
    held  : boolean;
  end;

  source_t : record
    value    : count_t;
    previous : count_t;
    changed  : boolean;
  end;

  bit_source_t : record
    value   : boolean;
    changed : boolean;
  end;

  -- A slot in a bank row, tagged with the age of the write side's reset
  -- epoch: 0 current, 1 one reset ago, 2 two or more
  slot_t : record
    epoch : epoch_t;
    id    : count_t;
  end;

var
  -- Reset pins and reset synchronizers
  link_pin_reset     : boolean;
  fabric_pin_reset   : boolean;
  link_enable        : boolean;
  link_reset_stage   : array [0..1] of boolean;
  fabric_reset_stage : array [0..1] of boolean;
  fabric_ticked      : boolean;
  fabric_edges       : 0..2;
  link_sampled_change: boolean;
  resets_enabled     : boolean;

  -- Link side
  write_count     : source_t;
  reset_flag      : bit_source_t;
  reset_tail      : boolean;
  flush_sync      : array [0..1] of boolean;
  read_sync       : array [0..1] of sync_t;
  count_low       : sync_t;
  count_previous  : count_t;
  flush_seen      : boolean;
  release_enable  : boolean;
  partner_credits : 0..ROWS;
  write_wait      : 0..WRITE_LATENCY;
  next_id         : count_t;

  -- Fabric side
  read_count      : source_t;
  flush_active    : bit_source_t;
  status_echo     : bit_source_t;
  echo_held       : boolean;
  status_sync     : array [0..1] of boolean;
  write_sync      : array [0..1] of sync_t;
  available       : boolean;
  available_held  : boolean;
  wait_for_link   : boolean;
  reopen_count    : 0..REOPEN;
  read_epoch      : epoch_t;
  expected_id     : count_t;

  -- Bank rows, slots written and not yet read, slots read but not credited
  rows            : array [row_t] of slot_t;
  credit_debt     : 0..COUNT;

-- ============================================================================
-- Gray code and sampling
-- ============================================================================

function gray(v : count_t) : count_t;
begin
  switch v
  case 0: return 0;
  case 1: return 1;
  case 2: return 3;
  else    return 2;
  end;
end;

function binary(g : count_t) : count_t;
begin
  switch g
  case 0: return 0;
  case 1: return 1;
  case 3: return 2;
  else    return 3;
  end;
end;

function sample(source : source_t; pick : 0..3) : sync_t;
var s : sync_t;
    old_bits : count_t;
    new_bits : count_t;
begin
  new_bits := gray(source.value);
  s.value := new_bits;
  s.held := true;
  if !source.changed then
    return s;
  end;
  old_bits := gray(source.previous);
  s.value := 0;
  if (pick % 2 = 1 & old_bits % 2 = 1) | (pick % 2 = 0 & new_bits % 2 = 1) then
    s.value := s.value + 1;
  end;
  if (pick >= 2 & old_bits >= 2) | (pick < 2 & new_bits >= 2) then
    s.value := s.value + 2;
  end;
  s.held := s.value = old_bits | s.value = new_bits;
  return s;
end;

function sample_bit(source : bit_source_t; pick : 0..1) : boolean;
begin
  if source.changed & pick = 1 then
    return !source.value;
  end;
  return source.value;
end;

procedure set_count(var source : source_t; value : count_t);
begin
  if value != source.value then
    source.previous := source.value;
    source.value := value;
    source.changed := true;
  end;
end;

procedure set_bit(var source : bit_source_t; value : boolean);
begin
  if value != source.value then
    source.value := value;
    source.changed := true;
  end;
end;

procedure clear_sync(var s : array [0..1] of sync_t);
begin
  for i : 0..1 do
    s[i].value := 0;
    s[i].held := true;
  end;
end;

-- ============================================================================
-- Link edge
-- ============================================================================

procedure link_edge(pick : pick_t; write : boolean);
var in_reset : boolean;
    entering : boolean;
    seen_flush : boolean;
    drained : count_t;
    row : row_t;
begin
  in_reset := link_reset_stage[1];
  link_reset_stage[1] := link_reset_stage[0];
  link_reset_stage[0] := link_pin_reset | !link_enable;

  seen_flush := flush_sync[1];
  flush_sync[1] := flush_sync[0];
  if STATUS_ECHO then
    flush_sync[0] := sample_bit(status_echo, pick / 4);
  else
    flush_sync[0] := sample_bit(flush_active, pick / 4);
  end;

  count_low := read_sync[1];
  read_sync[1] := read_sync[0];
  read_sync[0] := sample(read_count, pick % 4);

  flush_active.changed := false;
  status_echo.changed := false;
  read_count.changed := false;
  reset_flag.changed := false;
  write_count.changed := false;

  entering := in_reset & !reset_tail;

  -- Link-reset status, held one cycle past the reset
  if in_reset then
    reset_tail := true;
    set_bit(reset_flag, true);
  else
    if BUG = 1 then
      set_bit(reset_flag, false);
    else
      set_bit(reset_flag, reset_tail);
    end;
    reset_tail := false;
  end;

  if in_reset then
    set_count(write_count, 0);
    if entering then
      for r : row_t do
        if !isundefined(rows[r].epoch) & rows[r].epoch < 2 then
          rows[r].epoch := rows[r].epoch + 1;
        end;
      end;
      if read_epoch < 2 then
        read_epoch := read_epoch + 1;
      end;
    end;
    next_id := 0;
    partner_credits := ROWS;
    credit_debt := 0;
    flush_seen := false;
    release_enable := false;
    count_previous := 0;
    write_wait := WRITE_LATENCY;
    flush_sync[0] := false;
    flush_sync[1] := false;
    clear_sync(read_sync);
    return;
  end;

  -- credit release, from zero once the port was seen closed and open
  if seen_flush | BUG = 3 then
    flush_seen := true;
  end;
  if flush_seen & !seen_flush then
    release_enable := true;
  end;
  if release_enable then
    assert count_low.held "link side uses a read count never held";
    drained := (binary(count_low.value) + COUNT - count_previous) % COUNT;
    assert drained <= credit_debt "credit released for a slot not read";
    credit_debt := credit_debt - drained;
    assert partner_credits + drained <= ROWS "more credits released than rows";
    partner_credits := partner_credits + drained;
    count_previous := binary(count_low.value);
  else
    count_previous := 0;
  end;

  -- A slot arrives only against a credit of the link partner
  if write_wait > 0 then
    write_wait := write_wait - 1;
  elsif write & partner_credits > 0 then
    row := write_count.value % ROWS;
    if !isundefined(rows[row].epoch) then
      assert rows[row].epoch != 0 "slot written over an unread slot";
    end;
    rows[row].epoch := 0;
    rows[row].id := next_id;
    next_id := (next_id + 1) % COUNT;
    partner_credits := partner_credits - 1;
    set_count(write_count, (write_count.value + 1) % COUNT);
  end;
end;

-- ============================================================================
-- Fabric edge
-- ============================================================================

procedure fabric_edge(pick : pick_t; read : boolean);
var in_reset : boolean;
    write_seen : sync_t;
    link_in_reset : boolean;
    port_closed : boolean;
    next_count : count_t;
    row : row_t;
begin
  in_reset := fabric_reset_stage[1];
  fabric_reset_stage[1] := fabric_reset_stage[0];
  fabric_reset_stage[0] := fabric_pin_reset;

  link_in_reset := status_sync[1];
  status_sync[1] := status_sync[0];
  status_sync[0] := sample_bit(reset_flag, pick / 4);

  write_seen := write_sync[1];
  write_sync[1] := write_sync[0];
  write_sync[0] := sample(write_count, pick % 4);

  write_count.changed := false;
  reset_flag.changed := false;
  read_count.changed := false;
  flush_active.changed := false;
  status_echo.changed := false;
  if ECHO_HOLD then
    set_bit(status_echo, link_in_reset | echo_held);
  else
    set_bit(status_echo, link_in_reset);
  end;
  echo_held := link_in_reset;

  port_closed := in_reset | wait_for_link | reopen_count != 0;
  if BUG != 4 then
    port_closed := port_closed | link_in_reset;
  end;

  -- slot read against the comparison of the previous cycle
  next_count := read_count.value;
  if read & available & !port_closed then
    assert available_held "read side uses a write count never held";
    row := read_count.value % ROWS;
    assert !isundefined(rows[row].epoch) "slot read before it is written";
    assert rows[row].epoch = read_epoch & rows[row].id = expected_id
      "slot read out of order or from another reset epoch";
    undefine rows[row];
    expected_id := (expected_id + 1) % COUNT;
    if read_epoch = 0 then
      assert credit_debt < COUNT "credit debt overflow";
      credit_debt := credit_debt + 1;
    end;
    next_count := (next_count + 1) % COUNT;
  end;

  -- The read count is cleared only while the link domain is in reset, and
  -- a fabric reset alone leaves it unchanged
  if link_in_reset then
    -- slots of earlier epochs are discarded here
    for r : row_t do
      if !isundefined(rows[r].epoch) then
        if rows[r].epoch != 0 then
          undefine rows[r];
        end;
      end;
    end;
    set_count(read_count, 0);
    read_epoch := 0;
    expected_id := 0;
    clear_sync(write_sync);
    available := false;
    undefine available_held;
  else
    if in_reset & BUG = 2 then
      set_count(read_count, 0);
    else
      set_count(read_count, next_count);
    end;
    available := write_seen.value != gray(read_count.value);
    available_held := write_seen.held;
  end;

  -- Registers return to defaults, which holds the link domain in reset
  if in_reset then
    link_enable := false;
    wait_for_link := true;
    reopen_count := REOPEN;
    set_bit(flush_active, true);
    clear_sync(write_sync);
    return;
  end;

  if link_in_reset then
    wait_for_link := false;
  end;
  if wait_for_link | link_in_reset then
    reopen_count := REOPEN;
  elsif reopen_count != 0 then
    reopen_count := reopen_count - 1;
  end;
  set_bit(flush_active, port_closed);
end;

-- ============================================================================
-- Start state: both domains in power-on reset
-- ============================================================================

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
  fabric_edges := 0;
  link_sampled_change := false;
  resets_enabled := true;

  write_count.value := 0;
  write_count.previous := 0;
  write_count.changed := false;
  reset_flag.value := true;
  reset_flag.changed := false;
  reset_tail := true;
  flush_sync[0] := true;
  flush_sync[1] := true;
  clear_sync(read_sync);
  count_low.value := 0;
  count_low.held := true;
  count_previous := 0;
  flush_seen := false;
  release_enable := false;
  partner_credits := ROWS;
  write_wait := 0;
  next_id := 0;

  read_count.value := 0;
  read_count.previous := 0;
  read_count.changed := false;
  flush_active.value := true;
  flush_active.changed := false;
  status_echo.value := true;
  status_echo.changed := false;
  echo_held := true;
  status_sync[0] := true;
  status_sync[1] := true;
  clear_sync(write_sync);
  available := false;
  undefine available_held;
  wait_for_link := true;
  reopen_count := REOPEN;
  read_epoch := 0;
  expected_id := 0;

  undefine rows;
  credit_debt := 0;
end;

-- ============================================================================
-- Rules
-- ============================================================================

-- The fabric clock is the faster one, so two link edges have one or two
-- fabric edges between them. pick resolves the bits sampled during a change.
ruleset pick : pick_t; write : boolean do
  rule "link edge"
    fabric_ticked
    & (flush_active.changed | status_echo.changed | pick / 4 = 0)
    & (read_count.changed | pick % 4 = 0)
  ==>
  var read_seen : sync_t;
  begin
    read_seen := sample(read_count, pick % 4);
    if CLOCK_RATIO then
      if STATUS_ECHO then
        link_sampled_change := status_echo.changed & pick / 4 = 1;
      else
        link_sampled_change := flush_active.changed & pick / 4 = 1;
      end;
      if read_seen.value != gray(read_count.value) then
        link_sampled_change := true;
      end;
    end;
    link_edge(pick, write);
    fabric_ticked := false;
    fabric_edges := 0;
  end;
end;

ruleset pick : pick_t; read : boolean do
  rule "fabric edge"
    (!CLOCK_RATIO | fabric_edges = 0 | (fabric_edges = 1 & !link_sampled_change))
    & (reset_flag.changed | pick / 4 = 0)
    & (write_count.changed | pick % 4 = 0)
  ==>
  begin
    fabric_edge(pick, read);
    fabric_ticked := true;
    if CLOCK_RATIO then
      fabric_edges := fabric_edges + 1;
    end;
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
  !fabric_pin_reset & resets_enabled & FABRIC_RESETS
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

liveness "port reopens and slots pass"
  !CHECK_PROGRESS | (!flush_active.value & release_enable & expected_id = 1);
