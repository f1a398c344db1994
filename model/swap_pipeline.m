-- ----------------------------------------------------------------------------
-- swap_pipeline.m  Cycle model of the output stage and copy unit
-- ----------------------------------------------------------------------------
--
-- One rule firing is one core clock cycle. The rule's parameters are the
-- inputs of that cycle: the header looked up, fab_req_ready, the read
-- response delivered and the start of the next swap. Every register is
-- updated from its value at the start of the cycle, so the rule reads the
-- snapshots copy_now and output_now and writes copy and the output stage.

-- ----------------------------------------------------------------------------
-- Sizes and environment bounds
-- ----------------------------------------------------------------------------
const
  LINES        : 2;    -- lines per page
  PAIRS        : 1;    -- staging pairs
  QUEUE        : 1;    -- credits less one, the queue holds one entry more
  CREDITS      : 2;    -- credits per copy channel
  RESPONSE_MAX : 2;    -- a read response arrives 1 to RESPONSE_MAX cycles after issue
  RESPONSES    : 3;    -- response FIFO entries
  WAIT_LIMIT   : 16;   -- cycles a header may wait at the queue head
  STALL_LIMIT  : 10;   -- cycles the copy may go without issuing or retiring

type
  line_t    : 0..LINES-1;
  slot_t    : 0..PAIRS-1;
  pointer_t : 0..LINES;
  half_t    : 0..2*LINES;
  credit_t  : 0..CREDITS;
  count_t   : 0..QUEUE+1;
  fifo_t    : 0..RESPONSES;
  age_t     : 0..RESPONSE_MAX;

  -- Way w holds X (a slow tag) at the start, W is the way's own page and C the candidate
  page_t    : enum { PAGE_X, PAGE_W, PAGE_C };
  location_t: enum { FRAME, SLOW_X, SLOW_C };
  side_t    : enum { INCOMING, OUTGOING };
  op_t      : enum { READ, FULL_WRITE, PARTIAL_WRITE };
  choice_t  : enum { OLD, NEW, WAIT };
  write_t   : enum { W_IDLE, W_RESERVED, W_IN_WAIT, W_IN_SENT, W_OUT_WAIT, W_OUT_SENT };
  swap_t    : enum { SWAP_IDLE, SWAP_COPY, SWAP_UPDATE, SWAP_DRAIN };
  sequence_t: enum { RESTORE_READY, RESTORE, SWAP_READY, SWAP, FINISHED };

  content_t: record
    page : page_t;
    line : line_t;
    fresh: boolean;
  end;

  header_t: record
    page      : page_t;
    line      : line_t;
    op        : op_t;
    generation: boolean;
    location  : location_t;   -- from the table, replaced by the redirect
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

  read_op_t: record
    slot    : slot_t;
    side    : side_t;
    location: location_t;
    line    : line_t;
  end;

  response_t: record
    slot: slot_t;
    side: side_t;
    data: content_t;
  end;

  flight_t: record
    valid: boolean;
    age  : age_t;
    data : content_t;
  end;

  copy_t: record
    phase        : swap_t;
    generation   : boolean;
    incoming     : page_t;
    outgoing     : page_t;
    slow         : location_t;
    read_pointer : half_t;
    retire       : pointer_t;
    slots        : array [slot_t] of slot_state_t;
    read_pending : boolean;
    read_fresh   : boolean;
    read_block   : boolean;
    read_op      : read_op_t;
    read_valid   : boolean;
    read_port    : read_op_t;
    write_phase  : write_t;
    write_slot   : slot_t;
    write_target : line_t;
    write_fresh  : boolean;
    write_block  : boolean;
    write_valid  : boolean;
    write_location: location_t;
    write_line   : line_t;
    write_data   : content_t;
    responses    : array [0..RESPONSES-1] of response_t;
    response_count: fifo_t;
    read_credits : credit_t;
    write_credits: credit_t;
    quiet        : 0..2;
  end;

  output_t: record
    count     : count_t;
    queue     : array [0..QUEUE] of header_t;
    valid     : boolean;
    register  : header_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  memory     : array [location_t] of array [line_t] of content_t;
  occupant   : page_t;
  generation : boolean;
  lookup     : header_t;
  lookup_valid: boolean;
  output     : output_t;
  copy       : copy_t;
  flight     : array [slot_t] of array [side_t] of flight_t;
  read_owed  : credit_t;
  write_owed : credit_t;
  stall_fabric: boolean;
  sequence   : sequence_t;
  update_now : boolean;
  head_wait  : 0..WAIT_LIMIT;
  copy_stall : 0..STALL_LIMIT;

-- ----------------------------------------------------------------------------
-- Table and pages
-- ----------------------------------------------------------------------------
function home(p: page_t): location_t;
begin
  if p = PAGE_X then
    return SLOW_X;
  endif;
  return SLOW_C;
end;

-- Lookup through the way's occupant
function translate(p: page_t; o: page_t): location_t;
begin
  if p = o then
    return FRAME;
  endif;
  if p = PAGE_W then
    return home(o);
  endif;
  return home(p);
end;

function slot_of(l: line_t): slot_t;
begin
  return l % PAIRS;
end;

function line_of_slot(c: copy_t; s: slot_t): pointer_t;
var l: pointer_t;
begin
  l := c.retire;
  while l < LINES & l % PAIRS != s do
    l := l + 1;
  endwhile;
  return l;
end;

function slot_active(c: copy_t; s: slot_t): boolean;
var l: pointer_t;
begin
  l := line_of_slot(c, s);
  return l < LINES & c.read_pointer > 2*l;
end;

function staged(c: copy_t; d: side_t; l: line_t): boolean;
begin
  if d = OUTGOING then
    return c.read_pointer > 2*l;
  endif;
  return c.read_pointer > 2*l+1;
end;

function fast_overwritten(c: copy_t; l: line_t): boolean;
begin
  return c.slots[slot_of(l)].incoming_done | c.slots[slot_of(l)].skip;
end;

function redirected(c: copy_t; h: header_t): boolean;
begin
  return c.phase != SWAP_IDLE & h.generation = c.generation
         & (h.page = c.incoming | h.page = c.outgoing);
end;

-- ----------------------------------------------------------------------------
-- Redirect rules
-- ----------------------------------------------------------------------------
function decide(c: copy_t; h: header_t): choice_t;
var s: slot_t;
    l: line_t;
begin
  l := h.line;
  s := slot_of(l);
  if l < c.retire then
    return NEW;
  endif;
  if !staged(c, OUTGOING, l) then
    return OLD;
  endif;
  if h.page = c.outgoing then
    if c.slots[s].outgoing_done then
      return NEW;
    endif;
    if fast_overwritten(c, l) then
      return WAIT;
    endif;
    if h.op = READ then
      return OLD;
    endif;
    if c.slots[s].outgoing.dirty then
      return WAIT;
    endif;
    return OLD;
  endif;
  if !staged(c, INCOMING, l) then
    return OLD;
  endif;
  if fast_overwritten(c, l) then
    return NEW;
  endif;
  if h.op = READ then
    return OLD;
  endif;
  if h.op = FULL_WRITE then
    if c.slots[s].outgoing.stale then
      return WAIT;
    endif;
    return NEW;
  endif;
  if c.slots[s].incoming.dirty then
    return WAIT;
  endif;
  return OLD;
end;

function redirect_location(c: copy_t; h: header_t; d: choice_t): location_t;
begin
  if (h.page = c.incoming) = (d = NEW) then
    return FRAME;
  endif;
  return c.slow;
end;

function is_last(x: content_t; p: page_t; l: line_t): boolean;
begin
  return !isundefined(x.page) & x.page = p & x.line = l & x.fresh;
end;

-- ----------------------------------------------------------------------------
-- Fabric
-- ----------------------------------------------------------------------------
procedure age_line(p: page_t; l: line_t);
begin
  for d: location_t do
    for k: line_t do
      if is_last(memory[d][k], p, l) then
        memory[d][k].fresh := false;
      endif;
    endfor;
  endfor;
  for s: slot_t do
    if is_last(copy.slots[s].incoming.data, p, l) then
      copy.slots[s].incoming.data.fresh := false;
    endif;
    if is_last(copy.slots[s].outgoing.data, p, l) then
      copy.slots[s].outgoing.data.fresh := false;
    endif;
    for d: side_t do
      if flight[s][d].valid & is_last(flight[s][d].data, p, l) then
        flight[s][d].data.fresh := false;
      endif;
    endfor;
  endfor;
  for i: 0..RESPONSES-1 do
    if i < copy.response_count & is_last(copy.responses[i].data, p, l) then
      copy.responses[i].data.fresh := false;
    endif;
  endfor;
  if is_last(copy.write_data, p, l) then
    copy.write_data.fresh := false;
  endif;
end;

procedure perform_host(h: header_t);
var d: location_t;
    l: line_t;
begin
  d := h.location;
  l := h.line;
  switch h.op
  case READ:
    assert is_last(memory[d][l], h.page, l) "read does not return the last write";
  case FULL_WRITE:
    age_line(h.page, l);
    memory[d][l].page := h.page;
    memory[d][l].line := l;
    memory[d][l].fresh := true;
  case PARTIAL_WRITE:
    if is_last(memory[d][l], h.page, l) then
      age_line(h.page, l);
      memory[d][l].fresh := true;
    else
      age_line(h.page, l);
      memory[d][l].page := h.page;
      memory[d][l].line := l;
      memory[d][l].fresh := false;
    endif;
  endswitch;
end;

-- A copy of every line that holds its last write
function kept(p: page_t; l: line_t): boolean;
begin
  for d: location_t do
    if is_last(memory[d][l], p, l) then
      return true;
    endif;
  endfor;
  for s: slot_t do
    if is_last(copy.slots[s].incoming.data, p, l) | is_last(copy.slots[s].outgoing.data, p, l) then
      return true;
    endif;
    for d: side_t do
      if flight[s][d].valid & is_last(flight[s][d].data, p, l) then
        return true;
      endif;
    endfor;
  endfor;
  for i: 0..RESPONSES-1 do
    if i < copy.response_count & is_last(copy.responses[i].data, p, l) then
      return true;
    endif;
  endfor;
  return is_last(copy.write_data, p, l);
end;

function old_generation_busy(): boolean;
begin
  if lookup_valid & lookup.generation != generation then
    return true;
  endif;
  if output.valid & output.register.generation != generation then
    return true;
  endif;
  for i: 0..QUEUE do
    if i < output.count & output.queue[i].generation != generation then
      return true;
    endif;
  endfor;
  return false;
end;

procedure clear_slot(s: slot_t);
begin
  undefine copy.slots[s].incoming.data;
  undefine copy.slots[s].outgoing.data;
  copy.slots[s].incoming.returned := false;
  copy.slots[s].incoming.stale := false;
  copy.slots[s].incoming.dirty := false;
  copy.slots[s].outgoing.returned := false;
  copy.slots[s].outgoing.stale := false;
  copy.slots[s].outgoing.dirty := false;
  copy.slots[s].skip := false;
  copy.slots[s].incoming_done := false;
  copy.slots[s].outgoing_done := false;
end;

procedure start_swap(incoming: page_t; outgoing: page_t);
begin
  copy.phase := SWAP_COPY;
  copy.generation := generation;
  copy.incoming := incoming;
  copy.outgoing := outgoing;
  if incoming = PAGE_W then
    copy.slow := home(outgoing);
  else
    copy.slow := home(incoming);
  endif;
  copy.read_pointer := 0;
  copy.retire := 0;
  for s: slot_t do
    clear_slot(s);
  endfor;
end;

function response_side(r: 0..2*PAIRS): side_t;
begin
  if r % 2 = 0 then
    return INCOMING;
  endif;
  return OUTGOING;
end;

-- A response may come a cycle after its read and must come by RESPONSE_MAX
function response_allowed(r: 0..2*PAIRS): boolean;
begin
  if r = 2*PAIRS then
    return forall s: slot_t do forall d: side_t do
             !(flight[s][d].valid & flight[s][d].age = RESPONSE_MAX)
           endforall endforall;
  endif;
  return flight[r / 2][response_side(r)].valid & flight[r / 2][response_side(r)].age >= 1;
end;

-- Host inputs: 1 to 6 the incoming page, 7 to 10 the outgoing page, where a
-- partial write is left out because its rules are those of a full write
function host_page(h: 1..10): page_t;
begin
  if sequence = RESTORE_READY | sequence = RESTORE then
    if h <= 6 then
      return PAGE_W;
    endif;
    return PAGE_X;
  endif;
  if h <= 6 then
    return PAGE_C;
  endif;
  return PAGE_W;
end;

function host_line(h: 1..10): line_t;
begin
  if h <= 6 then
    return (h - 1) / 3;
  endif;
  return (h - 7) / 2;
end;

function host_op(h: 1..10): op_t;
begin
  if h <= 6 then
    switch (h - 1) % 3
    case 0:
      return READ;
    case 1:
      return FULL_WRITE;
    else
      return PARTIAL_WRITE;
    endswitch;
  endif;
  if (h - 7) % 2 = 0 then
    return READ;
  endif;
  return FULL_WRITE;
end;


-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------
ruleset host: 0..10; ready: boolean; respond: 0..2*PAIRS; start: boolean do
  rule "cycle"
    (ready | !stall_fabric)
    & (start | (sequence != RESTORE_READY & sequence != SWAP_READY))
    & response_allowed(respond)
  ==>
  var copy_now   : copy_t;
      output_now : output_t;
      sent       : boolean;
      candidate  : header_t;
      have       : boolean;
      from_queue : boolean;
      choice     : choice_t;
      load       : boolean;
      s          : slot_t;
      l          : pointer_t;
      block      : boolean;
      ram_busy   : boolean;
      progress   : boolean;
      writable   : boolean;
      side       : side_t;
      old_busy   : boolean;
      copied     : boolean;
      entering   : boolean;
  begin
    copy_now := copy;
    output_now := output;
    old_busy := old_generation_busy();
    sent := output_now.valid & ready;
    progress := false;

    -- Fabric, copy channels first
    if copy_now.read_valid then
      s := copy_now.read_port.slot;
      side := copy_now.read_port.side;
      assert !flight[s][side].valid "read issued with its tag in flight";
      assert !(copy_now.write_valid & copy_now.write_location = copy_now.read_port.location
               & copy_now.write_line = copy_now.read_port.line) "copy read and write meet in one cycle";
      flight[s][side].valid := true;
      flight[s][side].age := 0;
      flight[s][side].data := memory[copy_now.read_port.location][copy_now.read_port.line];
      read_owed := read_owed + 1;
      progress := true;
    endif;
    if copy_now.write_valid then
      memory[copy_now.write_location][copy_now.write_line] := copy_now.write_data;
      write_owed := write_owed + 1;
      progress := true;
    endif;
    if sent then
      perform_host(output_now.register);
    endif;

    -- Response delivery and credit return
    if respond != 2*PAIRS then
      s := respond / 2;
      if respond % 2 = 0 then
        side := INCOMING;
      else
        side := OUTGOING;
      endif;
      assert copy.response_count < RESPONSES "response FIFO overflow";
      copy.responses[copy.response_count].slot := s;
      copy.responses[copy.response_count].side := side;
      copy.responses[copy.response_count].data := flight[s][side].data;
      copy.response_count := copy.response_count + 1;
      flight[s][side].valid := false;
      undefine flight[s][side].age;
      undefine flight[s][side].data;
    endif;
    for s2: slot_t do
      for d: side_t do
        if flight[s2][d].valid & flight[s2][d].age < RESPONSE_MAX then
          flight[s2][d].age := flight[s2][d].age + 1;
        endif;
      endfor;
    endfor;
    -- Credits come back the cycle after their request
    if read_owed > 0 & !(copy_now.read_valid & read_owed = 1) then
      assert copy.read_credits < CREDITS "read credit beyond the limit";
      read_owed := read_owed - 1;
      copy.read_credits := copy.read_credits + 1;
    endif;
    if write_owed > 0 & !(copy_now.write_valid & write_owed = 1) then
      assert copy.write_credits < CREDITS "write credit beyond the limit";
      write_owed := write_owed - 1;
      copy.write_credits := copy.write_credits + 1;
    endif;
    stall_fabric := output_now.valid & !ready;

    -- Output stage: decide the header entering the output register
    have := false;
    from_queue := false;
    if output_now.count > 0 then
      candidate := output_now.queue[0];
      have := true;
      from_queue := true;
    elsif lookup_valid then
      candidate := lookup;
      have := true;
    endif;
    choice := OLD;
    load := false;
    if have then
      if redirected(copy_now, candidate) then
        choice := decide(copy_now, candidate);
        if choice != WAIT then
          candidate.location := redirect_location(copy_now, candidate, choice);
        endif;
      endif;
      load := choice != WAIT & (!output_now.valid | sent);
    endif;
    if have & from_queue & choice = WAIT then
      assert head_wait < WAIT_LIMIT "header waits too long at the queue head";
      head_wait := head_wait + 1;
    else
      head_wait := 0;
    endif;

    -- Marks from the header entering the output register
    if load & redirected(copy_now, candidate) then
      l := candidate.line;
      s := slot_of(candidate.line);
      if l >= copy_now.retire & staged(copy_now, OUTGOING, l) & choice = OLD & candidate.op != READ then
        if candidate.page = copy_now.outgoing then
          copy.slots[s].outgoing.stale := true;
          copy.slots[s].outgoing.dirty := true;
        elsif candidate.op = PARTIAL_WRITE & staged(copy_now, INCOMING, l) then
          copy.slots[s].incoming.stale := true;
          copy.slots[s].incoming.dirty := true;
        endif;
      endif;
      if l >= copy_now.retire & staged(copy_now, INCOMING, l) & candidate.page = copy_now.incoming
         & candidate.op = FULL_WRITE & choice = NEW & !fast_overwritten(copy_now, l) then
        copy.slots[s].skip := true;
        copy.slots[s].incoming.stale := false;
      endif;
    endif;

    -- Output register and queue
    if sent | load then
      output.valid := load;
      if load then
        output.register := candidate;
      else
        undefine output.register;
      endif;
    endif;
    entering := lookup_valid;
    if load & from_queue then
      for i: 0..QUEUE-1 do
        output.queue[i] := output.queue[i+1];
      endfor;
      undefine output.queue[QUEUE];
      output.count := output.count - 1;
    elsif load then
      entering := false;
    endif;
    if entering then
      assert output.count <= QUEUE "output queue overflow";
      output.queue[output.count] := lookup;
      output.count := output.count + 1;
    endif;

    -- Read channel
    copy.read_valid := false;
    undefine copy.read_port;
    if copy_now.read_pending then
      if copy_now.read_fresh then
        block := output_now.valid & output_now.register.location = copy_now.read_op.location
                 & output_now.register.line = copy_now.read_op.line & !sent;
      else
        block := copy_now.read_block & !sent;
      endif;
      copy.read_fresh := false;
      copy.read_block := block;
      if !block then
        copy.read_valid := true;
        copy.read_port := copy_now.read_op;
        copy.read_pending := false;
        undefine copy.read_op;
        copy.read_block := false;
      endif;
    elsif copy_now.phase = SWAP_COPY & copy_now.read_credits > 0 then
      s := 0;
      l := LINES;
      for s2: slot_t do
        if slot_active(copy_now, s2) & copy_now.slots[s2].outgoing.stale & copy_now.slots[s2].outgoing.returned then
          l := line_of_slot(copy_now, s2);
          s := s2;
          side := OUTGOING;
          copy.slots[s2].outgoing.stale := false;
          copy.slots[s2].outgoing.returned := false;
        endif;
      endfor;
      if l = LINES then
        for s2: slot_t do
          if l = LINES & slot_active(copy_now, s2) & copy_now.slots[s2].incoming.stale
             & copy_now.slots[s2].incoming.returned & !copy_now.slots[s2].skip then
            l := line_of_slot(copy_now, s2);
            s := s2;
            side := INCOMING;
            copy.slots[s2].incoming.stale := false;
            copy.slots[s2].incoming.returned := false;
          endif;
        endfor;
      endif;
      if l = LINES & copy_now.read_pointer < 2*LINES & copy_now.read_pointer / 2 < copy_now.retire + PAIRS then
        l := copy_now.read_pointer / 2;
        s := slot_of(l);
        if copy_now.read_pointer % 2 = 0 then
          side := OUTGOING;
          clear_slot(s);
        else
          side := INCOMING;
        endif;
        copy.read_pointer := copy_now.read_pointer + 1;
      endif;
      if l != LINES then
        copy.read_pending := true;
        copy.read_fresh := true;
        copy.read_block := false;
        copy.read_op.slot := s;
        copy.read_op.side := side;
        copy.read_op.line := l;
        if side = OUTGOING then
          copy.read_op.location := FRAME;
        else
          copy.read_op.location := copy_now.slow;
        endif;
        copy.read_credits := copy.read_credits - 1;
      endif;
    endif;

    -- Write channel
    ram_busy := false;
    copy.write_valid := false;
    undefine copy.write_location;
    undefine copy.write_line;
    if copy_now.write_phase != W_IDLE then
      s := copy_now.write_slot;
      l := copy_now.write_target;
    endif;
    switch copy_now.write_phase
    case W_RESERVED:
      if copy_now.slots[s].incoming.stale | copy_now.slots[s].outgoing.stale then
        copy.write_phase := W_IDLE;
        undefine copy.write_slot;
        undefine copy.write_target;
      elsif copy_now.write_credits >= 2 & copy_now.response_count <= 1 then
        ram_busy := true;
        copy.slots[s].incoming_done := true;
        copy.write_credits := copy.write_credits - 2;
        copy.write_phase := W_IN_WAIT;
        copy.write_fresh := true;
        copy.write_block := false;
      endif;
    case W_IN_WAIT:
      if copy_now.write_fresh then
        copy.write_data := copy_now.slots[s].incoming.data;
      endif;
      copy.write_fresh := false;
      if copy_now.slots[s].skip then
        -- A host full-line write holds the frame line, so the copy is dropped
        copy.write_credits := copy.write_credits + 1;
        copy.write_phase := W_IN_SENT;
        copy.write_block := false;
        progress := true;
      else
        if copy_now.write_fresh then
          block := output_now.valid & output_now.register.location = FRAME
                   & output_now.register.line = l & !sent;
        else
          block := copy_now.write_block & !sent;
        endif;
        copy.write_block := block;
        if !block then
          copy.write_valid := true;
          copy.write_location := FRAME;
          copy.write_line := l;
          copy.write_phase := W_IN_SENT;
        endif;
      endif;
    case W_IN_SENT:
      ram_busy := true;
      copy.slots[s].outgoing_done := true;
      copy.write_phase := W_OUT_WAIT;
      copy.write_fresh := true;
      copy.write_block := false;
    case W_OUT_WAIT:
      if copy_now.write_fresh then
        copy.write_data := copy_now.slots[s].outgoing.data;
        block := output_now.valid & output_now.register.location = copy_now.slow
                 & output_now.register.line = l & !sent;
      else
        block := copy_now.write_block & !sent;
      endif;
      copy.write_fresh := false;
      copy.write_block := block;
      if !block then
        copy.write_valid := true;
        copy.write_location := copy_now.slow;
        copy.write_line := l;
        copy.write_phase := W_OUT_SENT;
      endif;
    else
    endswitch;
    if (copy_now.write_phase = W_IDLE | copy_now.write_phase = W_OUT_SENT) & copy_now.phase = SWAP_COPY then
      if copy_now.write_phase = W_OUT_SENT then
        copy.write_phase := W_IDLE;
        undefine copy.write_slot;
        undefine copy.write_target;
      endif;
      for s2: slot_t do
        l := line_of_slot(copy_now, s2);
        writable := slot_active(copy_now, s2) & staged(copy_now, INCOMING, l)
                    & copy_now.slots[s2].incoming.returned & copy_now.slots[s2].outgoing.returned
                    & !copy_now.slots[s2].incoming.stale & !copy_now.slots[s2].outgoing.stale
                    & !copy_now.slots[s2].incoming_done;
        if writable & copy.write_phase = W_IDLE then
          copy.slots[s2].incoming.dirty := true;
          copy.slots[s2].outgoing.dirty := true;
          copy.write_slot := s2;
          copy.write_target := l;
          copy.write_phase := W_RESERVED;
        endif;
      endfor;
    endif;

    -- Response FIFO into staging when the RAM port is free
    if !ram_busy & copy_now.response_count > 0 then
      s := copy_now.responses[0].slot;
      side := copy_now.responses[0].side;
      if side = INCOMING then
        assert slot_active(copy_now, s) & !copy_now.slots[s].incoming.returned "unexpected incoming response";
        copy.slots[s].incoming.returned := true;
        copy.slots[s].incoming.data := copy_now.responses[0].data;
      else
        assert slot_active(copy_now, s) & !copy_now.slots[s].outgoing.returned "unexpected outgoing response";
        copy.slots[s].outgoing.returned := true;
        copy.slots[s].outgoing.data := copy_now.responses[0].data;
      endif;
      for i: 0..RESPONSES-2 do
        copy.responses[i] := copy.responses[i+1];
      endfor;
      undefine copy.responses[RESPONSES-1];
      copy.response_count := copy.response_count - 1;
    endif;

    -- Retire the oldest pair
    if copy_now.phase = SWAP_COPY & copy_now.retire < LINES
       & copy_now.read_pointer > 2*copy_now.retire
       & copy_now.slots[slot_of(copy_now.retire)].outgoing_done then
      clear_slot(slot_of(copy_now.retire));
      copy.retire := copy_now.retire + 1;
      progress := true;
    endif;

    if copy_now.phase = SWAP_COPY & !progress then
      assert copy_stall < STALL_LIMIT "copy makes no progress";
      copy_stall := copy_stall + 1;
    else
      copy_stall := 0;
    endif;

    -- Swap end, remap update and drain of the old generation
    update_now := false;
    copied := copy_now.phase = SWAP_COPY & copy_now.retire = LINES & !copy_now.read_pending
              & (copy_now.write_phase = W_IDLE | copy_now.write_phase = W_OUT_SENT);
    if copied then
      copy.phase := SWAP_UPDATE;
    endif;
    if copy_now.phase = SWAP_UPDATE then
      update_now := true;
      occupant := copy_now.incoming;
      generation := !generation;
      copy.phase := SWAP_DRAIN;
      copy.quiet := 0;
    endif;
    if copy_now.phase = SWAP_DRAIN then
      if generation = copy_now.generation | old_busy then
        copy.quiet := 0;
      elsif copy_now.quiet = 1 then
        copy.phase := SWAP_IDLE;
        undefine copy.generation;
        undefine copy.incoming;
        undefine copy.outgoing;
        undefine copy.slow;
        undefine copy.read_pointer;
        undefine copy.retire;
        undefine copy.quiet;
        if sequence = RESTORE then
          sequence := SWAP_READY;
        else
          sequence := FINISHED;
        endif;
      else
        copy.quiet := copy_now.quiet + 1;
      endif;
    endif;

    -- Promotion sequence: restore the way, then swap in the candidate
    if start & copy_now.phase = SWAP_IDLE then
      if sequence = RESTORE_READY then
        start_swap(PAGE_W, PAGE_X);
        sequence := RESTORE;
      elsif sequence = SWAP_READY then
        start_swap(PAGE_C, PAGE_W);
        sequence := SWAP;
      endif;
    endif;

    -- Lookup of the next host header
    if host != 0 & !update_now
       & output_now.count + (output_now.valid ? 1 : 0) + (lookup_valid ? 1 : 0) <= QUEUE then
      lookup.page := host_page(host);
      lookup.line := host_line(host);
      lookup.op := host_op(host);
      lookup.generation := generation;
      lookup.location := translate(lookup.page, occupant);
      lookup_valid := true;
    else
      lookup_valid := false;
      undefine lookup;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start after reset, with X in the way's frame
-- ----------------------------------------------------------------------------
startstate
begin
  for l: line_t do
    memory[FRAME][l].page := PAGE_X;
    memory[FRAME][l].line := l;
    memory[FRAME][l].fresh := true;
    memory[SLOW_X][l].page := PAGE_W;
    memory[SLOW_X][l].line := l;
    memory[SLOW_X][l].fresh := true;
    memory[SLOW_C][l].page := PAGE_C;
    memory[SLOW_C][l].line := l;
    memory[SLOW_C][l].fresh := true;
  endfor;
  occupant := PAGE_X;
  generation := false;
  undefine lookup;
  lookup_valid := false;
  undefine output;
  output.count := 0;
  output.valid := false;
  undefine copy;
  copy.phase := SWAP_IDLE;
  copy.read_pending := false;
  copy.read_fresh := false;
  copy.read_block := false;
  copy.read_valid := false;
  copy.write_phase := W_IDLE;
  copy.write_fresh := false;
  copy.write_block := false;
  copy.write_valid := false;
  copy.response_count := 0;
  copy.read_credits := CREDITS;
  copy.write_credits := CREDITS;
  for s: slot_t do
    clear_slot(s);
    for d: side_t do
      flight[s][d].valid := false;
      undefine flight[s][d].age;
      undefine flight[s][d].data;
    endfor;
  endfor;
  read_owed := 0;
  write_owed := 0;
  stall_fabric := false;
  sequence := RESTORE;
  start_swap(PAGE_W, PAGE_X);
  update_now := false;
  head_wait := 0;
  copy_stall := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "last write kept"
  forall p: page_t do forall l: line_t do kept(p, l) endforall endforall;

invariant "pages in place after the sequence"
  sequence != FINISHED
  | forall l: line_t do
      is_last(memory[FRAME][l], PAGE_C, l) & is_last(memory[SLOW_C][l], PAGE_W, l)
      & is_last(memory[SLOW_X][l], PAGE_X, l)
    endforall;

-- The other three ways keep their own pages, so one tag in two ways would
-- show as two pages translated to one location
invariant "one location per page"
  translate(PAGE_X, occupant) != translate(PAGE_W, occupant)
  & translate(PAGE_X, occupant) != translate(PAGE_C, occupant)
  & translate(PAGE_W, occupant) != translate(PAGE_C, occupant);


