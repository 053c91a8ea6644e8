const
  IDS: 3;
  PAGES: 2;
  SLOTS: 1;
  OVERTAKE_LIMIT: 2;

  -- earlier rule, kept to reproduce its counterexample
  ONE_CYCLE_READY_DROP: false;
  WAIT_BEHIND_BLOCKED_MISS: false;

type
  id_t: 0..IDS-1;
  page_id: 0..PAGES-1;
  slot_id: 0..SLOTS-1;
  version_t: 0..1;
  count_t: 0..OVERTAKE_LIMIT;

  status_t: enum { OK, ABORTED };

  item_t: record
    valid: boolean;
    id: id_t;
    page: page_id;
  end;

  return_t: record
    valid: boolean;
    id: id_t;
    page: page_id;
    status: status_t;
    version: version_t;
    fill: boolean;
  end;

  lookup_t: record
    valid: boolean;
    id: id_t;
    page: page_id;
    hit: boolean;
    version: version_t;
    fill: boolean;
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
  buffer: array[0..1] of item_t;
  output: return_t;
  micro: array[page_id] of entry_t;
  overtakes: count_t;

  miss_queue: item_t;
  e2: lookup_t;
  e3: lookup_t;
  e4: lookup_t;
  e5: return_t;
  bank: array[page_id] of entry_t;

  miss_buffer: item_t;
  walker: walker_state;
  walk_page: page_id;
  member: array[id_t] of boolean;
  walk_version: version_t;
  stale: boolean;
  filled: boolean;
  unrecorded: boolean;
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

procedure clear_return(var x: return_t);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_lookup(var x: lookup_t);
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

function free_slot(): boolean;
begin
  return exists s: slot_id do !slot[s].valid endexists;
end;

-- A miss at the bank output that the walk unit refuses makes the bank idle for the drain,
-- because walk starts are held and the lookups behind it could never leave.
function bank_busy(): boolean;
begin
  if e4.valid & !e4.hit & !WAIT_BEHIND_BLOCKED_MISS then
    return false;
  endif;
  return e2.valid | e3.valid | (e4.valid & e4.hit);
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
  unrecorded := false;
end;

-- walk unit accepts a miss
function walk_accept(x: item_t): boolean;
begin
  if walker = READ & walk_page = x.page then
    member[x.id] := true;
    return true;
  endif;
  if walker = FREE & !hold then
    walker := READ;
    walk_page := x.page;
    member[x.id] := true;
    stale := false;
    return true;
  endif;
  return false;
end;

function place_count(i: id_t): 0..12;
var n: 0..12;
begin
  n := 0;
  if offer.valid & offer.id = i then n := n + 1; endif;
  for k: 0..1 do
    if buffer[k].valid & buffer[k].id = i then n := n + 1; endif;
  endfor;
  if output.valid & output.id = i then n := n + 1; endif;
  if miss_queue.valid & miss_queue.id = i then n := n + 1; endif;
  if e2.valid & e2.id = i then n := n + 1; endif;
  if e3.valid & e3.id = i then n := n + 1; endif;
  if e4.valid & e4.id = i then n := n + 1; endif;
  if e5.valid & e5.id = i then n := n + 1; endif;
  if miss_buffer.valid & miss_buffer.id = i then n := n + 1; endif;
  if walker != FREE & member[i] then n := n + 1; endif;
  for s: slot_id do
    if slot[s].valid & slot[s].id = i then n := n + 1; endif;
  endfor;
  if scan_item.valid & scan_item.id = i then n := n + 1; endif;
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
  clear_item(buffer[0]);
  clear_item(buffer[1]);
  clear_return(output);
  overtakes := 0;
  clear_item(miss_queue);
  clear_lookup(e2);
  clear_lookup(e3);
  clear_lookup(e4);
  clear_return(e5);
  clear_item(miss_buffer);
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
    waiting: boolean;
    hit_loaded: boolean;
    head: item_t;
    popped: boolean;
    ready_before: boolean;
    s: slot_id;
    chosen: id_t;
    found: boolean;
  begin
    waiting := e5.valid;
    ready_before := req_ready;
    head := buffer[0];
    popped := false;
    hit_loaded := false;

    -- response port
    if output.valid & rsp_ready then
      if !outstanding[output.id] then
        error "response for a request that is not outstanding";
      endif;
      outstanding[output.id] := false;
      clear_return(output);
    endif;

    -- fault record port
    if fault_valid & flt_ready then
      pending[fault_page] := true;
      fault_valid := false;
      undefine fault_page;
    endif;

    -- micro-TLB hit wins the output register
    if head.valid & micro[head.page].valid & !output.valid then
      check_current(head.page, micro[head.page].version);
      output.valid := true;
      output.id := head.id;
      output.page := head.page;
      output.status := OK;
      output.version := micro[head.page].version;
      output.fill := false;
      popped := true;
      hit_loaded := true;
      if waiting & overtakes < OVERTAKE_LIMIT then
        overtakes := overtakes + 1;
      endif;
    endif;

    -- waiting return loads and fills
    if !hit_loaded & e5.valid & !output.valid then
      output := e5;
      if e5.fill then
        micro[e5.page].valid := true;
        micro[e5.page].version := e5.version;
      endif;
      clear_return(e5);
      overtakes := 0;
    endif;

    -- return path into the port
    if !e5.valid then
      if e4.valid & e4.hit then
        e5.valid := true;
        e5.id := e4.id;
        e5.page := e4.page;
        e5.status := OK;
        e5.version := e4.version;
        e5.fill := e4.fill;
        clear_lookup(e4);
      elsif walker = RESULT & members() then
        for i: id_t do
          if member[i] then
            chosen := i;
          endif;
        endfor;
        e5.valid := true;
        e5.id := chosen;
        e5.page := walk_page;
        e5.status := OK;
        e5.version := walk_version;
        e5.fill := !stale;
        member[chosen] := false;
      elsif scan_item.valid & command = SCAN & operation = ABORT then
        e5.valid := true;
        e5.id := scan_item.id;
        e5.page := scan_item.page;
        e5.status := ABORTED;
        e5.version := 0;
        e5.fill := false;
        clear_item(scan_item);
      endif;
    endif;

    -- bank miss to the walk unit
    if e4.valid & !e4.hit then
      head.valid := true;
      head.id := e4.id;
      head.page := e4.page;
      if walk_accept(head) then
        clear_lookup(e4);
      elsif !miss_buffer.valid then
        miss_buffer := head;
        clear_lookup(e4);
      endif;
      head := buffer[0];
    endif;

    -- bank pipeline
    if e3.valid & !e4.valid then
      e4 := e3;
      clear_lookup(e3);
    endif;
    if e2.valid & !e3.valid then
      e3.valid := true;
      e3.id := e2.id;
      e3.page := e2.page;
      e3.hit := bank[e2.page].valid;
      if bank[e2.page].valid then
        check_current(e2.page, bank[e2.page].version);
        e3.version := bank[e2.page].version;
        e3.fill := e2.fill;
      endif;
      clear_lookup(e2);
    endif;
    if miss_queue.valid & !e2.valid & !hold then
      e2.valid := true;
      e2.id := miss_queue.id;
      e2.page := miss_queue.page;
      e2.fill := true;
      clear_item(miss_queue);
    endif;

    -- micro-TLB miss
    if !popped & head.valid & !micro[head.page].valid & !miss_queue.valid then
      miss_queue := head;
      popped := true;
    endif;

    -- walker
    if miss_buffer.valid then
      if walk_accept(miss_buffer) then
        clear_item(miss_buffer);
      endif;
    endif;
    switch walker
    case READ:
      if l2_data then
        if resident[walk_page] then
          walker := RESULT;
          walk_version := current[walk_page];
          filled := false;
        else
          walker := FAULTED;
          unrecorded := false;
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
      found := false;
      for i: id_t do
        if !found & member[i] & free_slot() then
          for k: slot_id do
            if !found & !slot[k].valid then
              slot[k].valid := true;
              slot[k].id := i;
              slot[k].page := walk_page;
              member[i] := false;
              unrecorded := true;
              found := true;
            endif;
          endfor;
        endif;
      endfor;
      if !found & unrecorded & !fault_valid & (!members() | !free_slot()) then
        fault_valid := true;
        fault_page := walk_page;
        unrecorded := false;
      elsif !found & !unrecorded & !members() then
        free_walker();
      endif;
    else
    endswitch;

    -- command sequencer
    switch command
    case CMD_WRITTEN:
      if operation = INV_PAGE then
        clear_entry(micro[command_page]);
        if output.valid then
          output.fill := false;
        endif;
        if e5.valid then
          e5.fill := false;
        endif;
        if e4.valid & e4.hit then
          e4.fill := false;
        endif;
        if e3.valid & e3.hit then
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
      if !bank_busy() & !walk_busy() then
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
      if scan_item.valid & operation = RESUME & !miss_buffer.valid then
        miss_buffer := scan_item;
        clear_item(scan_item);
      endif;
      if !scan_item.valid then
        if position = SLOTS then
          position := 0;
          command := CMD_IDLE;
          undefine operation;
          undefine command_page;
        else
          s := position;
          if slot[s].valid & slot[s].page = command_page then
            scan_item := slot[s];
            clear_item(slot[s]);
          endif;
          position := position + 1;
        endif;
      endif;
    else
    endswitch;

    -- request buffer
    if popped then
      buffer[0] := buffer[1];
      clear_item(buffer[1]);
    endif;
    if ready_before & offer.valid then
      if !buffer[0].valid then
        buffer[0] := offer;
      else
        buffer[1] := offer;
      endif;
      clear_item(offer);
    endif;

    -- registered ready
    if ONE_CYCLE_READY_DROP then
      req_ready := !buffer[1].valid & !(e5.valid & ready_before);
    else
      req_ready := !buffer[1].valid & !e5.valid;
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
  & (e5.valid & e5.fill & !dirty[e5.page] -> e5.version = current[e5.page])
  & (e4.valid & e4.hit & e4.fill & !dirty[e4.page] -> e4.version = current[e4.page])
  & (e3.valid & e3.hit & e3.fill & !dirty[e3.page] -> e3.version = current[e3.page])
  & (walker = RESULT & !stale & !dirty[walk_page] -> walk_version = current[walk_page]);

invariant "waiting return overtaken by a bounded number of hits"
  overtakes < OVERTAKE_LIMIT;

liveness "every request answered"
  command = CMD_IDLE & !offer.valid
  & forall i: id_t do !outstanding[i] endforall;
