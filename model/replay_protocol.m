-- ============================================================================
-- replay_protocol.m : flit replay protocol across a lossy link
-- ============================================================================

const
  SEQ_MOD      : 8;
  GHOST_MOD    : 16;
  WINDOW       : 2;
  TX_LIMIT     : 4;
  THRESHOLD    : 2;
  CHANNEL      : 2;
  RETURN_DEPTH : 2;
  REORDER      : true;
  REPLAY_TIMER : true;

  -- Fault injection: 0 clean, 1 window edge off by one, 2 credit on
  -- duplicate store, 3 in-order flit refused while a request is pending,
  -- 4 release out of order
  BUG          : 0;

type
  seq_t      : 0..SEQ_MOD-1;
  ghost_t    : 0..GHOST_MOD-1;
  count_t    : 0..TX_LIMIT;
  index_t    : 0..TX_LIMIT-1;
  entry_t    : 0..WINDOW-1;
  channel_t  : 0..CHANNEL-1;
  return_t   : 0..RETURN_DEPTH-1;

  flit_kind  : enum { IDLE, NOP, PAYLOAD };
  message_kind : enum { ACK, NAK, REPLAY };
  entry_state : enum { FREE, RECEIVED };

  -- Ghost is the absolute sequence number modulo GHOST_MOD. The receiver
  -- looks only at ghost % SEQ_MOD, the checks use all of it.
  flit_t : record
    bad    : boolean;
    kind   : flit_kind;
    ghost  : ghost_t;
    passed : boolean;
  end;

  message_t : record
    kind : message_kind;
    seq  : seq_t;
  end;

  window_entry_t : record
    state    : entry_state;
    kind     : flit_kind;
    ghost    : ghost_t;
    credited : boolean;
  end;

var
  -- Transmitter with replay buffer
  tx_base      : ghost_t;
  tx_count     : count_t;
  tx_kind      : array [index_t] of flit_kind;
  tx_resend    : count_t;
  tx_nak_valid : boolean;
  tx_nak_index : index_t;

  -- Forward channel
  channel       : array [channel_t] of flit_t;
  channel_count : 0..CHANNEL;

  -- Return path
  returns      : array [return_t] of message_t;
  return_count : 0..RETURN_DEPTH;

  -- Receiver sequence tracker
  rx_expected    : ghost_t;
  rx_window      : array [entry_t] of window_entry_t;
  rx_nak_pending : boolean;

-- ============================================================================
-- Functions
-- ============================================================================

function seq_of(g : ghost_t) : seq_t;
begin
  return g % SEQ_MOD;
end;

function ghost_add(g : ghost_t; n : 0..GHOST_MOD) : ghost_t;
begin
  return (g + n) % GHOST_MOD;
end;

function free_entries() : 0..WINDOW;
var n : 0..WINDOW;
begin
  n := 0;
  for e : entry_t do
    if rx_window[e].state = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure send_return(kind : message_kind; seq : seq_t);
begin
  assert return_count < RETURN_DEPTH "return path overflow";
  returns[return_count].kind := kind;
  returns[return_count].seq := seq;
  return_count := return_count + 1;
end;

procedure push_flit(kind : flit_kind; ghost : ghost_t);
begin
  channel[channel_count].bad := false;
  channel[channel_count].kind := kind;
  channel[channel_count].ghost := ghost;
  channel[channel_count].passed := false;
  channel_count := channel_count + 1;
end;

procedure pop_flit(i : channel_t);
begin
  for j : channel_t do
    if j >= i & j + 1 < channel_count then
      channel[j] := channel[j + 1];
    end;
  end;
  channel_count := channel_count - 1;
  undefine channel[channel_count];
end;

-- ============================================================================
-- Receiver
-- ============================================================================

-- Ask for E again, selectively while enough entries are free
procedure request_expected();
begin
  if rx_nak_pending then
    return;
  end;
  if free_entries() >= THRESHOLD then
    send_return(NAK, seq_of(rx_expected));
  else
    send_return(REPLAY, seq_of(rx_expected));
  end;
  rx_nak_pending := true;
end;

-- Credit return check: once per accepted flit
procedure report_credit(g : ghost_t);
var ahead : ghost_t;
begin
  ahead := (g + GHOST_MOD - rx_expected) % GHOST_MOD;
  assert ahead < SEQ_MOD / 2 "credit reported for a flit behind E";
  if ahead > 0 then
    assert !rx_window[g % WINDOW].credited "credit reported twice";
    rx_window[g % WINDOW].credited := true;
  end;
end;

-- Delivery check: data and order
procedure deliver(kind : flit_kind; g : ghost_t);
begin
  assert g = rx_expected "flit delivered out of order or from an old pass";
  rx_expected := ghost_add(rx_expected, 1);
end;

procedure advance(kind : flit_kind; g : ghost_t);
var e : entry_t;
    next_entry : entry_t;
begin
  if BUG = 4 then
    next_entry := (g + 1) % WINDOW;
    if rx_window[next_entry].state = RECEIVED then
      deliver(rx_window[next_entry].kind, rx_window[next_entry].ghost);
    end;
  end;

  deliver(kind, g);

  -- release every entry already received behind E
  e := rx_expected % WINDOW;
  while rx_window[e].state = RECEIVED do
    assert rx_window[e].ghost = rx_expected "window entry holds another flit";
    assert rx_window[e].credited "stored flit released without credit return";
    deliver(rx_window[e].kind, rx_window[e].ghost);
    rx_window[e].state := FREE;
    undefine rx_window[e].kind;
    undefine rx_window[e].ghost;
    undefine rx_window[e].credited;
    e := rx_expected % WINDOW;
  end;

  rx_nak_pending := false;
  send_return(ACK, seq_of(ghost_add(rx_expected, GHOST_MOD - 1)));
end;

procedure receive(f : flit_t);
var d : seq_t;
    e : entry_t;
    limit : 0..SEQ_MOD;
begin
  if f.bad then
    request_expected();
    return;
  end;

  if f.kind = IDLE then
    return;
  end;

  d := (seq_of(f.ghost) + SEQ_MOD - seq_of(rx_expected)) % SEQ_MOD;
  limit := WINDOW;
  if BUG = 1 then
    limit := WINDOW + 1;
  end;

  if d = 0 & BUG = 3 & rx_nak_pending then
    return;
  end;

  if d = 0 then
    -- in order
    assert rx_window[f.ghost % WINDOW].state = FREE "expected entry already owned";
    report_credit(f.ghost);
    advance(f.kind, f.ghost);

  elsif d < limit then
    -- out of order, kept if the entry is free
    e := f.ghost % WINDOW;
    if rx_window[e].state = FREE then
      rx_window[e].state := RECEIVED;
      rx_window[e].kind := f.kind;
      rx_window[e].ghost := f.ghost;
      rx_window[e].credited := false;
      report_credit(f.ghost);
    else
      assert rx_window[e].ghost = f.ghost "received entry overwritten by another flit";
      if BUG = 2 then
        report_credit(f.ghost);
      end;
    end;
    request_expected();

  elsif d >= SEQ_MOD / 2 then
    -- duplicate behind E, dropped silently

  else
    -- beyond the window
    if !rx_nak_pending then
      send_return(REPLAY, seq_of(rx_expected));
      rx_nak_pending := true;
    end;
  end;
end;

-- ============================================================================
-- Transmitter
-- ============================================================================

procedure send_entry(i : index_t);
begin
  push_flit(tx_kind[i], ghost_add(tx_base, i));
end;

-- Offset of a returned sequence number from the oldest unacknowledged flit
function offset_of(s : seq_t) : seq_t;
begin
  return (s + SEQ_MOD - seq_of(tx_base)) % SEQ_MOD;
end;

procedure take_ack(s : seq_t);
var n : seq_t;
begin
  n := (offset_of(s) + 1) % SEQ_MOD;
  if n > tx_count then
    error "acknowledgement of a flit never sent";
  end;
  for i : index_t do
    if i + n < tx_count then
      tx_kind[i] := tx_kind[i + n];
    else
      undefine tx_kind[i];
    end;
  end;
  tx_base := ghost_add(tx_base, n);
  tx_count := tx_count - n;
  if tx_resend > n then
    tx_resend := tx_resend - n;
  else
    tx_resend := 0;
  end;
  if tx_nak_valid then
    if tx_nak_index < n then
      tx_nak_valid := false;
      undefine tx_nak_index;
    else
      tx_nak_index := tx_nak_index - n;
    end;
  end;
end;

procedure take_nak(s : seq_t);
var n : seq_t;
begin
  n := offset_of(s);
  if n > tx_count then
    error "NAK for a flit never sent";
  end;
  -- A NAK for the next new number follows a corrupted IDLE flit
  if n < tx_count then
    tx_nak_valid := true;
    tx_nak_index := n;
  end;
end;

procedure take_replay(s : seq_t);
var n : seq_t;
begin
  n := offset_of(s);
  if n > tx_count then
    error "replay request for a flit never sent";
  end;
  if n < tx_resend then
    tx_resend := n;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "link up"
begin
  tx_base := 0;
  tx_count := 0;
  undefine tx_kind;
  tx_resend := 0;
  tx_nak_valid := false;
  undefine tx_nak_index;

  undefine channel;
  channel_count := 0;

  undefine returns;
  return_count := 0;

  rx_expected := 0;
  for e : entry_t do
    rx_window[e].state := FREE;
    undefine rx_window[e].kind;
    undefine rx_window[e].ghost;
    undefine rx_window[e].credited;
  end;
  rx_nak_pending := false;
end;

-- ============================================================================
-- Transmitter rules
-- ============================================================================

rule "send selective replay"
  tx_nak_valid & channel_count < CHANNEL
==>
begin
  send_entry(tx_nak_index);
  tx_nak_valid := false;
  undefine tx_nak_index;
end;

rule "send standard replay"
  !tx_nak_valid & tx_resend < tx_count & channel_count < CHANNEL
==>
begin
  send_entry(tx_resend);
  tx_resend := tx_resend + 1;
end;

ruleset kind : flit_kind do
  rule "send new flit"
    kind != IDLE & !tx_nak_valid & tx_resend = tx_count
    & tx_count < TX_LIMIT & channel_count < CHANNEL
  ==>
  begin
    tx_kind[tx_count] := kind;
    send_entry(tx_count);
    tx_count := tx_count + 1;
    tx_resend := tx_count;
  end;
end;

rule "send idle"
  channel_count < CHANNEL
==>
begin
  push_flit(IDLE, 0);
  undefine channel[channel_count - 1].ghost;
end;

-- The replay timer only expires on a quiet link
rule "replay timer"
  REPLAY_TIMER & tx_count > 0 & tx_resend = tx_count & !tx_nak_valid
  & channel_count = 0 & return_count = 0
==>
begin
  tx_resend := 0;
end;

rule "take return message"
  return_count > 0
==>
var m : message_t;
begin
  m := returns[0];
  for i : return_t do
    if i + 1 < return_count then
      returns[i] := returns[i + 1];
    end;
  end;
  return_count := return_count - 1;
  undefine returns[return_count];

  switch m.kind
  case ACK:    take_ack(m.seq);
  case NAK:    take_nak(m.seq);
  case REPLAY: take_replay(m.seq);
  end;
end;

-- ============================================================================
-- Channel rules
-- ============================================================================

-- Corruption and a dropped flit look alike to the receiver
ruleset i : channel_t do
  rule "corrupt flit"
    i < channel_count & !channel[i].bad
  ==>
  begin
    channel[i].bad := true;
    undefine channel[i].kind;
    undefine channel[i].ghost;
  end;
end;

-- ============================================================================
-- Receiver rules
-- ============================================================================

rule "receive oldest flit"
  channel_count > 0 & return_count < RETURN_DEPTH
==>
var f : flit_t;
begin
  f := channel[0];
  pop_flit(0);
  receive(f);
end;

-- Each flit can be overtaken once, which bounds the reordering
rule "receive overtaking flit"
  REORDER & channel_count = 2 & !channel[0].passed & return_count < RETURN_DEPTH
==>
var f : flit_t;
begin
  f := channel[1];
  pop_flit(1);
  channel[0].passed := true;
  receive(f);
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "receiver never ahead of the transmitter"
  (rx_expected + GHOST_MOD - tx_base) % GHOST_MOD <= tx_count;

invariant "window holds only flits ahead of E"
  forall e : entry_t do
    rx_window[e].state = RECEIVED ->
      ((rx_window[e].ghost + GHOST_MOD - rx_expected) % GHOST_MOD > 0
       & (rx_window[e].ghost + GHOST_MOD - rx_expected) % GHOST_MOD < WINDOW
       & (rx_window[e].ghost + GHOST_MOD - tx_base) % GHOST_MOD < tx_count)
  end;

liveness "every sent flit is acknowledged"
  tx_count = 0 & channel_count = 0 & return_count = 0;
