const
  REQUESTS: 2;
  PAGES: 2;
  WALKERS: 2;
  SLOTS: 1;
  CORE_RESETS: 1;
  FABRIC_RESETS: 1;
  REMAPS: 1;
  TEARDOWNS: 0;

  -- requests a walker holds; one makes every join wait for room
  WALKER_REQUESTS: 1;

  -- earlier rules, each kept to reproduce its counterexample
  WAIT_FOR_FAULTED_WALKS: false;
  RECORD_BEFORE_PARKING: false;
  SINGLE_SET_PROBE: false;
  SHORT_FABRIC_RESET: false;
  UNRESERVED_SLOTS: false;
  FILL_KEEPS_SAME_PAGE: false;
  SINGLE_ABORT_CTX: false;
  INV_CTX_BEFORE_ABORT_CTX: false;
  FULL_WALKER_STARTS_WALK: false;

  -- stops the run when a repeated ABORT_CTX answers a miss that waited for the slot an
  -- earlier ABORT_CTX freed, after the miss's own record
  FIND_LATE_PARK: false;

type
  request_id: scalarset(REQUESTS);
  page_id: 0..PAGES-1;
  walker_id: 0..WALKERS-1;
  slot_id: 0..SLOTS-1;
  version_t: 0..1;

  -- each context owns the page of its own number
  context_id: 0..PAGES-1;

  status_t: enum { OK, ABORTED };
  operation_t: enum { INV_PAGE, RESUME, ABORT, INV_CTX, ABORT_CTX };
  phase_t: enum { LIVE, STOPPED, ABORTING };
  late_step: enum { NOT_SEEN, SLOT_FREED, PARKED_LATE, RECORD_SENT, RECORD_TAKEN };

  request_state: enum { IDLE, PORT, BANK_INPUT, BANK_RETURN, MISS, RESUMED, JOINING, WALK, PARKED, RESPONSE, DONE,
                        LOST };

  request_t: record
    state: request_state;
    page: page_id;
    walker: walker_id;
    status: status_t;
    version: version_t;
    fill: boolean;
  end;

  walker_state: enum { FREE, WALKING, RESULT, FAULTED };

  walker_t: record
    state: walker_state;
    page: page_id;
    member: array[request_id] of boolean;
    version: version_t;
    stale: boolean;
    filled: boolean;
    recorded: boolean;
    unrecorded: boolean;
  end;

  entry_t: record
    valid: boolean;
    version: version_t;
    large: boolean;
  end;

  micro_t: array[version_t] of boolean;

  command_step: enum { IDLE_STEP, DRAIN, SWEEP, SCAN, FINISH };

var
  large: boolean;
  resident: array[page_id] of boolean;
  current: array[page_id] of version_t;
  dirty: array[page_id] of boolean;
  remaps: 0..REMAPS;

  request: array[request_id] of request_t;
  micro: array[page_id] of micro_t;
  bank: array[page_id] of entry_t;
  walker: array[walker_id] of walker_t;
  slot: array[slot_id] of request_id;
  hold: boolean;

  fault_valid: boolean;
  fault_page: page_id;
  pending: array[page_id] of boolean;

  fabric_req: boolean;
  fabric_op: operation_t;
  fabric_page: page_id;
  fabric_in_reset: boolean;
  fabric_resets: 0..FABRIC_RESETS;
  ack_seen: boolean;
  active_seen: boolean;
  core_reset_seen: boolean;
  cmd_lost: boolean;

  core_in_reset: boolean;
  core_resets: 0..CORE_RESETS;
  req_seen: boolean;
  core_active: boolean;
  core_ack: boolean;
  core_op: operation_t;
  core_page: page_id;
  step: command_step;
  position: 0..PAGES;

  software_waiting: boolean;
  executed: 0..2;

  phase: array[context_id] of phase_t;
  abort_owed: array[context_id] of boolean;
  invalidated: array[context_id] of boolean;
  teardowns: 0..TEARDOWNS;
  late_park: late_step;

function mapping(p: page_id): page_id;
begin
  if large then
    return 0;
  endif;
  return p;
end;

function owner(p: page_id): context_id;
begin
  return p;
end;

function micro_hit(m: page_id): boolean;
begin
  return exists v: version_t do micro[m][v] endexists;
end;

-- requests that hold or will need a replay slot
function reserved(): 0..REQUESTS;
var n: 0..REQUESTS;
begin
  n := 0;
  for r: request_id do
    if request[r].state = WALK | request[r].state = PARKED | request[r].state = RESUMED
       | request[r].state = JOINING then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function may_dispatch(): boolean;
begin
  if UNRESERVED_SLOTS then
    return true;
  endif;
  return reserved() < SLOTS & !exists r: request_id do request[r].state = RESUMED endexists;
end;

-- the walk unit starts the lowest idle walker and the replay queue parks in the lowest free slot
function first_free_walker(w: walker_id): boolean;
begin
  return walker[w].state = FREE & forall v: walker_id do v < w -> walker[v].state != FREE endforall;
end;

function first_free_slot(s: slot_id): boolean;
begin
  return isundefined(slot[s]) & forall t: slot_id do t < s -> !isundefined(slot[t]) endforall;
end;

function free_slot(): boolean;
begin
  return exists s: slot_id do isundefined(slot[s]) endexists;
end;

procedure start_walk(r: request_id; w: walker_id);
begin
  request[r].state := WALK;
  request[r].walker := w;
  walker[w].state := WALKING;
  walker[w].page := request[r].page;
  walker[w].member[r] := true;
  walker[w].stale := false;
end;

function fabric_busy(): boolean;
begin
  return fabric_req | ack_seen | active_seen;
end;

-- every request of the context has been taken by the traversal unit
function answered(c: context_id): boolean;
begin
  for r: request_id do
    if request[r].state != IDLE & request[r].state != DONE & request[r].state != LOST then
      if owner(request[r].page) = c then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- the context commands carry the context in place of the page
function command_due(o: operation_t; p: page_id): boolean;
begin
  switch o
  case INV_PAGE:
    return dirty[mapping(p)];
  case RESUME, ABORT:
    return pending[p];
  case INV_CTX:
    if invalidated[p] then
      return false;
    elsif INV_CTX_BEFORE_ABORT_CTX then
      return phase[p] = STOPPED;
    else
      return phase[p] = ABORTING & !abort_owed[p] & answered(p);
    endif;
  else
    return (phase[p] = STOPPED & (INV_CTX_BEFORE_ABORT_CTX -> invalidated[p])) | abort_owed[p];
  endswitch;
end;

function walker_busy(w: walker_id): boolean;
begin
  if walker[w].state = WALKING | walker[w].state = RESULT then
    return true;
  endif;
  return WAIT_FOR_FAULTED_WALKS & walker[w].state = FAULTED;
end;

function members(w: walker_id): boolean;
begin
  return exists r: request_id do walker[w].member[r] endexists;
end;

function full(w: walker_id): boolean;
var n: 0..REQUESTS;
begin
  n := 0;
  for r: request_id do
    if walker[w].member[r] then
      n := n + 1;
    endif;
  endfor;
  return n >= WALKER_REQUESTS;
end;

-- a request that met the walk while its walker was full
function joining(w: walker_id): boolean;
begin
  return exists r: request_id do request[r].state = JOINING & request[r].walker = w endexists;
end;

-- a walk of the page that has not read its last descriptor and takes the request
function open_walk(p: page_id): boolean;
begin
  return exists v: walker_id do
    walker[v].state = WALKING & walker[v].page = p & (!FULL_WALKER_STARTS_WALK | !full(v))
  endexists;
end;

procedure check_current(m: page_id; v: version_t);
begin
  if !dirty[m] & v != current[m] then
    error "old translation used after the invalidation was acknowledged";
  endif;
end;

procedure set_return(r: request_id; s: status_t; v: version_t; f: boolean);
begin
  request[r].state := RESPONSE;
  request[r].status := s;
  request[r].version := v;
  request[r].fill := f;
  undefine request[r].walker;
end;

procedure free_walker(w: walker_id);
begin
  walker[w].state := FREE;
  undefine walker[w].page;
  undefine walker[w].version;
  for r: request_id do
    walker[w].member[r] := false;
  endfor;
  walker[w].stale := false;
  walker[w].filled := false;
  walker[w].recorded := false;
  walker[w].unrecorded := false;
end;

procedure clear_core();
begin
  for r: request_id do
    if request[r].state != IDLE & request[r].state != DONE then
      undefine request[r];
      request[r].state := LOST;
    endif;
  endfor;
  for p: page_id do
    for v: version_t do
      micro[p][v] := false;
    endfor;
    bank[p].valid := false;
    undefine bank[p].version;
    undefine bank[p].large;
  endfor;
  for w: walker_id do
    free_walker(w);
  endfor;
  for s: slot_id do
    undefine slot[s];
  endfor;
  fault_valid := false;
  undefine fault_page;
  hold := false;
  core_active := false;
  core_ack := false;
  undefine core_op;
  undefine core_page;
  step := IDLE_STEP;
  position := 0;
end;

-- initial page tables
ruleset l: boolean; r0: boolean; r1: boolean do
startstate "reset"
  -- a large page would span both contexts, so the teardown runs map 4 KiB pages only
  large := l & TEARDOWNS = 0;
  resident[0] := r0;
  resident[1] := r1;
  if large then
    undefine resident[1];
  endif;
  for p: page_id do
    current[p] := 0;
    dirty[p] := false;
    pending[p] := false;
  endfor;
  remaps := REMAPS;
  for r: request_id do
    undefine request[r];
    request[r].state := IDLE;
  endfor;
  undefine micro;
  undefine bank;
  undefine walker;
  undefine slot;
  undefine fault_page;
  clear_core();
  fabric_req := false;
  undefine fabric_op;
  undefine fabric_page;
  fabric_in_reset := false;
  fabric_resets := FABRIC_RESETS;
  ack_seen := false;
  active_seen := false;
  core_reset_seen := false;
  cmd_lost := false;
  core_in_reset := false;
  core_resets := CORE_RESETS;
  req_seen := false;
  software_waiting := false;
  executed := 0;
  for c: context_id do
    phase[c] := LIVE;
    abort_owed[c] := false;
    invalidated[c] := false;
  endfor;
  teardowns := TEARDOWNS;
  late_park := NOT_SEEN;
endstartstate;
endruleset;

-- traversal port and micro-TLB
ruleset r: request_id; p: page_id do
  rule "request accepted"
    request[r].state = IDLE & !core_in_reset & phase[owner(p)] = LIVE
  ==>
  begin
    request[r].page := p;
    if micro_hit(mapping(p)) then
      for v: version_t do
        if micro[mapping(p)][v] then
          check_current(mapping(p), v);
          set_return(r, OK, v, false);
        endif;
      endfor;
    else
      request[r].state := PORT;
    endif;
  end;
endruleset;

ruleset r: request_id do
  rule "bank input register loaded"
    request[r].state = PORT & !hold
  ==>
  begin
    request[r].state := BANK_INPUT;
    request[r].fill := true;
  end;

  -- a lookup that entered E2 before inv_start reads the sram during the drain or after the
  -- sweep, and fills nothing in either case
  rule "main-TLB lookup"
    request[r].state = BANK_INPUT & step != SWEEP
  ==>
  var p: page_id;
  begin
    p := request[r].page;
    if bank[p].valid then
      check_current(mapping(p), bank[p].version);
      request[r].state := BANK_RETURN;
      request[r].version := bank[p].version;
      request[r].status := OK;
    else
      request[r].state := MISS;
      undefine request[r].fill;
    endif;
  end;

  rule "bank return reaches port"
    request[r].state = BANK_RETURN
  ==>
  begin
    request[r].state := RESPONSE;
  end;

  -- the fill follows the return into the port, whether or not the output register is free
  rule "micro-TLB fill"
    request[r].state = RESPONSE & request[r].fill
  ==>
  var m: page_id;
  begin
    m := mapping(request[r].page);
    if request[r].status != OK then
      error "fill from a response that carries no translation";
    endif;
    if !FILL_KEEPS_SAME_PAGE then
      for v: version_t do
        micro[m][v] := false;
      endfor;
    endif;
    micro[m][request[r].version] := true;
    request[r].fill := false;
  end;

  rule "response taken"
    request[r].state = RESPONSE & !request[r].fill
  ==>
  begin
    undefine request[r];
    request[r].state := DONE;
  end;
endruleset;

-- walk unit
ruleset r: request_id; w: walker_id do
  rule "miss joins walk"
    request[r].state = MISS & walker[w].state = WALKING & walker[w].page = request[r].page
    & !full(w) & may_dispatch()
  ==>
  begin
    request[r].state := WALK;
    request[r].walker := w;
    walker[w].member[r] := true;
  end;

  -- the miss keeps its reservation and joins once the walker has room, even after the walk
  -- has read its last descriptor
  rule "miss meets full walker"
    request[r].state = MISS & walker[w].state = WALKING & walker[w].page = request[r].page
    & full(w) & may_dispatch() & !FULL_WALKER_STARTS_WALK
  ==>
  begin
    request[r].state := JOINING;
    request[r].walker := w;
  end;

  rule "miss starts walk"
    request[r].state = MISS & first_free_walker(w) & !hold & may_dispatch()
    & !open_walk(request[r].page)
  ==>
  begin
    start_walk(r, w);
  end;

  -- a resumed request keeps the slot it left and goes ahead of misses
  rule "resumed request joins walk"
    request[r].state = RESUMED & walker[w].state = WALKING & walker[w].page = request[r].page
    & !full(w)
  ==>
  begin
    request[r].state := WALK;
    request[r].walker := w;
    walker[w].member[r] := true;
  end;

  rule "resumed request meets full walker"
    request[r].state = RESUMED & walker[w].state = WALKING & walker[w].page = request[r].page
    & full(w) & !FULL_WALKER_STARTS_WALK
  ==>
  begin
    request[r].state := JOINING;
    request[r].walker := w;
  end;

  rule "resumed request starts walk"
    request[r].state = RESUMED & first_free_walker(w) & !hold & !open_walk(request[r].page)
  ==>
  begin
    start_walk(r, w);
  end;

  rule "waiting request joins"
    request[r].state = JOINING & request[r].walker = w & !full(w)
  ==>
  begin
    if walker[w].state = FREE then
      error "waiting request lost its walk";
    endif;
    request[r].state := WALK;
    walker[w].member[r] := true;
  end;

  rule "walk result returned"
    walker[w].state = RESULT & walker[w].member[r]
  ==>
  begin
    if request[r].state != WALK | request[r].walker != w then
      error "walk result for a request that is not waiting on this walk";
    endif;
    set_return(r, OK, walker[w].version, !walker[w].stale);
    walker[w].member[r] := false;
  end;

endruleset;

ruleset r: request_id; w: walker_id; s: slot_id do
  rule "request parked"
    walker[w].state = FAULTED & walker[w].member[r] & first_free_slot(s)
    & (RECORD_BEFORE_PARKING -> walker[w].recorded)
  ==>
  begin
    if request[r].state != WALK | request[r].walker != w then
      error "park for a request that is not waiting on this walk";
    endif;
    if FIND_LATE_PARK & late_park = SLOT_FREED then
      late_park := PARKED_LATE;
    endif;
    slot[s] := r;
    walker[w].unrecorded := true;
    undefine request[r].walker;
    request[r].state := PARKED;
    walker[w].member[r] := false;
  end;
endruleset;

ruleset w: walker_id do
  rule "descriptor read"
    walker[w].state = WALKING
  ==>
  var m: page_id;
  begin
    m := mapping(walker[w].page);
    if resident[m] then
      walker[w].state := RESULT;
      walker[w].version := current[m];
      walker[w].filled := false;
    else
      walker[w].state := FAULTED;
      walker[w].recorded := false;
      walker[w].unrecorded := false;
    endif;
  end;

  rule "main-TLB fill"
    walker[w].state = RESULT & !walker[w].filled
  ==>
  var p: page_id;
  begin
    p := walker[w].page;
    if !walker[w].stale then
      bank[p].valid := true;
      bank[p].version := walker[w].version;
      bank[p].large := large;
    endif;
    walker[w].filled := true;
  end;

  rule "walker done"
    walker[w].state = RESULT & walker[w].filled & !members(w) & !joining(w)
  ==>
  begin
    free_walker(w);
  end;

  -- the record goes out once every request of the walk is parked, which the slot
  -- reservation guarantees. without it, a walk that finds the queue full records what it
  -- has parked so far.
  rule "fault record sent"
    walker[w].state = FAULTED & !fault_valid
    & (RECORD_BEFORE_PARKING -> !walker[w].recorded)
    & (!RECORD_BEFORE_PARKING -> walker[w].unrecorded
       & ((!members(w) & !joining(w)) | (UNRESERVED_SLOTS & !free_slot())))
  ==>
  begin
    if FIND_LATE_PARK & late_park = PARKED_LATE then
      late_park := RECORD_SENT;
    endif;
    fault_valid := true;
    fault_page := walker[w].page;
    walker[w].recorded := true;
    walker[w].unrecorded := false;
  end;

  rule "faulted walker done"
    walker[w].state = FAULTED & !members(w) & !joining(w) & walker[w].recorded
    & (RECORD_BEFORE_PARKING | !walker[w].unrecorded)
  ==>
  begin
    free_walker(w);
  end;
endruleset;

-- software

-- a record of a context being torn down before its first ABORT_CTX needs nothing, because
-- that scan will find the request parked
rule "fault record taken"
  fault_valid
==>
begin
  switch phase[owner(fault_page)]
  case LIVE:
    pending[fault_page] := true;
  case ABORTING:
    if !SINGLE_ABORT_CTX then
      abort_owed[owner(fault_page)] := true;
    endif;
    if FIND_LATE_PARK & late_park = RECORD_SENT then
      late_park := RECORD_TAKEN;
    endif;
  endswitch;
  fault_valid := false;
  undefine fault_page;
end;

ruleset m: page_id do
  rule "page made resident"
    (m = 0 | !large) & !resident[m] & phase[owner(m)] = LIVE
  ==>
  begin
    resident[m] := true;
  end;

  rule "page remapped"
    (m = 0 | !large) & resident[m] & remaps > 0 & phase[owner(m)] = LIVE
  ==>
  begin
    current[m] := 1 - current[m];
    dirty[m] := true;
    remaps := remaps - 1;
  end;
endruleset;

ruleset p: page_id; o: operation_t do
  rule "command written"
    !software_waiting & !fabric_busy() & !core_reset_seen & !fabric_in_reset
    & command_due(o, p)
  ==>
  begin
    if core_active | core_ack | (req_seen & !core_in_reset) then
      error "new command overlaps the previous one";
    endif;
    switch o
    case RESUME, ABORT:
      pending[p] := false;
    case INV_CTX:
      invalidated[p] := true;
    case ABORT_CTX:
      phase[p] := ABORTING;
      abort_owed[p] := false;
    endswitch;
    fabric_req := true;
    fabric_op := o;
    fabric_page := p;
    software_waiting := true;
    executed := 0;
  end;
endruleset;

rule "command finished at fabric"
  software_waiting & !fabric_busy()
==>
begin
  if cmd_lost then
    cmd_lost := false;
  elsif executed != 1 then
    error "command neither executed once nor reported lost";
  endif;
  software_waiting := false;
end;

-- context teardown
ruleset c: context_id do
  rule "context traffic stopped"
    phase[c] = LIVE & teardowns > 0
  ==>
  begin
    phase[c] := STOPPED;
    pending[c] := false;
    teardowns := teardowns - 1;
  end;

  -- the next owner maps the page elsewhere and writes no invalidation of its own
  rule "context reused"
    phase[c] = ABORTING & !abort_owed[c] & invalidated[c] & !software_waiting & answered(c)
  ==>
  begin
    phase[c] := LIVE;
    invalidated[c] := false;
    current[c] := 1 - current[c];
  end;
endruleset;

-- command crossing
rule "core samples req"
  req_seen != fabric_req
==>
begin
  req_seen := fabric_req;
end;

rule "fabric samples ack"
  ack_seen != core_ack
==>
begin
  ack_seen := core_ack;
end;

rule "fabric samples active"
  active_seen != core_active
==>
begin
  active_seen := core_active;
end;

rule "fabric samples core reset"
  core_reset_seen != core_in_reset
==>
begin
  core_reset_seen := core_in_reset;
  if core_in_reset & fabric_busy() then
    cmd_lost := true;
    fabric_req := false;
  endif;
end;

rule "req withdrawn after ack"
  fabric_req & ack_seen & !fabric_in_reset
==>
begin
  fabric_req := false;
end;

rule "command starts"
  !core_in_reset & req_seen & !core_active & !core_ack
==>
begin
  core_active := true;
  core_op := fabric_op;
  core_page := fabric_page;
  position := 0;
  if fabric_op = INV_PAGE | fabric_op = INV_CTX then
    for v: version_t do
      micro[mapping(fabric_page)][v] := false;
    endfor;
    for r: request_id do
      if request[r].state = RESPONSE | request[r].state = BANK_RETURN | request[r].state = BANK_INPUT then
        request[r].fill := false;
      endif;
    endfor;
    for w: walker_id do
      if walker[w].state != FREE then
        walker[w].stale := true;
      endif;
    endfor;
    hold := true;
    step := DRAIN;
  else
    step := SCAN;
  endif;
end;

rule "in-flight work drained"
  step = DRAIN
  & !exists r: request_id do request[r].state = BANK_RETURN endexists
  & !exists w: walker_id do walker_busy(w) endexists
==>
begin
  step := SWEEP;
end;

rule "sweep set"
  step = SWEEP & position < PAGES
==>
var s: page_id;
begin
  s := position;
  if bank[s].valid then
    if (s = core_page) | (bank[s].large & !SINGLE_SET_PROBE) then
      bank[s].valid := false;
      undefine bank[s].version;
      undefine bank[s].large;
    endif;
  endif;
  position := position + 1;
  if position = PAGES then
    hold := false;
    dirty[mapping(core_page)] := false;
    step := FINISH;
  endif;
end;

rule "scan slot"
  step = SCAN & position < SLOTS
==>
var s: slot_id; r: request_id; match: boolean;
begin
  s := position;
  if !isundefined(slot[s]) then
    r := slot[s];
    if request[r].state != PARKED then
      error "slot holds a request that is not parked";
    endif;
    if core_op = ABORT_CTX then
      match := owner(request[r].page) = core_page;
    else
      match := request[r].page = core_page;
    endif;
    if match then
      if FIND_LATE_PARK & late_park = RECORD_TAKEN then
        error "miss that waited for the freed slot parked late and aborted by a repeated ABORT_CTX";
      endif;
      if FIND_LATE_PARK & core_op = ABORT_CTX & reserved() >= SLOTS
         & exists m: request_id do
             request[m].state = MISS & owner(request[m].page) = core_page
           endexists then
        late_park := SLOT_FREED;
      endif;
      undefine slot[s];
      if core_op = RESUME then
        request[r].state := RESUMED;
        undefine request[r].fill;
      else
        set_return(r, ABORTED, 0, false);
        undefine request[r].version;
      endif;
    endif;
  endif;
  position := position + 1;
  if position = SLOTS then
    step := FINISH;
  endif;
end;

rule "command acknowledged"
  step = FINISH & !core_ack
==>
begin
  core_ack := true;
  executed := executed + 1;
end;

rule "ack withdrawn"
  core_ack & !req_seen
==>
begin
  core_ack := false;
  core_active := false;
  undefine core_op;
  undefine core_page;
  step := IDLE_STEP;
  position := 0;
end;

-- resets
rule "core reset"
  !core_in_reset & core_resets > 0
==>
begin
  clear_core();
  core_in_reset := true;
  core_resets := core_resets - 1;
end;

-- The core stays in reset until the fabric has withdrawn the pending command and the core
-- has seen it withdrawn, which the minimum reset length guarantees.
rule "core reset released"
  core_in_reset & core_reset_seen & !fabric_req & !req_seen
==>
begin
  core_in_reset := false;
end;

-- Software repeats a resume or abort whose completion it did not see, because the
-- command may have been withdrawn before the core took it.
rule "fabric reset"
  !fabric_in_reset & fabric_resets > 0
==>
begin
  if software_waiting then
    switch fabric_op
    case RESUME, ABORT:
      if phase[owner(fabric_page)] = LIVE then
        pending[fabric_page] := true;
      endif;
    case INV_CTX:
      invalidated[fabric_page] := false;
    case ABORT_CTX:
      abort_owed[fabric_page] := true;
    endswitch;
  endif;
  fabric_req := false;
  cmd_lost := false;
  software_waiting := false;
  executed := 0;
  fabric_in_reset := true;
  fabric_resets := fabric_resets - 1;
end;

rule "fabric reset released"
  fabric_in_reset
  & (SHORT_FABRIC_RESET | (req_seen = fabric_req & ack_seen = core_ack & active_seen = core_active))
==>
begin
  fabric_in_reset := false;
end;

-- properties
invariant "no old translation cached after acknowledge"
  forall p: page_id do
    (!dirty[mapping(p)] -> !micro[mapping(p)][1 - current[mapping(p)]])
    & (!dirty[mapping(p)] & bank[p].valid -> bank[p].version = current[mapping(p)])
  endforall
  & forall r: request_id do
    (request[r].state = RESPONSE | request[r].state = BANK_RETURN) & request[r].fill
    & !dirty[mapping(request[r].page)]
    -> request[r].version = current[mapping(request[r].page)]
  endforall
  & forall w: walker_id do
    walker[w].state = RESULT & !walker[w].stale & !dirty[mapping(walker[w].page)]
    -> walker[w].version = current[mapping(walker[w].page)]
  endforall;

invariant "one translation of a page in the micro-TLB"
  forall p: page_id do
    !(micro[p][0] & micro[p][1])
  endforall;

invariant "replay slot reserved for every walking, parked or resumed request"
  UNRESERVED_SLOTS | reserved() <= SLOTS;

invariant "request owned by exactly one place"
  forall r: request_id do
    ((request[r].state = WALK)
      = (exists w: walker_id do walker[w].state != FREE & walker[w].member[r] endexists))
    & ((request[r].state = PARKED)
      = (exists s: slot_id do !isundefined(slot[s]) & slot[s] = r endexists))
  endforall
  & forall s: slot_id do
    forall t: slot_id do
      s != t & !isundefined(slot[s]) & !isundefined(slot[t]) -> slot[s] != slot[t]
    endforall
  endforall;

invariant "one walk of a page open to joining"
  forall v: walker_id do
    forall w: walker_id do
      v != w & walker[v].state = WALKING & walker[w].state = WALKING -> walker[v].page != walker[w].page
    endforall
  endforall;

invariant "hold only during an invalidation"
  hold -> (step = DRAIN | step = SWEEP);

liveness "every request answered and every command finished"
  !software_waiting
  & forall r: request_id do request[r].state = DONE | request[r].state = LOST endforall;
