-- ============================================================================
-- reorder.m : grant, reorder table and retire pipeline, cycle by cycle
-- ============================================================================

-- Port p sends its non-posted requests to port 1 - p, whose far die answers
-- them in any order. Rule "clock" is one core_clk cycle, and the other rules
-- are inputs that take effect between two edges, at most one in each cycle.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  PORTS          : 2;
  RETIRE         : PORTS;
  OTHER          : PORTS;
  ENTRIES        : 4;
  AGES           : 4;
  HOLD_DEPTH     : 1;
  DRAIN_LIMIT    : 4;

type
  port_t   : 0..PORTS-1;
  source_t : 0..PORTS;
  entry_t  : 0..ENTRIES-1;
  span_t   : 0..ENTRIES;
  owed_t   : 0..ENTRIES + HOLD_DEPTH + 2;
  age_t    : 0..AGES-1;
  lane_t   : 1..3;

  -- SKIP is a quarantined index that the tail passed, still inside the ring
  slot_t   : enum { FREE, WAIT, DONE, SKIP };
  kind_t   : enum { REQUEST, RESPONSE };

  -- A tag keeps its age, the number of times its entry was taken since, in
  -- place of the generation bit. The generation in the tag matches the
  -- table's while the age is even. ticket is the number of older responses
  -- still owed to the same requester.
  flit_t : record
    kind   : kind_t;
    entry  : entry_t;
    age    : age_t;
    ticket : owed_t;
  end;

  beat_t : record
    last : boolean;
    flit : flit_t;
  end;

  -- cleared: the requester's link cleared its state since the request
  -- arrived; departed: the request has left the gateway
  entry_state_t : record
    slot        : slot_t;
    quarantined : boolean;
    cleared     : boolean;
    departed    : boolean;
    requester   : port_t;
    ticket      : owed_t;
  end;

  -- request_cleared: the queued request arrived before the requester's
  -- link last cleared its state
  port_state_t : record
    request     : boolean;
    request_cleared : boolean;
    response    : flit_t;
    up          : boolean;
    output_busy : boolean;
    lane        : array[lane_t] of beat_t;
    held        : 0..HOLD_DEPTH;
    hold        : array[0..HOLD_DEPTH-1] of flit_t;
    pending     : array[entry_t] of age_t;
    owed        : owed_t;
    crossed     : owed_t;
  end;

var
  port        : array[port_t] of port_state_t;
  entry       : array[entry_t] of entry_state_t;
  tail        : entry_t;
  span        : span_t;
  source_busy : array[source_t] of boolean;
  stitch_busy : boolean;
  input_taken : boolean;
  active      : boolean;
  drain       : 0..DRAIN_LIMIT;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function target(p : port_t) : port_t;
begin
  return 1 - p;
end;

function lanes_empty(p : port_t) : boolean;
begin
  return forall k : lane_t do isundefined(port[p].lane[k].last) end;
end;

-- What the table sees of a tag: index, generation and arrival port
function tag_matches(f : flit_t; p : port_t) : boolean;
begin
  if isundefined(entry[f.entry].requester) then
    return false;
  end;
  return f.age % 2 = 0 & target(entry[f.entry].requester) = p;
end;

procedure end_quarantine(i : entry_t);
begin
  entry[i].quarantined := false;
  if entry[i].slot = FREE | entry[i].slot = SKIP then
    undefine entry[i].requester;
  end;
end;

function owed(p : port_t) : owed_t;
var count : owed_t;
begin
  count := 0;
  for i : entry_t do
    if entry[i].slot = WAIT | entry[i].slot = DONE then
      if entry[i].requester = p then
        count := count + 1;
      end;
    end;
  end;
  for k : lane_t do
    if !isundefined(port[p].lane[k].last) then
      if port[p].lane[k].last & port[p].lane[k].flit.kind = RESPONSE then
        count := count + 1;
      end;
    end;
  end;
  for k : 0..HOLD_DEPTH-1 do
    if k < port[p].held then
      if port[p].hold[k].kind = RESPONSE then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Some copy of entry i's request or response is still on the far side or
-- on its way back. The quarantine bound counts from the request's leaving
-- the gateway and is taken to outlast the far side, because a responder
-- answers within its limit or never, and the last copy of an answer, lost on
-- its link however often, leaves the far die within 2,310 cycles of the first
-- or the link trains (Ennadai-TGW die-to-die test gateway, sections 4.3, 6.4,
-- 7 and 8.7). The bound of 23 ticks of link up covers both and the way back,
-- 5,568 cycles against 5,632.
function far_in_flight(i : entry_t) : boolean;
begin
  for p : port_t do
    if !isundefined(port[p].pending[i]) then
      return true;
    end;
    if !isundefined(port[p].response.kind) then
      if port[p].response.entry = i then
        return true;
      end;
    end;
  end;
  return false;
end;

-- The request of entry i is still inside the gateway
function in_gateway(i : entry_t) : boolean;
begin
  for p : port_t do
    for k : lane_t do
      if !isundefined(port[p].lane[k].last) then
        if port[p].lane[k].flit.kind = REQUEST & port[p].lane[k].flit.entry = i then
          return true;
        end;
      end;
    end;
    for k : 0..HOLD_DEPTH-1 do
      if k < port[p].held then
        if port[p].hold[k].kind = REQUEST & port[p].hold[k].entry = i then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure fail(i : entry_t);
begin
  entry[i].slot := DONE;
  entry[i].quarantined := true;
end;

-- Every copy of a tag ages when its entry is taken again
procedure age_tags(i : entry_t);
begin
  for p : port_t do
    if !isundefined(port[p].pending[i]) then
      port[p].pending[i] := (port[p].pending[i] + 1) % AGES;
    end;
    if !isundefined(port[p].response.kind) then
      if port[p].response.entry = i then
        port[p].response.age := (port[p].response.age + 1) % AGES;
      end;
    end;
    for k : lane_t do
      if !isundefined(port[p].lane[k].last) then
        if port[p].lane[k].flit.kind = REQUEST
           & port[p].lane[k].flit.entry = i then
          port[p].lane[k].flit.age := (port[p].lane[k].flit.age + 1) % AGES;
        end;
      end;
    end;
    for k : 0..HOLD_DEPTH-1 do
      if k < port[p].held then
        if port[p].hold[k].kind = REQUEST & port[p].hold[k].entry = i then
          port[p].hold[k].age := (port[p].hold[k].age + 1) % AGES;
        end;
      end;
    end;
  end;
end;

-- Entries are renumbered at every step of the head, so that the head is
-- always entry 0. The ring behaves alike from every starting index.
function moved(i : entry_t; step : entry_t) : entry_t;
begin
  return (i + ENTRIES - step) % ENTRIES;
end;

procedure move_flit(var f : flit_t; step : entry_t);
begin
  if !isundefined(f.kind) then
    if f.kind = REQUEST then
      f.entry := moved(f.entry, step);
    end;
    if f.kind = RESPONSE & !isundefined(f.entry) then
      f.entry := moved(f.entry, step);
    end;
  end;
end;

procedure rotate(step : entry_t);
var
  old_entry   : array[entry_t] of entry_state_t;
  old_pending : array[entry_t] of age_t;
begin
  old_entry := entry;
  for i : entry_t do
    entry[moved(i, step)] := old_entry[i];
  end;
  tail := moved(tail, step);
  for p : port_t do
    old_pending := port[p].pending;
    for i : entry_t do
      if isundefined(old_pending[i]) then
        undefine port[p].pending[moved(i, step)];
      else
        port[p].pending[moved(i, step)] := old_pending[i];
      end;
    end;
    move_flit(port[p].response, step);
    for k : lane_t do
      if !isundefined(port[p].lane[k].last) then
        move_flit(port[p].lane[k].flit, step);
      end;
    end;
    for k : 0..HOLD_DEPTH-1 do
      if k < port[p].held then
        move_flit(port[p].hold[k], step);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Output side
-- ----------------------------------------------------------------------------
procedure schedule(p : port_t; f : flit_t);
begin
  assert isundefined(port[p].lane[2].last) & isundefined(port[p].lane[3].last)
    "beats of two flits meet at an output";
  port[p].lane[2].last := false;
  port[p].lane[2].flit := f;
  port[p].lane[3].last := true;
  port[p].lane[3].flit := f;
end;

-- A response reaches its requester, or is dropped because the requester's
-- link is down or has cleared its state. Only the responses that arrive must
-- keep their order. The first "crossed" responses owed to a requester were
-- owed when its link last cleared its state, and none of them may arrive.
procedure settle(p : port_t; f : flit_t; arrived : boolean);
begin
  if arrived then
    assert f.ticket = 0 "response out of order at its requester";
    assert f.ticket >= port[p].crossed
      "response crosses a clearing of its requester's link state";
  end;
  if f.ticket < port[p].crossed then
    port[p].crossed := port[p].crossed - 1;
  end;
  for i : entry_t do
    if entry[i].slot = WAIT | entry[i].slot = DONE then
      if entry[i].requester = p & entry[i].ticket > f.ticket then
        entry[i].ticket := entry[i].ticket - 1;
      end;
    end;
  end;
  for k : lane_t do
    if !isundefined(port[p].lane[k].last) then
      if port[p].lane[k].flit.kind = RESPONSE then
        if port[p].lane[k].flit.ticket > f.ticket then
          port[p].lane[k].flit.ticket := port[p].lane[k].flit.ticket - 1;
        end;
      end;
    end;
  end;
  for k : 0..HOLD_DEPTH-1 do
    if k < port[p].held then
      if port[p].hold[k].kind = RESPONSE
         & port[p].hold[k].ticket > f.ticket then
        port[p].hold[k].ticket := port[p].hold[k].ticket - 1;
      end;
    end;
  end;
  port[p].owed := port[p].owed - 1;
end;

procedure send(p : port_t; f : flit_t);
begin
  if f.kind = REQUEST then
    assert isundefined(port[p].pending[f.entry])
      "tag reused while its request is outstanding";
    assert f.age = 0 "request leaves after its entry was taken again";
    port[p].pending[f.entry] := f.age;
    entry[f.entry].departed := true;
  else
    settle(p, f, true);
  end;
end;

-- While the link is down the egress keeps what reaches it
procedure hold(p : port_t; f : flit_t);
begin
  port[p].hold[port[p].held] := f;
  port[p].held := port[p].held + 1;
end;

-- ----------------------------------------------------------------------------
-- Far side
-- ----------------------------------------------------------------------------
-- Training outlasts the crossbar pipeline, so a link comes up with its lanes
-- empty. A far die keeps its pending requests through a training unless it
-- was reset, and the training clears link state in both cases.
procedure link_up(o : port_t; cleared : boolean);
var f : flit_t;
begin
  port[o].up := true;
  while port[o].held > 0 do
    f := port[o].hold[0];
    for k : 0..HOLD_DEPTH-1 do
      if k + 1 < HOLD_DEPTH then
        port[o].hold[k] := port[o].hold[k + 1];
      else
        undefine port[o].hold[k];
      end;
    end;
    port[o].held := port[o].held - 1;
    if !cleared then
      cover "held request sent after training" f.kind = REQUEST;
      send(o, f);
    elsif f.kind = RESPONSE then
      settle(o, f, false);
    else
      entry[f.entry].departed := true;
    end;
  end;

  if cleared then
    cover "training clears a queued response"
      !isundefined(port[o].response.kind);
    cover "far die keeps a request through a cleared training"
      exists i : entry_t do !isundefined(port[o].pending[i]) end;
    undefine port[o].response;
    port[o].crossed := port[o].owed;
    if port[o].request then
      cover "request queued through its requester's cleared training" true;
      port[o].request_cleared := true;
      port[o].crossed := port[o].owed + 1;
    end;
    for i : entry_t do
      if entry[i].slot = WAIT | entry[i].slot = DONE then
        if entry[i].requester = o then
          entry[i].cleared := true;
        end;
      end;
    end;
  end;
end;

procedure answer(o : port_t; i : entry_t);
begin
  port[o].response.kind := RESPONSE;
  port[o].response.entry := i;
  port[o].response.age := port[o].pending[i];
  undefine port[o].pending[i];
end;

function drained() : boolean;
begin
  return span = 0 & forall i : entry_t do !entry[i].quarantined end
         & forall p : port_t do port[p].owed = 0 end;
end;

-- Work left in the table and on the far side. Every step of a drain that
-- gets anywhere lowers it, and none raises it.
function load() : 0..127;
var count : 0..127;
begin
  count := 0;
  for i : entry_t do
    if entry[i].slot = WAIT then count := count + 2; end;
    if entry[i].slot = DONE then count := count + 1; end;
    if entry[i].quarantined then count := count + 1; end;
  end;
  for p : port_t do
    count := count + port[p].owed;
    if port[p].request then count := count + 7; end;
    if !isundefined(port[p].response.kind) then count := count + 1; end;
    for i : entry_t do
      if !isundefined(port[p].pending[i]) then count := count + 2; end;
    end;
    for k : lane_t do
      if !isundefined(port[p].lane[k].last) then
        if port[p].lane[k].last & port[p].lane[k].flit.kind = REQUEST then
          count := count + 3;
        end;
      end;
    end;
    for k : 0..HOLD_DEPTH-1 do
      if k < port[p].held then
        if port[p].hold[k].kind = REQUEST then count := count + 3; end;
      end;
    end;
  end;
  return count;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------
startstate
begin
  for p : port_t do
    undefine port[p];
    port[p].request := false;
    port[p].request_cleared := false;
    port[p].up := true;
    port[p].output_busy := false;
    port[p].held := 0;
    port[p].owed := 0;
    port[p].crossed := 0;
  end;
  for i : entry_t do
    entry[i].slot := FREE;
    entry[i].quarantined := false;
    entry[i].cleared := false;
    entry[i].departed := false;
    undefine entry[i].requester;
    undefine entry[i].ticket;
  end;
  tail := 0;
  span := 0;
  for s : source_t do
    source_busy[s] := false;
  end;
  stitch_busy := false;
  input_taken := false;
  active := true;
  undefine drain;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------
-- Arbiter choices are enumerated only where two sources can meet
function contended(out : port_t) : boolean;
begin
  return port[target(out)].request & span > 0 & entry[0].slot = DONE;
end;

function responses_meet() : boolean;
begin
  return forall p : port_t do !isundefined(port[p].response.kind) end;
end;

function requests_meet() : boolean;
begin
  return forall p : port_t do port[p].request end;
end;

-- The parameters name the preferred winner of each arbiter. It wins when it
-- is eligible, and the first eligible source wins otherwise, so every
-- round-robin order is covered. The stitch write port may also go to OTHER,
-- which stands for the ports and the local link left out of the model.
ruleset
  prefer0   : source_t;
  prefer1   : source_t;
  stitch    : source_t;
  nonposted : port_t
do
rule "clock"
  (prefer0 = 1 | prefer0 = RETIRE & contended(0))
  & (prefer1 = 0 | prefer1 = RETIRE & contended(1))
  & (stitch = 0 | stitch = 1 & responses_meet() | stitch = OTHER & active
     & exists p : port_t do !isundefined(port[p].response.kind) end)
  & (nonposted = 0 | requests_meet())
  & (active | prefer0 = 1 & prefer1 = 0 & stitch = 0 & nonposted = 0)
==>
var
  prefer    : array[port_t] of source_t;
  offer     : array[port_t] of kind_t;
  granted   : array[source_t] of boolean;
  won       : array[port_t] of source_t;
  writer    : source_t;
  chosen    : source_t;
  retire_ok : boolean;
  discard   : boolean;
  f         : flit_t;
  o         : port_t;
  r         : port_t;
  before    : 0..127;
begin
  -- Quiet far side
  if !active then
    before := load();
    for p : port_t do
      if !port[p].up & lanes_empty(p) then
        link_up(p, false);
      end;
      if port[p].up & isundefined(port[p].response.kind) then
        for i : entry_t do
          if !isundefined(port[p].pending[i])
             & isundefined(port[p].response.kind) then
            answer(p, i);
          end;
        end;
      end;
    end;
  end;

  -- Quarantine bound, taken once the request has left the gateway, no copy
  -- is left on the far side or on the way back, and the output's link is up
  for i : entry_t do
    if entry[i].quarantined & entry[i].departed & !far_in_flight(i) then
      if port[target(entry[i].requester)].up then
        cover "quarantine ends at its bound" active;
        end_quarantine(i);
      end;
    end;
  end;

  prefer[0] := prefer0;
  prefer[1] := prefer1;
  for s : source_t do granted[s] := false; end;
  for p : port_t do undefine won[p]; end;

  -- Offers, the response head first
  for p : port_t do
    undefine offer[p];
    if !source_busy[p] then
      if !isundefined(port[p].response.kind) then
        offer[p] := RESPONSE;
      elsif port[p].request then
        offer[p] := REQUEST;
      end;
    end;
  end;

  -- Stitch write port, which a source outside the model may take
  writer := RETIRE;
  if !stitch_busy & stitch != OTHER then
    for p : port_t do
      if !isundefined(offer[p]) then
        if offer[p] = RESPONSE & (writer = RETIRE | p = stitch) then
          writer := p;
        end;
      end;
    end;
  end;
  if writer != RETIRE then
    granted[writer] := true;
  end;

  -- One non-posted request, and only with a free entry at the tail
  cover "request waits for a full table"
    span = ENTRIES & exists p : port_t do port[p].request end;
  chosen := RETIRE;
  if span < ENTRIES & entry[tail].slot = FREE & !entry[tail].quarantined then
    for p : port_t do
      if !isundefined(offer[p]) then
        o := target(p);
        if offer[p] = REQUEST & (!port[o].up | !port[o].output_busy) then
          if chosen = RETIRE | p = nonposted then
            chosen := p;
          end;
        end;
      end;
    end;
  end;

  -- A request for a port that is down needs no output
  if chosen != RETIRE then
    if !port[target(chosen)].up then
      granted[chosen] := true;
    end;
  end;

  -- A response for a down or cleared requester is discarded at once
  retire_ok := !source_busy[RETIRE] & span > 0 & entry[0].slot = DONE;
  discard := false;
  if retire_ok then
    r := entry[0].requester;
    discard := !port[r].up | entry[0].cleared;
    if discard then
      granted[RETIRE] := true;
    end;
  else
    undefine r;
  end;

  -- Outputs, each with one port and the retire path as candidates
  for out : port_t do
    if port[out].up & !port[out].output_busy then
      if chosen = target(out) then
        won[out] := chosen;
      end;
      if retire_ok & !discard then
        cover "retire path and a request meet at an output"
          r = out & !isundefined(won[out]);
        if r = out & (isundefined(won[out]) | prefer[out] = RETIRE) then
          won[out] := RETIRE;
        end;
      end;
      if !isundefined(won[out]) then
        granted[won[out]] := true;
      end;
    end;
  end;

  -- Reorder table
  if writer != RETIRE then
    f := port[writer].response;
    if tag_matches(f, writer) then
      if entry[f.entry].slot = WAIT then
        assert f.age = 0 "late response completes a newer request";
        entry[f.entry].slot := DONE;
      elsif entry[f.entry].quarantined then
        cover "late response ends a quarantine" true;
        end_quarantine(f.entry);
      end;
    end;
    undefine port[writer].response;
  end;

  if chosen != RETIRE then
    if granted[chosen] then
      age_tags(tail);
      entry[tail].requester := chosen;
      entry[tail].cleared := port[chosen].request_cleared;
      cover "request cleared before its grant" port[chosen].request_cleared;
      entry[tail].ticket := port[chosen].owed;
      port[chosen].owed := port[chosen].owed + 1;
      if port[target(chosen)].up then
        entry[tail].slot := WAIT;
        entry[tail].departed := false;
      else
        entry[tail].slot := DONE;
        entry[tail].departed := true;
      end;
    end;
  end;

  -- Output lanes
  for out : port_t do
    port[out].output_busy := !isundefined(won[out]);
    if !isundefined(won[out]) then
      undefine f;
      if won[out] = RETIRE then
        f.kind := RESPONSE;
        f.ticket := entry[0].ticket;
      else
        f.kind := REQUEST;
        f.entry := tail;
        f.age := 0;
      end;
      schedule(out, f);
    end;
  end;

  -- Ring pointers
  if chosen != RETIRE & granted[chosen] then
    tail := (tail + 1) % ENTRIES;
    span := span + 1;
  elsif span < ENTRIES & entry[tail].slot = FREE & entry[tail].quarantined then
    cover "tail passes a quarantined entry" true;
    entry[tail].slot := SKIP;
    tail := (tail + 1) % ENTRIES;
    span := span + 1;
  end;

  if granted[RETIRE] | span > 0 & entry[0].slot = SKIP then
    undefine f;
    if granted[RETIRE] then
      f.kind := RESPONSE;
      f.ticket := entry[0].ticket;
    end;
    entry[0].slot := FREE;
    undefine entry[0].ticket;
    if !entry[0].quarantined then
      undefine entry[0].requester;
    end;
    if granted[RETIRE] & discard then
      cover "response of a cleared requester discarded" entry[0].cleared;
      settle(r, f, false);
    end;
    entry[0].cleared := false;
    span := span - 1;
    rotate(1);
  end;

  -- Pops and reservations
  for p : port_t do
    if granted[p] & offer[p] = REQUEST then
      port[p].request := false;
      port[p].request_cleared := false;
    end;
  end;
  for s : source_t do
    source_busy[s] := granted[s];
  end;
  stitch_busy := writer != RETIRE | stitch = OTHER & !stitch_busy;
  input_taken := false;

  -- Output registers
  for out : port_t do
    if !isundefined(port[out].lane[1].last) then
      if port[out].lane[1].last then
        f := port[out].lane[1].flit;
        undefine port[out].lane[1];
        if port[out].up then
          send(out, f);
        else
          hold(out, f);
        end;
      end;
    end;
    port[out].lane[1] := port[out].lane[2];
    port[out].lane[2] := port[out].lane[3];
    undefine port[out].lane[3];
  end;

  if !active then
    assert load() <= before "drain adds work";
    if drained() | load() < before then
      drain := 0;
    else
      assert drain < DRAIN_LIMIT "table does not drain";
      drain := drain + 1;
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Inputs
-- ----------------------------------------------------------------------------
ruleset p : port_t do
  rule "request"
    active & !input_taken & !port[p].request & !source_busy[p]
  ==>
  begin
    input_taken := true;
    port[p].request := true;
  end;
end;

ruleset o : port_t do

  rule "link down"
    active & !input_taken & port[o].up
  ==>
  begin
    input_taken := true;
    port[o].up := false;
    for i : entry_t do
      if entry[i].slot = WAIT & target(entry[i].requester) = o then
        fail(i);
      end;
    end;
  end;

  rule "link up"
    active & !input_taken & !port[o].up & lanes_empty(o)
  ==>
  begin
    input_taken := true;
    link_up(o, false);
  end;

  rule "link up, state cleared"
    active & !input_taken & !port[o].up & lanes_empty(o)
  ==>
  begin
    input_taken := true;
    link_up(o, true);
  end;

  rule "link up, far die reset"
    active & !input_taken & !port[o].up & lanes_empty(o)
    & exists i : entry_t do !isundefined(port[o].pending[i]) end
  ==>
  begin
    input_taken := true;
    undefine port[o].pending;
    link_up(o, true);
  end;

  ruleset i : entry_t do
    rule "far die answers"
      active & !input_taken & port[o].up & !isundefined(port[o].pending[i])
      & isundefined(port[o].response.kind)
    ==>
    begin
      input_taken := true;
      answer(o, i);
    end;
  end;

end;

ruleset i : entry_t do
  rule "timeout"
    active & !input_taken & entry[i].slot = WAIT
  ==>
  begin
    input_taken := true;
    fail(i);
  end;
end;

-- From here on the far dies answer and links come back with their state, and
-- the table must drain without DRAIN_LIMIT cycles in a row that get nowhere.
rule "quiesce"
  active & !input_taken
==>
begin
  active := false;
  drain := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "every owed response has an entry or a flit"
  forall p : port_t do
    port[p].owed = owed(p)
  end;

invariant "a request that has left is not inside the gateway"
  forall i : entry_t do
    entry[i].departed -> !in_gateway(i)
  end;
