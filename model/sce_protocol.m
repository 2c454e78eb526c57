-- Message protocol of the clone engine: breaks, remaps, page copies, counts and releases

const
  NPAGE: 3;
  NLINE: 2;
  NMAP: 2;
  FWD_DEPTH: 1;
  HOST_BUDGET: 3;                  -- host requests over the whole run
  UPDATE_BUDGET: 2;                -- clones and deletes over the whole run
  PIPE_DEPTH: 2;
  RSP_DEPTH: 2;
  COUNT_MAX: 3;

  -- Self-test switches: 1 removes one rule so that the check must fail
  DROP_INTERLOCK: 0;
  DROP_ACK_HOLD: 0;

type
  page_t: 0..NPAGE-1;
  line_t: 0..NLINE-1;
  map_t: 0..NMAP-1;
  value_t: 0..NMAP;                -- 0 initial content, 1 + map for a line written by that map
  count_t: 0..COUNT_MAX;
  hop_t: enum { READ, WRITE };
  uop_t: enum { INC, DEC };
  status_t: enum { OK, ZERO, SATURATED, UNDERFLOW };
  mapstate_t: enum { ALIVE, CLONING, DELETING, RESERVED, DEAD };

  host_t: record
    op: hop_t;
    map: map_t;
    tpage: page_t;                 -- page as translated by the mapping unit
    page: page_t;                  -- page after the pending-remap match
    line: line_t;
    value: value_t;                -- value written, or value a read must return
  end;

  slot_t: record
    valid: boolean;
    req: host_t;
  end;

  out_t: record
    op: hop_t;
    page: page_t;
    line: line_t;
    value: value_t;
    break: boolean;                -- breaking write: its entry becomes eligible on transfer
  end;

  upd_t: record
    valid: boolean;
    op: uop_t;
    map: map_t;
    page: page_t;
  end;

  rsp_t: record
    release: boolean;
    page: page_t;
    status: status_t;
  end;

  bitmap_t: array [line_t] of boolean;

  entry_t: record
    valid: boolean;
    src: page_t;
    bitmap: bitmap_t;              -- undefined while a copier owns the entry
    eligible: boolean;
    owned: boolean;
    cancel: boolean;
  end;

  copier_t: record
    busy: boolean;
    dst: page_t;
    src: page_t;
    bitmap: bitmap_t;
    outstanding: boolean;
    line: line_t;
    cancel: boolean;
  end;

  copy_t: record
    valid: boolean;
    src: page_t;
    dst: page_t;
    line: line_t;
    barrier: 0..FWD_DEPTH;         -- forward writes transferred before this copy
  end;

  pending_t: record
    valid: boolean;
    old: page_t;
    new: page_t;
    set1_done: boolean;
    sent: boolean;
    acked: boolean;
  end;

  mapop_t: record
    valid: boolean;
    op: uop_t;
    map: map_t;
    clone: map_t;
  end;

var
  -- MAPPING UNIT AND FIRMWARE
  map_state: array [map_t] of mapstate_t;
  map_page: array [map_t] of page_t;
  map_ack_due: array [map_t] of boolean;
  map_ack_old: array [map_t] of page_t;
  map_hold: array [map_t] of boolean;
  map_op: mapop_t;
  expected: array [map_t] of array [line_t] of value_t;
  released: array [page_t] of boolean;
  free_list: array [page_t] of boolean;
  up_host: slot_t;
  host_budget: 0..HOST_BUDGET;
  update_budget: 0..UPDATE_BUDGET;
  up_upd: upd_t;

  -- HOST SIDE
  host_in: slot_t;
  pipe: array [0..PIPE_DEPTH-1] of host_t;
  pipe_count: 0..PIPE_DEPTH;
  host_out_valid: boolean;
  host_out: out_t;
  pending: array [map_t] of pending_t;
  table: array [page_t] of entry_t;
  copier: copier_t;
  zero_event: array [page_t] of boolean;
  release_due: array [page_t] of boolean;

  -- COUNT SIDE
  count: array [page_t] of count_t;
  deferred: array [page_t] of 0..COUNT_MAX;
  upd_in: upd_t;

  -- CHANNELS
  responses: array [0..RSP_DEPTH-1] of rsp_t;
  response_count: 0..RSP_DEPTH;

  -- DRAM CACHE
  memory: array [page_t] of array [line_t] of value_t;
  forward: array [0..FWD_DEPTH-1] of out_t;
  forward_count: 0..FWD_DEPTH;
  copy: copy_t;

-- FUNCTIONS

function is_source(p: page_t): boolean;
begin
  for d: page_t do
    if table[d].valid & table[d].src = p then
      return true;
    end;
  end;
  return false;
end;

function forward_writes(): 0..FWD_DEPTH;
var n: 0..FWD_DEPTH;
begin
  n := 0;
  for i := 0 to FWD_DEPTH-1 do
    if i < forward_count then
      if forward[i].op = WRITE then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- A reused page forgets its old content unless an earlier read of it is still in flight
function read_in_flight(p: page_t): boolean;
begin
  if host_out_valid then
    if host_out.op = READ & host_out.page = p then
      return true;
    end;
  end;
  for i := 0 to FWD_DEPTH-1 do
    if i < forward_count then
      if forward[i].op = READ & forward[i].page = p then
        return true;
      end;
    end;
  end;
  return false;
end;

-- The pending-remap match applied to a (map, page) pair at E1
function remapped(m: map_t; p: page_t): page_t;
begin
  if pending[m].valid & pending[m].old = p then
    return pending[m].new;
  end;
  return p;
end;

-- A request at E1 waits for an undecided older write of the same map and page
function undecided_write(m: map_t; p: page_t): boolean;
begin
  for i := 0 to PIPE_DEPTH-1 do
    if i < pipe_count then
      if pipe[i].op = WRITE & pipe[i].map = m & pipe[i].tpage = p then
        return true;
      end;
    end;
  end;
  return false;
end;

-- An update waits for every undecided request of its map, and for an undecided write of its page
-- before or after either match
function write_conflict(wm: map_t; wt: page_t; wp: page_t; um: map_t; ut: page_t; up: page_t): boolean;
begin
  return wm = um | wt = ut | wt = up | wp = ut | wp = up;
end;

function update_blocked(um: map_t; ut: page_t): boolean;
var up: page_t;
begin
  up := remapped(um, ut);
  if host_in.valid then
    if (host_in.req.op = WRITE | host_in.req.map = um) &
       write_conflict(host_in.req.map, host_in.req.tpage, remapped(host_in.req.map, host_in.req.tpage), um, ut, up) then
      return true;
    end;
  end;
  for i := 0 to PIPE_DEPTH-1 do
    if i < pipe_count then
      if (pipe[i].op = WRITE | pipe[i].map = um) & write_conflict(pipe[i].map, pipe[i].tpage, pipe[i].page, um, ut, up) then
        return true;
      end;
    end;
  end;
  return false;
end;

function break_in_progress(m: map_t; p: page_t): boolean;
begin
  return pending[m].valid & pending[m].old = p & !pending[m].set1_done;
end;

-- An acknowledged entry is freed once no request of its map waits unmatched in an input register
procedure try_free(m: map_t);
begin
  if pending[m].valid & pending[m].acked then
    if DROP_ACK_HOLD = 1 |
       (!(host_in.valid & host_in.req.map = m) & !(upd_in.valid & upd_in.map = m)) then
      undefine pending[m];
      pending[m].valid := false;
    end;
  end;
end;

procedure push_response(r: rsp_t);
begin
  responses[response_count] := r;
  response_count := response_count + 1;
end;

procedure emit(r: host_t; p: page_t; brk: boolean);
begin
  host_out_valid := true;
  host_out.op := r.op;
  host_out.page := p;
  host_out.line := r.line;
  host_out.value := r.value;
  host_out.break := brk;
end;

procedure pop_pipe();
begin
  for i := 0 to PIPE_DEPTH-2 do
    pipe[i] := pipe[i+1];
  end;
  undefine pipe[PIPE_DEPTH-1];
  pipe_count := pipe_count - 1;
end;

function current_bitmap(d: page_t): bitmap_t;
begin
  if table[d].owned then
    return copier.bitmap;
  end;
  return table[d].bitmap;
end;

-- E4 decision of the oldest request; false when it must wait
function needs_break(r: host_t): boolean;
begin
  return r.op = WRITE & !table[r.page].valid & count[r.page] > 1;
end;

function can_decide(r: host_t): boolean;
begin
  if host_out_valid then
    return false;
  end;
  if r.op = WRITE & table[r.page].valid then
    if count[r.page] > 1 then
      return false;                -- break of an active destination waits for its retirement
    end;
    if table[r.page].owned & copier.outstanding & copier.line = r.line then
      return false;                -- line copy in flight: wait for copy_done
    end;
  end;
  return true;
end;

function idle(): boolean;
begin
  if up_host.valid | up_upd.valid | host_in.valid | upd_in.valid | pipe_count > 0 | host_out_valid |
     forward_count > 0 | copy.valid | copier.busy | response_count > 0 | map_op.valid then
    return false;
  end;
  for p: page_t do
    if table[p].valid | zero_event[p] | release_due[p] | deferred[p] > 0 then
      return false;
    end;
  end;
  for m: map_t do
    if pending[m].valid | map_ack_due[m] then
      return false;
    end;
  end;
  return true;
end;

function references(p: page_t): 0..NMAP;
var n: 0..NMAP;
begin
  n := 0;
  for m: map_t do
    if map_state[m] = ALIVE & map_page[m] = p then
      n := n + 1;
    end;
  end;
  return n;
end;

-- START

startstate "two maps share page 0"
begin
  undefine map_page;
  undefine map_ack_old;
  undefine expected;
  undefine memory;
  undefine pending;
  undefine table;
  undefine copier;
  undefine pipe;
  undefine host_out;
  undefine host_in;
  undefine up_host;
  undefine up_upd;
  undefine upd_in;
  undefine map_op;
  undefine responses;
  undefine forward;
  undefine copy;
  for m: map_t do
    map_state[m] := ALIVE;
    map_page[m] := 0;
    map_ack_due[m] := false;
    map_hold[m] := false;
    pending[m].valid := false;
    for l: line_t do
      expected[m][l] := 0;
    end;
  end;
  for p: page_t do
    table[p].valid := false;
    count[p] := 0;
    deferred[p] := 0;
    zero_event[p] := false;
    release_due[p] := false;
    released[p] := false;
    free_list[p] := (p != 0);
  end;
  for l: line_t do
    memory[0][l] := 0;
  end;
  count[0] := NMAP;
  map_op.valid := false;
  host_budget := HOST_BUDGET;
  update_budget := UPDATE_BUDGET;
  up_host.valid := false;
  up_upd.valid := false;
  host_in.valid := false;
  upd_in.valid := false;
  pipe_count := 0;
  host_out_valid := false;
  copier.busy := false;
  copy.valid := false;
  response_count := 0;
  forward_count := 0;
end;

-- MAPPING UNIT

ruleset m: map_t; l: line_t; op: hop_t do
  rule "host request"
    map_state[m] = ALIVE & !up_host.valid & !map_hold[m] & host_budget > 0
  ==>
  begin
    host_budget := host_budget - 1;
    up_host.valid := true;
    up_host.req.op := op;
    up_host.req.map := m;
    up_host.req.tpage := map_page[m];
    up_host.req.line := l;
    if op = WRITE then
      expected[m][l] := 1 + m;
    end;
    up_host.req.value := expected[m][l];
  end;
endruleset;

-- A clone is taken from a quiet map: its requests are all accepted and it issues none until the response
ruleset m: map_t; c: map_t do
  rule "clone create"
    m != c & map_state[m] = ALIVE & map_state[c] = DEAD & !map_ack_due[c] & !map_hold[m] &
    !map_op.valid & !up_upd.valid & !(up_host.valid & up_host.req.map = m) & update_budget > 0
  ==>
  begin
    update_budget := update_budget - 1;
    up_upd.valid := true;
    up_upd.op := INC;
    up_upd.map := m;
    up_upd.page := map_page[m];
    map_state[m] := CLONING;
    map_state[c] := RESERVED;
    map_op.valid := true;
    map_op.op := INC;
    map_op.map := m;
    map_op.clone := c;
  end;
endruleset;

ruleset m: map_t do
  rule "delete"
    map_state[m] = ALIVE & !map_hold[m] & !map_op.valid & !up_upd.valid &
    !(up_host.valid & up_host.req.map = m) &
    exists o: map_t do o != m & map_state[o] = ALIVE endexists & update_budget > 0
  ==>
  begin
    update_budget := update_budget - 1;
    up_upd.valid := true;
    up_upd.op := DEC;
    up_upd.map := m;
    up_upd.page := map_page[m];
    map_state[m] := DELETING;
    map_op.valid := true;
    map_op.op := DEC;
    map_op.map := m;
  end;
endruleset;

-- remap_ack once no request translated with the old page can still arrive
ruleset m: map_t do
  rule "remap_ack"
    map_ack_due[m] &
    !(up_host.valid & up_host.req.map = m & up_host.req.tpage = map_ack_old[m]) &
    !(up_upd.valid & up_upd.map = m & up_upd.page = map_ack_old[m])
  ==>
  begin
    if !(pending[m].valid & pending[m].sent & !pending[m].acked) then
      error "remap_ack without a remap waiting for it";
    end;
    pending[m].acked := true;
    try_free(m);
    map_ack_due[m] := false;
    undefine map_ack_old[m];
    map_hold[m] := false;
  end;
endruleset;

-- FIRMWARE

rule "upd_rsp transfer"
  response_count > 0
==>
var r: rsp_t;
    m: map_t;
    c: map_t;
begin
  r := responses[0];
  for i := 0 to RSP_DEPTH-2 do
    responses[i] := responses[i+1];
  end;
  undefine responses[RSP_DEPTH-1];
  response_count := response_count - 1;

  if r.release then
    if count[r.page] != 0 | table[r.page].valid | is_source(r.page) then
      error "release of a page that is still in use";
    end;
    if released[r.page] | free_list[r.page] then
      error "page released twice";
    end;
    for o: map_t do
      if map_state[o] != DEAD & map_state[o] != RESERVED & map_page[o] = r.page &
         !(pending[o].valid & pending[o].old = r.page) then
        error "release of a page that a map still translates to";
      end;
    end;
    released[r.page] := true;
  else
    if !map_op.valid then
      error "update response without an update";
    end;
    m := map_op.map;
    if map_op.op = INC then
      if r.status != OK then
        error "clone increment failed";
      end;
      if r.page != map_page[m] then
        error "response page differs from the map's page";
      end;
      c := map_op.clone;
      map_state[c] := ALIVE;
      map_page[c] := r.page;
      expected[c] := expected[m];
      map_state[m] := ALIVE;
      map_hold[m] := map_ack_due[m];
    else
      if r.status = ZERO then
        zero_event[r.page] := true;
      elsif r.status != OK then
        error "delete decrement failed";
      end;
      map_state[m] := DEAD;
      undefine map_page[m];
      undefine expected[m];
    end;
    undefine map_op;
    map_op.valid := false;
  end;
end;

ruleset p: page_t do
  rule "FREE_PUSH"
    released[p]
  ==>
  begin
    released[p] := false;
    free_list[p] := true;
  end;
endruleset;

-- HOST SIDE

rule "host accept"
  up_host.valid & !host_in.valid
==>
begin
  host_in := up_host;
  undefine up_host;
  up_host.valid := false;
end;

rule "host E1 match"
  host_in.valid & pipe_count < PIPE_DEPTH &
  (DROP_INTERLOCK = 1 | !undecided_write(host_in.req.map, host_in.req.tpage)) &
  !break_in_progress(host_in.req.map, host_in.req.tpage)
==>
var r: host_t;
begin
  r := host_in.req;
  r.page := remapped(r.map, r.tpage);
  pipe[pipe_count] := r;
  pipe_count := pipe_count + 1;
  undefine host_in;
  host_in.valid := false;
  try_free(r.map);
end;

rule "host E4 decide"
  pipe_count > 0 & !needs_break(pipe[0]) & can_decide(pipe[0])
==>
var r: host_t;
    p: page_t;
    b: bitmap_t;
begin
  r := pipe[0];
  p := r.page;
  -- Reads of a map being deleted may still be in flight after its page reached zero
  if r.op = WRITE & count[p] = 0 then
    error "write to a page with no count";
  end;
  if r.op = READ then
    if table[p].valid then
      b := current_bitmap(p);
      if b[r.line] then
        emit(r, p, false);
      else
        emit(r, table[p].src, false);
      end;
    else
      emit(r, p, false);
    end;
  else
    if table[p].valid then
      if table[p].owned then
        copier.bitmap[r.line] := true;
      else
        table[p].bitmap[r.line] := true;
      end;
    end;
    emit(r, p, false);
  end;
  pop_pipe();
end;

ruleset n: page_t do
  rule "host E4 break"
    pipe_count > 0 & needs_break(pipe[0]) & !host_out_valid & free_list[n]
  ==>
  var r: host_t;
  begin
    r := pipe[0];
    if pending[r.map].valid then
      error "second break of a map whose remap is pending";
    end;
    if count[n] != 0 | table[n].valid | is_source(n) then
      error "free page still in use";
    end;
    free_list[n] := false;
    if !read_in_flight(n) then
      undefine memory[n];
    end;
    undefine table[n];
    table[n].valid := true;
    table[n].src := r.page;
    for l: line_t do
      table[n].bitmap[l] := (l = r.line);
    end;
    table[n].eligible := false;
    table[n].owned := false;
    table[n].cancel := false;
    pending[r.map].valid := true;
    pending[r.map].old := r.page;
    pending[r.map].new := n;
    pending[r.map].set1_done := false;
    pending[r.map].sent := false;
    pending[r.map].acked := false;
    emit(r, n, true);
    pop_pipe();
  end;
endruleset;

rule "fwd transfer"
  host_out_valid & forward_count < FWD_DEPTH
==>
begin
  if host_out.break then
    if !table[host_out.page].valid then
      error "breaking write without its entry";
    end;
    table[host_out.page].eligible := true;
  end;
  forward[forward_count] := host_out;
  forward_count := forward_count + 1;
  undefine host_out;
  host_out_valid := false;
end;

ruleset m: map_t do
  rule "SET1"
    pending[m].valid & !pending[m].set1_done
  ==>
  begin
    if count[pending[m].new] != 0 then
      error "new page of a break already counted";
    end;
    count[pending[m].new] := 1;
    pending[m].set1_done := true;
  end;

  -- The mapping unit takes the remap in the cycle it transfers
  rule "remap transfer"
    pending[m].valid & pending[m].set1_done & !pending[m].sent
  ==>
  begin
    if map_state[m] = DEAD | map_state[m] = RESERVED then
      error "remap for a map that is already deleted";
    end;
    if map_ack_due[m] then
      error "second remap of a map before its acknowledgement";
    end;
    if map_page[m] != pending[m].old then
      error "remap names a page that the map does not have";
    end;
    map_page[m] := pending[m].new;
    map_ack_due[m] := true;
    map_ack_old[m] := pending[m].old;
    pending[m].sent := true;
  end;
endruleset;

-- COPY SEQUENCER

ruleset d: page_t do
  rule "copier load"
    !copier.busy & table[d].valid & table[d].eligible & !table[d].owned
  ==>
  begin
    copier.busy := true;
    copier.dst := d;
    copier.src := table[d].src;
    copier.bitmap := table[d].bitmap;
    copier.outstanding := false;
    copier.cancel := table[d].cancel;
    table[d].owned := true;
    undefine table[d].bitmap;
  end;
endruleset;

ruleset l: line_t do
  rule "copy issue"
    copier.busy & !copier.cancel & !copier.outstanding & !copier.bitmap[l] & !copy.valid
  ==>
  begin
    copy.valid := true;
    copy.src := copier.src;
    copy.dst := copier.dst;
    copy.line := l;
    copy.barrier := forward_writes();
    copier.outstanding := true;
    copier.line := l;
  end;
endruleset;

rule "copier retire"
  copier.busy & !copier.outstanding &
  (copier.cancel | forall l: line_t do copier.bitmap[l] endforall)
==>
begin
  deferred[copier.src] := deferred[copier.src] + 1;
  if copier.cancel then
    release_due[copier.dst] := true;
  end;
  undefine table[copier.dst];
  table[copier.dst].valid := false;
  undefine copier;
  copier.busy := false;
end;

ruleset d: page_t do
  rule "cancelled entry retire"
    table[d].valid & table[d].cancel & !table[d].owned & table[d].eligible
  ==>
  begin
    deferred[table[d].src] := deferred[table[d].src] + 1;
    release_due[d] := true;
    undefine table[d];
    table[d].valid := false;
  end;

  rule "zero event"
    zero_event[d]
  ==>
  begin
    if is_source(d) then
      error "source page reached zero during its copy";
    end;
    if table[d].valid then
      if table[d].owned then
        copier.cancel := true;
      else
        table[d].cancel := true;
      end;
    else
      release_due[d] := true;
    end;
    zero_event[d] := false;
  end;

  rule "release send"
    release_due[d] & response_count < RSP_DEPTH
  ==>
  var r: rsp_t;
  begin
    r.release := true;
    r.page := d;
    r.status := OK;
    push_response(r);
    release_due[d] := false;
  end;

  rule "deferred decrement"
    deferred[d] > 0
  ==>
  begin
    deferred[d] := deferred[d] - 1;
    if count[d] = 0 then
      error "deferred decrement of a page with no count";
    end;
    count[d] := count[d] - 1;
    if count[d] = 0 then
      zero_event[d] := true;
    end;
  end;
endruleset;

-- COUNT SIDE

rule "update accept"
  up_upd.valid & !upd_in.valid
==>
begin
  upd_in := up_upd;
  undefine up_upd;
  up_upd.valid := false;
end;

rule "update apply"
  upd_in.valid & response_count < RSP_DEPTH & !update_blocked(upd_in.map, upd_in.page) &
  !(pending[upd_in.map].valid & (!pending[upd_in.map].set1_done | !pending[upd_in.map].sent))
==>
var p: page_t;
    r: rsp_t;
    m: map_t;
begin
  m := upd_in.map;
  p := remapped(m, upd_in.page);
  r.release := false;
  r.page := p;
  if upd_in.op = INC then
    if count[p] = COUNT_MAX then
      r.status := SATURATED;
    else
      count[p] := count[p] + 1;
      r.status := OK;
    end;
  else
    if count[p] = 0 then
      r.status := UNDERFLOW;
    else
      count[p] := count[p] - 1;
      if count[p] = 0 then
        r.status := ZERO;
      else
        r.status := OK;
      end;
    end;
  end;
  push_response(r);
  undefine upd_in;
  upd_in.valid := false;
  try_free(m);
end;

-- DRAM CACHE

rule "DRAM forward"
  forward_count > 0
==>
var e: out_t;
    i: 0..FWD_DEPTH;
begin
  e := forward[0];
  i := 1;
  while i < FWD_DEPTH do
    forward[i-1] := forward[i];
    i := i + 1;
  end;
  undefine forward[FWD_DEPTH-1];
  forward_count := forward_count - 1;
  if e.op = WRITE then
    memory[e.page][e.line] := e.value;
    if copy.valid & copy.barrier > 0 then
      copy.barrier := copy.barrier - 1;
    end;
  else
    if isundefined(memory[e.page][e.line]) then
      error "read returns a line never written";
    end;
    if memory[e.page][e.line] != e.value then
      error "read does not return the last write of its map";
    end;
  end;
end;

rule "DRAM copy and copy_done"
  copy.valid & copy.barrier = 0
==>
begin
  if isundefined(memory[copy.src][copy.line]) then
    error "copy of a source line never written";
  end;
  memory[copy.dst][copy.line] := memory[copy.src][copy.line];
  if !(copier.busy & copier.outstanding & copier.dst = copy.dst & copier.line = copy.line) then
    error "copy_done without an outstanding line";
  end;
  copier.bitmap[copy.line] := true;
  copier.outstanding := false;
  undefine copier.line;
  undefine copy;
  copy.valid := false;
end;

-- PROPERTIES

invariant "free pages are unused"
  forall p: page_t do
      (released[p] | free_list[p]) -> (count[p] = 0 & !table[p].valid & !is_source(p))
  endforall;

invariant "at most one copier per destination"
  (copier.busy -> (table[copier.dst].valid & table[copier.dst].owned)) &
  forall p: page_t do (table[p].valid & table[p].owned) -> (copier.busy & copier.dst = p) endforall;

invariant "no page lost when idle"
  idle() ->
  forall p: page_t do
    count[p] = references(p) & ((count[p] = 0) = (released[p] | free_list[p])) & !(released[p] & free_list[p])
  endforall;

-- With the budgets spent every run must end idle: the verifier's stuck check flags any other end state
rule "idle"
  idle()
==>
begin
end;
