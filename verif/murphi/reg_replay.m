-- Register endpoint replay rule at message level: two hosts, one endpoint,
-- lossy duplicating reordering links, host restarts and endpoint resets.

const
  HOSTS: 2;
  ENTRIES: 1;
  REQ_SLOTS: 2;
  RSP_SLOTS: 2;
  MAX_BOOT: 2;
  MAX_SESSION: 3;
  MAX_SEQ: 2;
  MAX_INTENT: 3;
  LIVES: 2;

  -- Rule set under check. 0 is the rule as first planned (host-chosen
  -- session, a new session starts afresh), 1 adds the session floor, 2 adds
  -- an open nonce drawn once per host run, 3 has the endpoint hand out
  -- sessions, and 4 draws the nonce afresh for every open (the design).
  VARIANT: 4;

  -- 0 turns off the checks made when a host accepts a response, to expose
  -- the double write that they would otherwise cut short.
  RECEIPT_CHECKS: 1;

type
  Host: scalarset(HOSTS);
  ReqSlot: scalarset(REQ_SLOTS);
  RspSlot: scalarset(RSP_SLOTS);
  EntryIndex: 0..ENTRIES-1;
  Boot: 0..MAX_BOOT;
  Session: 0..MAX_SESSION;
  Seq: 0..MAX_SEQ;
  Life: 0..LIVES-1;
  Intent: 1..MAX_INTENT;
  Nonce: 0..MAX_INTENT;
  Status: enum {R_OK, R_OPEN, R_STALE, R_BOOT, R_CLOSED};
  HostState: enum {H_OPEN, H_WAIT, H_DONE};

  Request: record
    valid: boolean;
    host: Host;
    open: boolean;
    boot: Boot;
    session: Session;
    seq: Seq;
    nonce: Nonce;
    intent: Intent;
  end;

  Response: record
    valid: boolean;
    host: Host;
    status: Status;
    req_boot: Boot;
    session: Session;
    seq: Seq;
    nonce: Nonce;
    boot: Boot;
    floor: Session;
    intent: Intent;
  end;

  CacheEntry: record
    valid: boolean;
    host: Host;
    session: Session;
    seq: Seq;
    intent: Intent;
    rank: EntryIndex;
  end;

  HostRecord: record
    st: HostState;
    life: Life;
    boot: Boot;
    session: Session;
    seq: Seq;
    intent: Intent;
    sends: 0..1;
  end;

var
  ep_boot: Boot;
  ep_floor: Session;
  table: array[EntryIndex] of CacheEntry;
  hosts: array[Host] of HostRecord;
  done: array[Host] of array[Intent] of 0..2;
  lossy: boolean;
  req: array[ReqSlot] of Request;
  rsp: array[RspSlot] of Response;

-- functions

function req_free(): boolean;
begin
  for s: ReqSlot do
    if !req[s].valid then return true; endif;
  endfor;
  return false;
end;

function rsp_free(): boolean;
begin
  for s: RspSlot do
    if !rsp[s].valid then return true; endif;
  endfor;
  return false;
end;

procedure put_req(m: Request);
begin
  for s: ReqSlot do
    if !req[s].valid then req[s] := m; return; endif;
  endfor;
  error "request link full";
end;

procedure put_rsp(r: Response);
begin
  for s: RspSlot do
    if !rsp[s].valid then rsp[s] := r; return; endif;
  endfor;
  error "response link full";
end;

procedure clear_req(s: ReqSlot);
begin
  undefine req[s];
  req[s].valid := false;
end;

procedure clear_rsp(s: RspSlot);
begin
  undefine rsp[s];
  rsp[s].valid := false;
end;

function in_flight(h: Host): boolean;
begin
  for s: ReqSlot do
    if req[s].valid & req[s].host = h then return true; endif;
  endfor;
  for s: RspSlot do
    if rsp[s].valid & rsp[s].host = h then return true; endif;
  endfor;
  return false;
end;

-- endpoint table

procedure touch(e: EntryIndex);
begin
  for i: EntryIndex do
    if table[i].valid & table[i].rank < table[e].rank then
      table[i].rank := table[i].rank + 1;
    endif;
  endfor;
  table[e].rank := 0;
end;

-- A host holds at most one entry. A new host takes a free entry, else the
-- least recently used one.
function victim(h: Host): EntryIndex;
var pick: EntryIndex;
begin
  for i: EntryIndex do
    if table[i].valid & table[i].host = h then return i; endif;
  endfor;
  for i: EntryIndex do
    if !table[i].valid then return i; endif;
  endfor;
  for i: EntryIndex do
    if table[i].rank = ENTRIES-1 then pick := i; endif;
  endfor;
  return pick;
end;

procedure allocate(h: Host; session: Session);
var e: EntryIndex;
begin
  e := victim(h);
  if !table[e].valid then
    table[e].rank := ENTRIES-1;
  endif;
  table[e].valid := true;
  table[e].host := h;
  table[e].session := session;
  table[e].seq := 0;
  undefine table[e].intent;
  touch(e);
end;

function find_host(h: Host): 0..ENTRIES;
begin
  for i: EntryIndex do
    if table[i].valid & table[i].host = h then return i; endif;
  endfor;
  return ENTRIES;
end;

procedure execute(m: Request; e: EntryIndex; var r: Response);
begin
  if done[m.host][m.intent] < 2 then
    done[m.host][m.intent] := done[m.host][m.intent] + 1;
  endif;
  table[e].seq := m.seq;
  table[e].intent := m.intent;
  r.status := R_OK;
  r.intent := m.intent;
end;

procedure sequence(m: Request; e: EntryIndex; var r: Response);
begin
  touch(e);
  if m.seq = table[e].seq & table[e].seq != 0 then
    r.status := R_OK;
    r.intent := table[e].intent;
  elsif m.seq <= table[e].seq then
    r.status := R_STALE;
  else
    execute(m, e, r);
  endif;
end;

procedure endpoint(m: Request);
var r: Response;
var e: 0..ENTRIES;
begin
  undefine r;
  r.valid := true;
  r.host := m.host;
  r.req_boot := m.boot;
  r.boot := ep_boot;
  if VARIANT < 3 then r.floor := ep_floor; endif;

  if m.open then
    r.status := R_OPEN;
    if VARIANT >= 2 then r.nonce := m.nonce; endif;
    if VARIANT >= 3 then
      if ep_floor < MAX_SESSION then
        ep_floor := ep_floor + 1;
        r.session := ep_floor;
        allocate(m.host, ep_floor);
      else
        undefine r.session;
      endif;
    endif;

  else
    r.session := m.session;
    r.seq := m.seq;
  endif;

  if m.open then

  elsif m.boot != ep_boot then
    r.status := R_BOOT;

  else
    e := find_host(m.host);
    if e != ENTRIES & table[e].session = m.session then
      sequence(m, e, r);
    elsif VARIANT = 0 | (VARIANT < 3 & m.session > ep_floor) then
      allocate(m.host, m.session);
      if m.session > ep_floor then ep_floor := m.session; endif;
      execute(m, find_host(m.host), r);
    else
      r.status := R_CLOSED;
    endif;
  endif;

  put_rsp(r);
end;

-- host

procedure host_open(h: Host);
begin
  hosts[h].st := H_OPEN;
  undefine hosts[h].boot;
  undefine hosts[h].session;
  undefine hosts[h].seq;
end;

procedure host_finish(h: Host);
begin
  hosts[h].st := H_DONE;
  undefine hosts[h].boot;
  undefine hosts[h].session;
  undefine hosts[h].seq;
  undefine hosts[h].intent;
  undefine hosts[h].life;
end;

-- Host-chosen session for rule sets 0 to 2: one above the highest the host
-- has heard of.
procedure host_pick(h: Host; floor: Session);
begin
  if floor = MAX_SESSION then
    host_finish(h);
  else
    hosts[h].session := floor + 1;
    hosts[h].seq := 1;
    hosts[h].st := H_WAIT;
  endif;
end;

procedure host_next(h: Host; floor: Session; fresh: boolean);
begin
  hosts[h].sends := 0;
  if hosts[h].intent = MAX_INTENT then
    host_finish(h);
  else
    hosts[h].intent := hosts[h].intent + 1;
    if !fresh & hosts[h].seq < MAX_SEQ then
      hosts[h].seq := hosts[h].seq + 1;
    elsif VARIANT >= 3 then
      host_open(h);
    elsif floor > hosts[h].session then
      host_pick(h, floor);
    else
      host_pick(h, hosts[h].session);
    endif;
  endif;
end;

-- The intent count stands for a random nonce that never repeats.
function nonce(h: Host): Nonce;
begin
  if VARIANT = 4 then return hosts[h].intent; endif;
  return hosts[h].life;
end;

function older(r: Response; h: Host): boolean;
begin
  return r.req_boot != hosts[h].boot
       | r.session < hosts[h].session
       | (r.session = hosts[h].session & r.seq < hosts[h].seq);
end;

procedure host_receive(h: Host; r: Response);
var floor: Session;
begin
  if VARIANT < 3 then floor := r.floor; else floor := 0; endif;
  switch hosts[h].st
  case H_DONE:

  case H_OPEN:
    if r.status = R_OPEN & (VARIANT < 2 | r.nonce = nonce(h)) then
      hosts[h].sends := 0;
      hosts[h].boot := r.boot;
      if VARIANT >= 3 then
        if isundefined(r.session) then
          host_finish(h);
        else
          hosts[h].session := r.session;
          hosts[h].seq := 1;
          hosts[h].st := H_WAIT;
        endif;
      else
        host_pick(h, floor);
      endif;
    endif;

  case H_WAIT:
    if r.status = R_OPEN then

    elsif r.req_boot = hosts[h].boot & r.session = hosts[h].session
          & r.seq = hosts[h].seq then
      switch r.status
      case R_OK:
        if RECEIPT_CHECKS = 1 then
          assert r.intent = hosts[h].intent "response belongs to another request";
          assert done[h][hosts[h].intent] = 1 "acknowledged write not done exactly once";
        endif;
        host_next(h, floor, false);
      case R_STALE:
        error "stale answer to the outstanding request";
      case R_BOOT:
        hosts[h].boot := r.boot;
        if VARIANT < 3 then hosts[h].session := 0; endif;
        host_next(h, floor, true);
      case R_CLOSED:
        host_next(h, floor, true);
      endswitch;

    elsif RECEIPT_CHECKS = 1 then
      assert older(r, h) "response newer than the outstanding request";
    endif;
  endswitch;
end;

-- rules

ruleset h: Host do
  rule "host sends"
    hosts[h].st != H_DONE & req_free() & (lossy | !in_flight(h))
  ==>
  var m: Request;
  begin
    if !lossy then
      assert hosts[h].sends = 0 "host repeats a request on loss-free links";
      hosts[h].sends := 1;
    endif;
    undefine m;
    m.valid := true;
    m.host := h;
    if hosts[h].st = H_OPEN then
      m.open := true;
      m.boot := 0;
      if VARIANT >= 2 then m.nonce := nonce(h); endif;
    else
      m.open := false;
      m.boot := hosts[h].boot;
      m.session := hosts[h].session;
      m.seq := hosts[h].seq;
      m.intent := hosts[h].intent;
    endif;
    put_req(m);
  endrule;

  rule "host restarts"
    hosts[h].st != H_DONE & hosts[h].life < LIVES-1
  ==>
  begin
    hosts[h].life := hosts[h].life + 1;
    hosts[h].sends := 0;
    if hosts[h].intent = MAX_INTENT then
      host_finish(h);
    else
      hosts[h].intent := hosts[h].intent + 1;
      host_open(h);
    endif;
  endrule;

  ruleset s: RspSlot do
    rule "host receives"
      rsp[s].valid & rsp[s].host = h
    ==>
    var r: Response;
    begin
      r := rsp[s];
      clear_rsp(s);
      host_receive(h, r);
    endrule;
  endruleset;
endruleset;

ruleset s: ReqSlot do
  rule "endpoint handles request"
    req[s].valid & rsp_free()
  ==>
  var m: Request;
  begin
    m := req[s];
    clear_req(s);
    endpoint(m);
  endrule;

  rule "request lost"
    lossy & req[s].valid
  ==>
  begin
    clear_req(s);
  endrule;

  rule "request duplicated"
    lossy & req[s].valid & req_free()
  ==>
  begin
    put_req(req[s]);
  endrule;
endruleset;

ruleset s: RspSlot do
  rule "response lost"
    lossy & rsp[s].valid
  ==>
  begin
    clear_rsp(s);
  endrule;

  rule "response duplicated"
    lossy & rsp[s].valid & rsp_free()
  ==>
  begin
    put_rsp(rsp[s]);
  endrule;
endruleset;

rule "endpoint resets"
  ep_boot < MAX_BOOT
==>
begin
  ep_boot := ep_boot + 1;
  ep_floor := 0;
  for i: EntryIndex do
    undefine table[i];
    table[i].valid := false;
  endfor;
endrule;

rule "links stop losing"
  lossy
==>
begin
  lossy := false;
  for h: Host do
    hosts[h].sends := 0;
  endfor;
endrule;

rule "finished"
  forall h: Host do hosts[h].st = H_DONE endforall
  & forall s: ReqSlot do !req[s].valid endforall
  & forall s: RspSlot do !rsp[s].valid endforall
==>
begin
endrule;

startstate
begin
  ep_boot := 1;
  ep_floor := 0;
  for i: EntryIndex do
    undefine table[i];
    table[i].valid := false;
  endfor;
  for h: Host do
    undefine hosts[h];
    hosts[h].st := H_OPEN;
    hosts[h].life := 0;
    hosts[h].intent := 1;
    hosts[h].sends := 0;
    for i: Intent do
      done[h][i] := 0;
    endfor;
  endfor;
  for s: ReqSlot do
    clear_req(s);
  endfor;
  for s: RspSlot do
    clear_rsp(s);
  endfor;
  lossy := true;
end;

-- properties

invariant "side effect at most once"
  forall h: Host do forall i: Intent do done[h][i] <= 1 endforall endforall;

liveness "every host finishes"
  forall h: Host do hosts[h].st = H_DONE endforall;
