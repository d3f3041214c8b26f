-- ============================================================================
-- link.m : link protocol model, two ends over lossy channels
-- ============================================================================

-- End A sends flits into the ingress queue of end B under B's credits. End B
-- sends sequenced flits of its own, one at a time, so that A receives replays
-- with stale link fields. B's flits need no credit, and A's flits always
-- carry A's current acknowledge.

-- Counts are kept relative to the transmitter that owns them. Sequence
-- numbers count from its acknowledged number and credit counts from its sent
-- count, and every copy moves when those advance. The protocol compares
-- counts only modulo MODULUS, so this folds the rotations of the state space
-- and keeps every wrap.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  MODULUS         : 8;
  DEPTH           : 2;
  WINDOW          : 3;
  REVERSE_WINDOW  : 1;
  CHANNEL         : 2;
  REVERSE_CHANNEL : 2;

  ACK_LEAD        : MODULUS - WINDOW - 1;
  CREDIT_LEAD     : MODULUS - DEPTH - 1;

  A : 0;
  B : 1;

type
  end_t    : 0..1;
  count_t  : 0..MODULUS-1;
  seq_t    : -2*MODULUS..2*MODULUS;
  window_t : 0..WINDOW;
  slot_t   : 0..WINDOW-1;
  fill_t   : 0..CHANNEL;
  kind_t   : enum { DATA, UPDATE, NAK };
  nak_t    : enum { NAK_NONE, NAK_OWED, NAK_SENT };

  flit_t : record
    kind   : kind_t;
    seq    : seq_t;
    ack    : count_t;
    credit : count_t;
  end;

  channel_t : record
    fill : fill_t;
    flit : array[0..CHANNEL-1] of flit_t;
  end;

  -- stored_ack and stored_credit are B's single retry entry. credit is A's
  -- copy of B's advertised count, and queued and advertised belong to B.
  end_state_t : record
    unacked       : window_t;
    replay        : slot_t;
    stored_ack    : count_t;
    stored_credit : count_t;
    credit        : count_t;
    update_due    : boolean;
    expected      : seq_t;
    nak           : nak_t;
    queued        : 0..DEPTH;
    advertised    : count_t;
  end;

var
  link    : array[end_t] of end_state_t;
  channel : array[end_t] of channel_t;
  active  : boolean;

-- ----------------------------------------------------------------------------
-- Counts
-- ----------------------------------------------------------------------------
function far(e : end_t) : end_t;
begin
  return 1 - e;
end;

function window(e : end_t) : window_t;
begin
  if e = A then return WINDOW; end;
  return REVERSE_WINDOW;
end;

function capacity(e : end_t) : fill_t;
begin
  if e = A then return CHANNEL; end;
  return REVERSE_CHANNEL;
end;

function wrap(value : seq_t) : count_t;
begin
  return (value + 2 * MODULUS) % MODULUS;
end;

function distance(first : count_t; last : count_t) : count_t;
begin
  return (last + MODULUS - first) % MODULUS;
end;

-- B holds its link fields back within reach of its stored copy, so that a
-- replay of the copy can never pass at A for an advance.
function ack_field(e : end_t) : count_t;
var ack : count_t;
begin
  ack := wrap(link[e].expected - 1);
  if e = B & link[B].unacked > 0 then
    if distance(link[B].stored_ack, ack) > ACK_LEAD then
      return (link[B].stored_ack + ACK_LEAD) % MODULUS;
    end;
  end;
  return ack;
end;

function credit_field() : count_t;
begin
  if link[B].unacked > 0 then
    if distance(link[B].stored_credit, link[B].advertised) > CREDIT_LEAD then
      return (link[B].stored_credit + CREDIT_LEAD) % MODULUS;
    end;
  end;
  return link[B].advertised;
end;

-- ----------------------------------------------------------------------------
-- Moving the counts
-- ----------------------------------------------------------------------------
procedure shift_seq(e : end_t; step : count_t);
var f : end_t;
begin
  f := far(e);
  link[f].expected := link[f].expected - step;
  if f = B & link[B].unacked > 0 then
    link[B].stored_ack := wrap(link[B].stored_ack - step);
  end;
  for i : 0..CHANNEL-1 do
    if i < channel[e].fill then
      if channel[e].flit[i].kind = DATA then
        channel[e].flit[i].seq := channel[e].flit[i].seq - step;
      end;
    end;
    if i < channel[f].fill then
      channel[f].flit[i].ack := wrap(channel[f].flit[i].ack - step);
    end;
  end;
end;

procedure shift_credit();
begin
  link[A].credit := wrap(link[A].credit - 1);
  link[B].advertised := wrap(link[B].advertised - 1);
  if link[B].unacked > 0 then
    link[B].stored_credit := wrap(link[B].stored_credit - 1);
  end;
  for i : 0..CHANNEL-1 do
    if i < channel[B].fill then
      channel[B].flit[i].credit := wrap(channel[B].flit[i].credit - 1);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Channel
-- ----------------------------------------------------------------------------
procedure push(e : end_t; kind : kind_t; seq : seq_t);
var
  flit   : flit_t;
  replay : boolean;
begin
  replay := kind = DATA & !isundefined(link[e].replay);
  flit.kind := kind;
  if kind = DATA then
    flit.seq := seq;
  else
    undefine flit.seq;
  end;

  cover "credit count held back" e = B & credit_field() != link[B].advertised;
  if e = B & replay then
    flit.ack := link[B].stored_ack;
    flit.credit := link[B].stored_credit;
  else
    flit.ack := ack_field(e);
    if e = B then
      flit.credit := credit_field();
    else
      undefine flit.credit;
    end;
  end;

  link[e].update_due := flit.ack != ack_field(e);
  if e = B then
    link[B].update_due := link[B].update_due | flit.credit != credit_field();
  end;

  channel[e].flit[channel[e].fill] := flit;
  channel[e].fill := channel[e].fill + 1;
end;

procedure pop_channel(e : end_t);
begin
  for i : 0..CHANNEL-1 do
    if i + 1 < CHANNEL then
      channel[e].flit[i] := channel[e].flit[i + 1];
    else
      undefine channel[e].flit[i];
    end;
  end;
  channel[e].fill := channel[e].fill - 1;
end;

-- ----------------------------------------------------------------------------
-- Transmitter
-- ----------------------------------------------------------------------------
procedure release(e : end_t; step : count_t);
begin
  link[e].unacked := link[e].unacked - step;
  if e = B & link[B].unacked = 0 then
    undefine link[B].stored_ack;
    undefine link[B].stored_credit;
  end;
  if !isundefined(link[e].replay) then
    if link[e].replay > step then
      link[e].replay := link[e].replay - step;
    else
      link[e].replay := 0;
    end;
    if link[e].replay >= link[e].unacked then
      undefine link[e].replay;
    end;
  end;
  shift_seq(e, step);
end;

procedure start_replay(e : end_t);
begin
  if link[e].unacked > 0 then
    link[e].replay := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Training
-- ----------------------------------------------------------------------------
-- Training is one step. The pattern outlasts the channel, so every flit in
-- flight is gone before the handshake.
procedure train(lost : boolean);
var gap : count_t;
begin
  for e : end_t do
    undefine channel[e].flit;
    channel[e].fill := 0;
    link[e].nak := NAK_NONE;
    link[e].update_due := false;
  end;

  if lost then
    if !isundefined(link[A].unacked) then
      cover "cleared link state loses flits"
        link[B].expected <= link[A].unacked;
    end;
    for e : end_t do
      link[e].unacked := 0;
      undefine link[e].replay;
      link[e].expected := 1;
    end;
    undefine link[B].stored_ack;
    undefine link[B].stored_credit;
    link[B].advertised := DEPTH - link[B].queued;
    link[A].credit := link[B].advertised;
  else
    -- The expected number of a train flit is held back like ack_seq
    for e : end_t do
      gap := ack_field(far(e));
      assert gap <= link[e].unacked "far end expects a flit never sent";
      release(e, gap);
    end;
    for e : end_t do
      start_replay(e);
    end;
    if distance(link[A].credit, credit_field()) <= DEPTH then
      link[A].credit := credit_field();
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Receiver
-- ----------------------------------------------------------------------------
procedure take_fields(e : end_t; flit : flit_t);
var step : count_t;
begin
  step := flit.ack;
  if step >= 1 & step <= link[e].unacked then
    assert step <= wrap(link[far(e)].expected - 1) "stale acknowledge taken";
    release(e, step);
  end;

  if e = A then
    cover "replayed count at the limit of its lead"
      distance(flit.credit, link[B].advertised) = CREDIT_LEAD;
    step := distance(link[A].credit, flit.credit);
    if step >= 1 & step <= DEPTH then
      assert step <= distance(link[A].credit, link[B].advertised)
        "stale credit taken";
      link[A].credit := flit.credit;
    end;
  end;
end;

procedure receive(e : end_t; flit : flit_t);
var
  ahead   : count_t;
  unacked : window_t;
  ack     : count_t;
  credit  : count_t;
begin
  unacked := link[e].unacked;
  ack := ack_field(e);
  if e = B then
    credit := credit_field();
  end;

  take_fields(e, flit);

  switch flit.kind
  case NAK:
    -- ack_seq taken, or equal to the acknowledged number already
    if flit.ack <= unacked then
      start_replay(e);
    end;
  case DATA:
    ahead := wrap(flit.seq - link[e].expected);
    if ahead = 0 then
      assert flit.seq = link[e].expected "flit delivered out of order";
      if e = B then
        assert link[B].queued < DEPTH "ingress queue overrun";
        cover "ingress queue fills" link[B].queued = DEPTH - 1;
        link[B].queued := link[B].queued + 1;
      end;
      link[e].expected := link[e].expected + 1;
      link[e].nak := NAK_NONE;
    elsif ahead < MODULUS / 2 then
      if link[e].nak = NAK_NONE then
        link[e].nak := NAK_OWED;
      end;
    end;
  case UPDATE:
  end;

  if ack != ack_field(e) then
    link[e].update_due := true;
  end;
  if e = B then
    if credit != credit_field() then
      link[B].update_due := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------
startstate
begin
  active := true;
  for e : end_t do
    undefine link[e];
  end;
  link[B].queued := 0;
  train(true);
end;

-- ----------------------------------------------------------------------------
-- Transmit order
-- ----------------------------------------------------------------------------
ruleset e : end_t do

  rule "send nak"
    channel[e].fill < capacity(e) & link[e].nak = NAK_OWED
  ==>
  begin
    push(e, NAK, 0);
    link[e].nak := NAK_SENT;
  end;

  rule "send replay"
    channel[e].fill < capacity(e) & link[e].nak != NAK_OWED
    & !isundefined(link[e].replay)
  ==>
  begin
    push(e, DATA, link[e].replay + 1);
    if link[e].replay + 1 < link[e].unacked then
      link[e].replay := link[e].replay + 1;
    else
      undefine link[e].replay;
    end;
  end;

  rule "send new flit"
    channel[e].fill < capacity(e) & link[e].nak != NAK_OWED
    & isundefined(link[e].replay) & link[e].unacked < window(e)
    & (e = A & link[A].credit != 0 | e = B & active)
  ==>
  begin
    if e = B then
      link[B].stored_ack := ack_field(B);
      link[B].stored_credit := credit_field();
    end;
    push(e, DATA, link[e].unacked + 1);
    link[e].unacked := link[e].unacked + 1;
    if e = A then
      shift_credit();
    end;
  end;

  rule "send update"
    channel[e].fill < capacity(e) & link[e].nak != NAK_OWED
    & isundefined(link[e].replay) & link[e].update_due
  ==>
  begin
    push(e, UPDATE, 0);
  end;

  -- An idle end repeats its link fields, because otherwise a lost update is
  -- never sent again.
  rule "send keepalive"
    channel[A].fill = 0 & channel[B].fill = 0 & link[e].nak != NAK_OWED
    & isundefined(link[e].replay) & !link[e].update_due
  ==>
  begin
    push(e, UPDATE, 0);
  end;

-- ----------------------------------------------------------------------------
-- Channel and timer
-- ----------------------------------------------------------------------------
  rule "deliver"
    channel[far(e)].fill > 0
  ==>
  var flit : flit_t;
  begin
    flit := channel[far(e)].flit[0];
    pop_channel(far(e));
    receive(e, flit);
  end;

  rule "corrupt"
    channel[far(e)].fill > 0
  ==>
  begin
    pop_channel(far(e));
    if link[e].nak = NAK_NONE then
      link[e].nak := NAK_OWED;
    end;
  end;

  rule "drop"
    channel[far(e)].fill > 0
  ==>
  begin
    pop_channel(far(e));
  end;

  -- The timer runs far longer than the channel and a replay burst
  rule "replay timeout"
    link[e].unacked > 0 & channel[e].fill = 0 & isundefined(link[e].replay)
  ==>
  begin
    start_replay(e);
  end;

-- ----------------------------------------------------------------------------
-- Faults
-- ----------------------------------------------------------------------------
  rule "reset"
    active
  ==>
  begin
    if e = B then
      link[B].queued := 0;
    end;
    train(true);
  end;

end;

rule "pop queue"
  link[B].queued > 0
==>
var credit : count_t;
begin
  credit := credit_field();
  link[B].queued := link[B].queued - 1;
  link[B].advertised := (link[B].advertised + 1) % MODULUS;
  if credit != credit_field() then
    link[B].update_due := true;
  end;
end;

rule "retrain"
  active
==>
begin
  train(false);
end;

-- Faults and new flits from B stop here for good, so that the liveness
-- check cannot lean on them.
rule "quiesce"
  active
==>
begin
  active := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "receiver within the unacknowledged flits"
  link[B].expected >= 1 & link[B].expected <= link[A].unacked + 1
  & link[A].expected >= 1 & link[A].expected <= link[B].unacked + 1;

invariant "credits cover the far queue"
  link[B].advertised + link[B].queued <= DEPTH
  & link[A].credit <= link[B].advertised;

liveness "link settles"
  link[A].unacked = 0 & link[B].unacked = 0
  & channel[A].fill = 0 & channel[B].fill = 0
  & link[B].queued = 0 & link[A].credit = DEPTH;
