-- ----------------------------------------------------------------------------
-- swap_messages.m  Message model of one page swap and redirect
-- ----------------------------------------------------------------------------
--
-- Every event is atomic here: a host header is decided and performed in one
-- step, and each copy request is performed when it is issued. The fabric keeps
-- the read responses and owed credits, and returns them in any order.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  LINES   : 3;    -- lines per page
  PAIRS   : 2;    -- staging pairs, a slot is line mod PAIRS
  CREDITS : 2;    -- credits per copy channel
  INFLIGHT: 2;    -- responses held by the fabric for one tag

type
  line_t   : 0..LINES-1;
  slot_t   : 0..PAIRS-1;
  pointer_t: 0..LINES;
  half_t   : 0..2*LINES;
  credit_t : 0..CREDITS;
  page_t   : enum { INCOMING, OUTGOING };
  side_t   : enum { FAST, SLOW };           -- location A (frame) or B (slow page)
  op_t     : enum { READ, FULL_WRITE, PARTIAL_WRITE };
  choice_t : enum { OLD, NEW, WAIT };

  -- A copy of a line, fresh while it holds the last write
  content_t: record
    page : page_t;
    line : line_t;
    fresh: boolean;
  end;

  half_state_t: record
    returned: boolean;
    stale   : boolean;
    dirty   : boolean;
    data    : content_t;
  end;

  slot_state_t: record
    incoming     : half_state_t;
    outgoing     : half_state_t;
    skip         : boolean;
    incoming_done: boolean;
    outgoing_done: boolean;
  end;

  flight_t: record
    count: 0..INFLIGHT;
    data : array [0..INFLIGHT-1] of content_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  memory       : array [side_t] of array [line_t] of content_t;
  read_pointer : half_t;       -- next read, 2*line for outgoing, 2*line+1 incoming
  retire       : pointer_t;    -- every line below has both writes issued
  slots        : array [slot_t] of slot_state_t;
  flight       : array [slot_t] of array [page_t] of flight_t;
  read_credits : credit_t;
  write_credits: credit_t;
  read_owed    : credit_t;
  write_owed   : credit_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function slot_of(l: line_t): slot_t;
begin
  return l % PAIRS;
end;

function old_side(p: page_t): side_t;
begin
  if p = INCOMING then
    return SLOW;
  endif;
  return FAST;
end;

function new_side(p: page_t): side_t;
begin
  if p = INCOMING then
    return FAST;
  endif;
  return SLOW;
end;

function staged(p: page_t; l: line_t): boolean;
begin
  if p = OUTGOING then
    return read_pointer > 2*l;
  endif;
  return read_pointer > 2*l+1;
end;

function fast_overwritten(l: line_t): boolean;
begin
  return slots[slot_of(l)].incoming_done | slots[slot_of(l)].skip;
end;

-- Redirect rules for a host header to line l of page p
function decide(p: page_t; l: line_t; op: op_t): choice_t;
var s: slot_t;
begin
  s := slot_of(l);
  if l < retire then
    return NEW;
  endif;
  if !staged(OUTGOING, l) then
    return OLD;
  endif;
  if p = OUTGOING then
    if slots[s].outgoing_done then
      return NEW;
    endif;
    if fast_overwritten(l) then
      return WAIT;
    endif;
    if op = READ then
      return OLD;
    endif;
    if slots[s].outgoing.dirty then
      return WAIT;
    endif;
    return OLD;
  endif;
  if !staged(INCOMING, l) then
    return OLD;
  endif;
  if fast_overwritten(l) then
    return NEW;
  endif;
  if op = READ then
    return OLD;
  endif;
  if op = FULL_WRITE then
    if slots[s].outgoing.stale then
      return WAIT;
    endif;
    return NEW;
  endif;
  if slots[s].incoming.dirty then
    return WAIT;
  endif;
  return OLD;
end;

function location(p: page_t; l: line_t; c: choice_t): side_t;
begin
  if c = NEW then
    return new_side(p);
  endif;
  return old_side(p);
end;

function is_last(c: content_t; p: page_t; l: line_t): boolean;
begin
  return c.page = p & c.line = l & c.fresh;
end;

-- A write makes every other copy of the line old
procedure age(p: page_t; l: line_t);
begin
  for d: side_t do
    for k: line_t do
      if is_last(memory[d][k], p, l) then
        memory[d][k].fresh := false;
      endif;
    endfor;
  endfor;
  for s: slot_t do
    if !isundefined(slots[s].incoming.data.page) then
      if is_last(slots[s].incoming.data, p, l) then
        slots[s].incoming.data.fresh := false;
      endif;
    endif;
    if !isundefined(slots[s].outgoing.data.page) then
      if is_last(slots[s].outgoing.data, p, l) then
        slots[s].outgoing.data.fresh := false;
      endif;
    endif;
    for q: page_t do
      for i: 0..INFLIGHT-1 do
        if i < flight[s][q].count then
          if is_last(flight[s][q].data[i], p, l) then
            flight[s][q].data[i].fresh := false;
          endif;
        endif;
      endfor;
    endfor;
  endfor;
end;

-- The fabric performs a read at issue and keeps the response
procedure issue_read(s: slot_t; q: page_t; d: side_t; l: line_t);
begin
  assert flight[s][q].count = 0 "read issued with its tag in flight";
  assert read_credits > 0 "read issued without a credit";
  read_credits := read_credits - 1;
  read_owed := read_owed + 1;
  flight[s][q].data[flight[s][q].count] := memory[d][l];
  flight[s][q].count := flight[s][q].count + 1;
end;

procedure issue_write(d: side_t; l: line_t; c: content_t);
begin
  assert write_credits > 0 "write issued without a credit";
  write_credits := write_credits - 1;
  write_owed := write_owed + 1;
  memory[d][l] := c;
end;

procedure clear_slot(s: slot_t);
begin
  undefine slots[s].incoming.data;
  undefine slots[s].outgoing.data;
  slots[s].incoming.returned := false;
  slots[s].incoming.stale := false;
  slots[s].incoming.dirty := false;
  slots[s].outgoing.returned := false;
  slots[s].outgoing.stale := false;
  slots[s].outgoing.dirty := false;
  slots[s].skip := false;
  slots[s].incoming_done := false;
  slots[s].outgoing_done := false;
end;

function line_of_slot(s: slot_t): line_t;
var l: pointer_t;
begin
  l := retire;
  while l % PAIRS != s do
    l := l + 1;
  endwhile;
  return l;
end;

function slot_active(s: slot_t): boolean;
var l: pointer_t;
begin
  l := retire;
  while l < LINES & l % PAIRS != s do
    l := l + 1;
  endwhile;
  return l < LINES & read_pointer > 2*l;
end;

-- ----------------------------------------------------------------------------
-- Host headers
-- ----------------------------------------------------------------------------
ruleset p: page_t; l: line_t; op: op_t do
  rule "host header"
    decide(p, l, op) != WAIT
  ==>
  var c: choice_t;
      d: side_t;
      s: slot_t;
  begin
    c := decide(p, l, op);
    d := location(p, l, c);
    s := slot_of(l);

    -- Marks
    if l >= retire & staged(OUTGOING, l) & c = OLD & op != READ then
      if p = OUTGOING then
        slots[s].outgoing.stale := true;
        slots[s].outgoing.dirty := true;
      elsif op = PARTIAL_WRITE & staged(INCOMING, l) then
        slots[s].incoming.stale := true;
        slots[s].incoming.dirty := true;
      endif;
    endif;
    if l >= retire & staged(INCOMING, l) & p = INCOMING & op = FULL_WRITE & c = NEW & !fast_overwritten(l) then
      slots[s].skip := true;
      slots[s].incoming.stale := false;
    endif;

    -- Fabric
    switch op
    case READ:
      assert is_last(memory[d][l], p, l) "read does not return the last write";
    case FULL_WRITE:
      age(p, l);
      memory[d][l].page := p;
      memory[d][l].line := l;
      memory[d][l].fresh := true;
    case PARTIAL_WRITE:
      if is_last(memory[d][l], p, l) then
        age(p, l);
        memory[d][l].fresh := true;
      else
        age(p, l);
        memory[d][l].page := p;
        memory[d][l].line := l;
        memory[d][l].fresh := false;
      endif;
    endswitch;
  end;
end;

-- ----------------------------------------------------------------------------
-- Copy unit
-- ----------------------------------------------------------------------------
rule "first read"
  read_pointer < 2*LINES & read_pointer / 2 < retire + PAIRS & read_credits > 0
==>
var l: line_t;
    s: slot_t;
begin
  l := read_pointer / 2;
  s := slot_of(l);
  if read_pointer % 2 = 0 then
    clear_slot(s);
    issue_read(s, OUTGOING, FAST, l);
  else
    issue_read(s, INCOMING, SLOW, l);
  endif;
  read_pointer := read_pointer + 1;
end;

ruleset s: slot_t do
  rule "outgoing read again"
    slot_active(s) & slots[s].outgoing.stale & slots[s].outgoing.returned & read_credits > 0
  ==>
  begin
    assert !fast_overwritten(line_of_slot(s)) "stale outgoing copy after its line was overwritten";
    slots[s].outgoing.stale := false;
    slots[s].outgoing.returned := false;
    issue_read(s, OUTGOING, FAST, line_of_slot(s));
  end;

  rule "incoming read again"
    slot_active(s) & slots[s].incoming.stale & slots[s].incoming.returned & !slots[s].skip & read_credits > 0
  ==>
  begin
    slots[s].incoming.stale := false;
    slots[s].incoming.returned := false;
    issue_read(s, INCOMING, SLOW, line_of_slot(s));
  end;

  rule "incoming write"
    slot_active(s) & staged(INCOMING, line_of_slot(s)) & !slots[s].incoming_done
    & slots[s].incoming.returned & slots[s].outgoing.returned
    & !slots[s].incoming.stale & !slots[s].outgoing.stale & write_credits > 0
  ==>
  begin
    -- A host full-line write already holds the line, so the copy is dropped
    if !slots[s].skip then
      issue_write(FAST, line_of_slot(s), slots[s].incoming.data);
    endif;
    slots[s].incoming_done := true;
  end;

  rule "outgoing write"
    slot_active(s) & slots[s].incoming_done & !slots[s].outgoing_done & write_credits > 0
  ==>
  begin
    assert !slots[s].outgoing.stale "stale outgoing copy written";
    issue_write(SLOW, line_of_slot(s), slots[s].outgoing.data);
    slots[s].outgoing_done := true;
  end;
end;

rule "retire"
  retire < LINES & slots[slot_of(retire)].outgoing_done & read_pointer > 2*retire
==>
begin
  clear_slot(slot_of(retire));
  retire := retire + 1;
end;

-- ----------------------------------------------------------------------------
-- Fabric
-- ----------------------------------------------------------------------------
ruleset s: slot_t; q: page_t; i: 0..INFLIGHT-1 do
  rule "read response"
    i < flight[s][q].count
  ==>
  begin
    if q = INCOMING then
      assert slot_active(s) & !slots[s].incoming.returned "unexpected incoming response";
      slots[s].incoming.returned := true;
      slots[s].incoming.data := flight[s][q].data[i];
    else
      assert slot_active(s) & !slots[s].outgoing.returned "unexpected outgoing response";
      slots[s].outgoing.returned := true;
      slots[s].outgoing.data := flight[s][q].data[i];
    endif;
    if i = 0 & flight[s][q].count = 2 then
      flight[s][q].data[0] := flight[s][q].data[1];
    endif;
    flight[s][q].count := flight[s][q].count - 1;
    undefine flight[s][q].data[flight[s][q].count];
  end;
end;

rule "read credit"
  read_owed > 0
==>
begin
  assert read_credits < CREDITS "read credit beyond the limit";
  read_owed := read_owed - 1;
  read_credits := read_credits + 1;
end;

rule "write credit"
  write_owed > 0
==>
begin
  assert write_credits < CREDITS "write credit beyond the limit";
  write_owed := write_owed - 1;
  write_credits := write_credits + 1;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate
begin
  for l: line_t do
    memory[FAST][l].page := OUTGOING;
    memory[FAST][l].line := l;
    memory[FAST][l].fresh := true;
    memory[SLOW][l].page := INCOMING;
    memory[SLOW][l].line := l;
    memory[SLOW][l].fresh := true;
  endfor;
  read_pointer := 0;
  retire := 0;
  for s: slot_t do
    clear_slot(s);
    for q: page_t do
      flight[s][q].count := 0;
      undefine flight[s][q].data;
    endfor;
  endfor;
  read_credits := CREDITS;
  write_credits := CREDITS;
  read_owed := 0;
  write_owed := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
-- Every line readable now is read from a copy that holds its last write
invariant "one current location"
  forall p: page_t do forall l: line_t do
    decide(p, l, READ) = WAIT
    | is_last(memory[location(p, l, decide(p, l, READ))][l], p, l)
  endforall endforall;

-- A waiting line keeps its last write in staging or in flight
invariant "last write kept"
  forall p: page_t do forall l: line_t do
    decide(p, l, READ) != WAIT
    | (!isundefined(slots[slot_of(l)].outgoing.data.page) & is_last(slots[slot_of(l)].outgoing.data, p, l))
    | exists i: 0..INFLIGHT-1 do
        i < flight[slot_of(l)][OUTGOING].count & is_last(flight[slot_of(l)][OUTGOING].data[i], p, l)
      endexists
  endforall endforall;

invariant "swap ends with both pages moved"
  retire < LINES
  | forall l: line_t do
      is_last(memory[FAST][l], INCOMING, l) & is_last(memory[SLOW][l], OUTGOING, l)
    endforall;

liveness "swap completes"
  retire = LINES & read_owed = 0 & write_owed = 0;
