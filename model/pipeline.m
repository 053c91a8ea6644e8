const
  IDS: 3;
  PAGES: 2;
  SLOTS: 1;
  OVERTAKE_LIMIT: 3;
  MISS_DEPTH: 3;

  -- earlier rules, each kept to reproduce its counterexample
  ONE_CYCLE_READY_DROP: false;
  WAIT_BEHIND_BLOCKED_MISS: false;
  WAIT_FOR_INPUT_REGISTER: false;

type
  id_t: 0..IDS-1;
  page_id: 0..PAGES-1;
  slot_id: 0..SLOTS-1;
  version_t: 0..1;
  count_t: 0..OVERTAKE_LIMIT;
  occupancy_t: 0..IDS+SLOTS;
  miss_index: 0..MISS_DEPTH-1;
  held_t: 0..MISS_DEPTH+2;

  item_t: record
    valid: boolean;
    id: id_t;
    page: page_id;
  end;

  response_t: record
    valid: boolean;
    id: id_t;
  end;

  lookup_t: record
    valid: boolean;
    id: id_t;
    page: page_id;
    hit: boolean;
    held: boolean;
    version: version_t;
    fill: boolean;
  end;

  hit_t: record
    valid: boolean;
    id: id_t;
    page: page_id;
    version: version_t;
    fill: boolean;
  end;

  fill_t: record
    valid: boolean;
    page: page_id;
    version: version_t;
  end;

  walker_state: enum { FREE, READ, RESULT, FAULTED };

  command_state: enum { CMD_IDLE, CMD_WRITTEN, DRAIN, SWEEP, SCAN };
  operation_t: enum { INV_PAGE, RESUME, ABORT };

  entry_t: record
    valid: boolean;
    version: version_t;
  end;

var
  resident: array[page_id] of boolean;
  current: array[page_id] of version_t;
  dirty: array[page_id] of boolean;
  remapped: boolean;
  pending: array[page_id] of boolean;

  outstanding: array[id_t] of boolean;
  offer: item_t;
  req_ready: boolean;
  return_hold: boolean;
  buffer: array[0..1] of item_t;
  output: response_t;
  micro: array[page_id] of entry_t;
  fill_pending: fill_t;
  inv_pending: boolean;
  overtakes: count_t;

  miss_queue: array[miss_index] of item_t;
  e2: lookup_t;
  e3: lookup_t;
  hit_queue: hit_t;
  e5: response_t;
  bank: array[page_id] of entry_t;

  miss_buffer: item_t;
  resume_held: item_t;
  walker: walker_state;
  walk_page: page_id;
  member: array[id_t] of boolean;
  walk_version: version_t;
  stale: boolean;
  filled: boolean;
  slot: array[slot_id] of item_t;
  fault_valid: boolean;
  fault_page: page_id;
  scan_item: item_t;

  command: command_state;
  operation: operation_t;
  command_page: page_id;
  position: 0..PAGES;
  hold: boolean;

procedure clear_item(var x: item_t);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_response(var x: response_t);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_lookup(var x: lookup_t);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_hit(var x: hit_t);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_fill(var x: fill_t);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_entry(var x: entry_t);
begin
  undefine x;
  x.valid := false;
end;

procedure check_current(p: page_id; v: version_t);
begin
  if !dirty[p] & v != current[p] then
    error "old translation used after the invalidation was acknowledged";
  endif;
end;

function members(): boolean;
begin
  return exists i: id_t do member[i] endexists;
end;

-- requests that hold or will need a replay slot
function occupancy(): occupancy_t;
var n: occupancy_t;
begin
  n := 0;
  if walker != FREE then
    for i: id_t do
      if member[i] then n := n + 1; endif;
    endfor;
  endif;
  for s: slot_id do
    if slot[s].valid then n := n + 1; endif;
  endfor;
  if resume_held.valid then n := n + 1; endif;
  if scan_item.valid & command = SCAN & operation = RESUME then n := n + 1; endif;
  return n;
end;

-- a miss held at E3 for the walk path keeps no translation, and a lookup still in E2
-- lost its fill flag at inv_start, so neither is waited for
function bank_busy(): boolean;
begin
  if WAIT_BEHIND_BLOCKED_MISS then
    return e2.valid | e3.valid | hit_queue.valid;
  endif;
  if WAIT_FOR_INPUT_REGISTER then
    return e2.valid | (e3.valid & !e3.held) | hit_queue.valid;
  endif;
  return (e3.valid & !e3.held) | hit_queue.valid;
end;

function walk_busy(): boolean;
begin
  return walker = READ | walker = RESULT;
end;

procedure free_walker();
begin
  walker := FREE;
  undefine walk_page;
  undefine walk_version;
  for i: id_t do
    member[i] := false;
  endfor;
  stale := false;
  filled := false;
end;

procedure start_walk(x: item_t);
begin
  walker := READ;
  walk_page := x.page;
  member[x.id] := true;
  stale := false;
  filled := false;
end;

function place_count(i: id_t): 0..16;
var n: 0..16;
begin
  n := 0;
  if offer.valid & offer.id = i then n := n + 1; endif;
  for k: 0..1 do
    if buffer[k].valid & buffer[k].id = i then n := n + 1; endif;
  endfor;
  if output.valid & output.id = i then n := n + 1; endif;
  for k: miss_index do
    if miss_queue[k].valid & miss_queue[k].id = i then n := n + 1; endif;
  endfor;
  if e2.valid & e2.id = i then n := n + 1; endif;
  if e3.valid & e3.id = i then n := n + 1; endif;
  if hit_queue.valid & hit_queue.id = i then n := n + 1; endif;
  if e5.valid & e5.id = i then n := n + 1; endif;
  if miss_buffer.valid & miss_buffer.id = i then n := n + 1; endif;
  if resume_held.valid & resume_held.id = i then n := n + 1; endif;
  if walker != FREE & member[i] then n := n + 1; endif;
  for s: slot_id do
    if slot[s].valid & slot[s].id = i then n := n + 1; endif;
  endfor;
  if scan_item.valid & scan_item.id = i then n := n + 1; endif;
  return n;
end;

-- miss queue, filled from entry 0
procedure push_miss(x: item_t);
var placed: boolean;
begin
  placed := false;
  for k: miss_index do
    if !placed & !miss_queue[k].valid then
      miss_queue[k] := x;
      placed := true;
    endif;
  endfor;
  if !placed then
    error "miss leaves the lookup stage and finds the miss queue full";
  endif;
end;

procedure pop_miss();
begin
  for k: miss_index do
    if k < MISS_DEPTH - 1 then
      miss_queue[k] := miss_queue[k + 1];
    endif;
  endfor;
  clear_item(miss_queue[MISS_DEPTH - 1]);
end;

-- accepted requests that may still need a miss-queue entry
function held(): held_t;
var n: held_t;
begin
  n := 0;
  for k: miss_index do
    if miss_queue[k].valid then n := n + 1; endif;
  endfor;
  for k: 0..1 do
    if buffer[k].valid then n := n + 1; endif;
  endfor;
  return n;
end;

ruleset r0: boolean; r1: boolean do
startstate "reset"
  resident[0] := r0;
  resident[1] := r1;
  for p: page_id do
    current[p] := 0;
    dirty[p] := false;
    pending[p] := false;
    clear_entry(micro[p]);
    clear_entry(bank[p]);
  endfor;
  remapped := false;
  for i: id_t do
    outstanding[i] := false;
    member[i] := false;
  endfor;
  clear_item(offer);
  req_ready := true;
  return_hold := false;
  clear_item(buffer[0]);
  clear_item(buffer[1]);
  clear_response(output);
  clear_fill(fill_pending);
  inv_pending := false;
  overtakes := 0;
  for k: miss_index do
    clear_item(miss_queue[k]);
  endfor;
  clear_lookup(e2);
  clear_lookup(e3);
  clear_hit(hit_queue);
  clear_response(e5);
  clear_item(miss_buffer);
  clear_item(resume_held);
  free_walker();
  for s: slot_id do
    clear_item(slot[s]);
  endfor;
  fault_valid := false;
  undefine fault_page;
  clear_item(scan_item);
  command := CMD_IDLE;
  undefine operation;
  undefine command_page;
  position := 0;
  hold := false;
endstartstate;
endruleset;

-- traversal unit offers a request
ruleset p: page_id do
  rule "request offered"
    !offer.valid & exists i: id_t do !outstanding[i] endexists
  ==>
  var chosen: id_t;
  begin
    for i: id_t do
      if !outstanding[i] then
        chosen := i;
      endif;
    endfor;
    offer.valid := true;
    offer.id := chosen;
    offer.page := p;
    outstanding[chosen] := true;
  end;
endruleset;

-- software
ruleset p: page_id do
  rule "page made resident"
    !resident[p]
  ==>
  begin
    resident[p] := true;
  end;

  rule "page remapped"
    resident[p] & !remapped
  ==>
  begin
    current[p] := 1 - current[p];
    dirty[p] := true;
    remapped := true;
  end;
endruleset;

ruleset p: page_id; o: operation_t do
  rule "command written"
    command = CMD_IDLE
    & (o = INV_PAGE -> dirty[p])
    & (o != INV_PAGE -> pending[p])
  ==>
  begin
    if o != INV_PAGE then
      pending[p] := false;
    endif;
    command := CMD_WRITTEN;
    operation := o;
    command_page := p;
  end;
endruleset;

-- one rising edge of clk
ruleset rsp_ready: boolean; l2_data: boolean; flt_ready: boolean do
  rule "clock"
    (rsp_ready -> output.valid) & (l2_data -> walker = READ) & (flt_ready -> fault_valid)
  ==>
  var
    out_free: boolean;
    waiting: boolean;
    ready_before: boolean;
    inv_start: boolean;
    room: boolean;
    drained: boolean;
    e3_was_valid: boolean;
    hit_was_valid: boolean;
    bank_fill: boolean;
    sweeping: boolean;
    head: item_t;
    head_hit: boolean;
    popped: boolean;
    return_loaded: boolean;
    hit_space: boolean;
    miss_space: boolean;
    drop: boolean;
    accepted: boolean;
    skid_if_busy: boolean;
    chosen: id_t;
    found: boolean;
  begin
    -- registered inputs of this edge
    out_free := !output.valid | rsp_ready;
    waiting := e5.valid;
    ready_before := req_ready;
    inv_start := command = CMD_WRITTEN & operation = INV_PAGE;
    room := occupancy() < SLOTS;
    drained := !bank_busy() & !walk_busy();
    e3_was_valid := e3.valid;
    hit_was_valid := hit_queue.valid;
    hit_space := !hit_queue.valid;
    miss_space := !miss_buffer.valid;
    bank_fill := walker = RESULT & !filled & !stale;
    sweeping := command = SWEEP;
    head := buffer[0];
    popped := false;
    return_loaded := false;

    -- response port
    if output.valid & rsp_ready then
      if !outstanding[output.id] then
        error "response for a request that is not outstanding";
      endif;
      outstanding[output.id] := false;
      clear_response(output);
    endif;

    -- fault record port
    if fault_valid & flt_ready then
      pending[fault_page] := true;
      fault_valid := false;
      undefine fault_page;
    endif;

    -- walk unit: a resumed request starts ahead of misses, and a miss enters a walk only
    -- while a replay slot is left for it
    if resume_held.valid then
      if walker = FREE & !hold then
        start_walk(resume_held);
        clear_item(resume_held);
      endif;
    elsif miss_buffer.valid & room then
      if walker = READ & walk_page = miss_buffer.page then
        member[miss_buffer.id] := true;
        clear_item(miss_buffer);
      elsif walker = FREE & !hold then
        start_walk(miss_buffer);
        clear_item(miss_buffer);
      endif;
    endif;

    -- bank, E3 to the hit queue or the walk path
    if e3.valid then
      if e3.hit & hit_space then
        hit_queue.valid := true;
        hit_queue.id := e3.id;
        hit_queue.page := e3.page;
        hit_queue.version := e3.version;
        hit_queue.fill := e3.fill;
        clear_lookup(e3);
      elsif !e3.hit & miss_space then
        miss_buffer.valid := true;
        miss_buffer.id := e3.id;
        miss_buffer.page := e3.page;
        clear_lookup(e3);
      elsif !e3.hit then
        e3.held := true;
      endif;
    endif;

    -- bank, E2 reads the sram
    if e2.valid & (!e3_was_valid | (hit_space & miss_space)) & !bank_fill & !sweeping then
      e3.valid := true;
      e3.id := e2.id;
      e3.page := e2.page;
      e3.held := false;
      e3.hit := bank[e2.page].valid;
      e3.fill := e2.fill;
      if bank[e2.page].valid then
        check_current(e2.page, bank[e2.page].version);
        e3.version := bank[e2.page].version;
      else
        undefine e3.version;
      endif;
      clear_lookup(e2);
    endif;

    -- port miss queue to the bank input register
    if miss_queue[0].valid & !e2.valid & !hold then
      e2.valid := true;
      e2.id := miss_queue[0].id;
      e2.page := miss_queue[0].page;
      e2.hit := false;
      e2.held := false;
      e2.fill := true;
      pop_miss();
    endif;

    -- lookup stage, a hit to the output register when it is free and a miss to the miss queue
    head_hit := head.valid & micro[head.page].valid;
    if head_hit & out_free then
      check_current(head.page, micro[head.page].version);
      output.valid := true;
      output.id := head.id;
      if waiting & overtakes < OVERTAKE_LIMIT then
        overtakes := overtakes + 1;
      endif;
      popped := true;
    elsif head.valid & !head_hit then
      push_miss(head);
      popped := true;
    endif;
    if out_free & waiting & !(popped & head_hit) then
      output := e5;
      clear_response(e5);
      return_loaded := true;
      overtakes := 0;
    endif;

    -- micro-TLB, cleared a cycle after inv_start, filled a cycle after the return lands
    if inv_pending then
      clear_entry(micro[command_page]);
      inv_pending := false;
    endif;
    if fill_pending.valid & !inv_start then
      micro[fill_pending.page].valid := true;
      micro[fill_pending.page].version := fill_pending.version;
    endif;
    clear_fill(fill_pending);

    -- return path into the port, bank hits first
    if !e5.valid then
      if hit_was_valid then
        e5.valid := true;
        e5.id := hit_queue.id;
        if hit_queue.fill then
          fill_pending.valid := true;
          fill_pending.page := hit_queue.page;
          fill_pending.version := hit_queue.version;
        endif;
        clear_hit(hit_queue);
      elsif walker = RESULT & filled & members() then
        for i: id_t do
          if member[i] then
            chosen := i;
          endif;
        endfor;
        e5.valid := true;
        e5.id := chosen;
        if !stale then
          fill_pending.valid := true;
          fill_pending.page := walk_page;
          fill_pending.version := walk_version;
        endif;
        member[chosen] := false;
      elsif scan_item.valid & command = SCAN & operation = ABORT then
        e5.valid := true;
        e5.id := scan_item.id;
        clear_item(scan_item);
      endif;
    endif;

    -- walker
    switch walker
    case READ:
      if l2_data then
        if resident[walk_page] then
          walker := RESULT;
          walk_version := current[walk_page];
          filled := false;
        else
          walker := FAULTED;
        endif;
      endif;
    case RESULT:
      if !filled then
        if !stale then
          bank[walk_page].valid := true;
          bank[walk_page].version := walk_version;
        endif;
        filled := true;
      elsif !members() then
        free_walker();
      endif;
    case FAULTED:
      -- park every request, then send one record
      found := false;
      for i: id_t do
        if !found & member[i] then
          for s: slot_id do
            if !found & !slot[s].valid then
              slot[s].valid := true;
              slot[s].id := i;
              slot[s].page := walk_page;
              member[i] := false;
              found := true;
            endif;
          endfor;
          if !found then
            error "faulted walk finds no free replay slot";
          endif;
        endif;
      endfor;
      if !found & !fault_valid then
        fault_valid := true;
        fault_page := walk_page;
        free_walker();
      endif;
    else
    endswitch;

    -- command sequencer
    switch command
    case CMD_WRITTEN:
      if operation = INV_PAGE then
        inv_pending := true;
        clear_fill(fill_pending);
        if hit_queue.valid then
          hit_queue.fill := false;
        endif;
        if e3.valid then
          e3.fill := false;
        endif;
        if e2.valid then
          e2.fill := false;
        endif;
        if walker != FREE then
          stale := true;
        endif;
        hold := true;
        command := DRAIN;
      else
        position := 0;
        command := SCAN;
      endif;
    case DRAIN:
      if drained then
        position := 0;
        command := SWEEP;
      endif;
    case SWEEP:
      if position = command_page & bank[position].valid then
        clear_entry(bank[position]);
      endif;
      position := position + 1;
      if position = PAGES then
        hold := false;
        dirty[command_page] := false;
        position := 0;
        command := CMD_IDLE;
        undefine operation;
        undefine command_page;
      endif;
    case SCAN:
      if scan_item.valid & operation = RESUME & !resume_held.valid then
        resume_held := scan_item;
        clear_item(scan_item);
      endif;
      if !scan_item.valid then
        if position = SLOTS then
          position := 0;
          command := CMD_IDLE;
          undefine operation;
          undefine command_page;
        else
          if slot[position].valid & slot[position].page = command_page then
            scan_item := slot[position];
            clear_item(slot[position]);
          endif;
          position := position + 1;
        endif;
      endif;
    else
    endswitch;

    -- input register and skid entry
    accepted := ready_before & offer.valid;
    skid_if_busy := !out_free & head.valid & (buffer[1].valid | accepted);
    if popped then
      buffer[0] := buffer[1];
      clear_item(buffer[1]);
    endif;
    if accepted then
      if !buffer[0].valid then
        buffer[0] := offer;
      else
        buffer[1] := offer;
      endif;
      clear_item(offer);
    endif;

    -- registered ready, closed while the requests that may need a miss-queue entry fill it. with
    -- the output register taken, the lookup stage counts as a hit that stays.
    drop := waiting & !return_loaded;
    if ONE_CYCLE_READY_DROP then
      return_hold := false;
      req_ready := !buffer[1].valid & !skid_if_busy & !(drop & ready_before) & held() < MISS_DEPTH;
    else
      return_hold := (return_hold | drop) & e5.valid;
      req_ready := !buffer[1].valid & !skid_if_busy & !return_hold & held() < MISS_DEPTH;
    endif;
  end;
endruleset;

invariant "request in exactly one place"
  forall i: id_t do
    place_count(i) = (outstanding[i] ? 1 : 0)
  endforall;

invariant "no old translation cached after acknowledge"
  forall p: page_id do
    (!dirty[p] & micro[p].valid -> micro[p].version = current[p])
    & (!dirty[p] & bank[p].valid -> bank[p].version = current[p])
  endforall
  & (fill_pending.valid & !dirty[fill_pending.page] -> fill_pending.version = current[fill_pending.page])
  & (hit_queue.valid & hit_queue.fill & !dirty[hit_queue.page]
     -> hit_queue.version = current[hit_queue.page])
  & (e3.valid & e3.hit & e3.fill & !dirty[e3.page] -> e3.version = current[e3.page])
  & (walker = RESULT & !stale & !dirty[walk_page] -> walk_version = current[walk_page]);

invariant "waiting return overtaken by a bounded number of hits"
  overtakes < OVERTAKE_LIMIT;

liveness "every request answered"
  command = CMD_IDLE & !offer.valid
  & forall i: id_t do !outstanding[i] endforall;
