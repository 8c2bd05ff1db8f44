-- Register endpoint sequencer cycle by cycle: receive queue, session table,
-- bus bridge with a late reply, and resets at any cycle.

const
  SLOTS: 4;
  MAX_SEQ: 2;
  MAX_BOOT: 2;
  REPLY_DELAY: 4;
  -- Cycles after a reset before the first bus access. The design waits
  -- longer than the bridge can take to reply.
  QUIET: 5;

type
  Boot: 1..MAX_BOOT;
  Seq: 1..MAX_SEQ;
  -- A request is named by its boot number and sequence number, and it is
  -- one intended write. Id 0 is none.
  RequestId: 0..MAX_BOOT*MAX_SEQ;
  SlotIndex: 0..SLOTS-1;
  Stage: enum {IDLE, LOOKUP, DECIDE, BUS, WAIT, COMMIT, SEND, FINISH};
  Status: enum {ST_OK, ST_STALE, ST_BOOT};

var
  queue: array[SlotIndex] of RequestId;
  head: SlotIndex;
  count: 0..SLOTS;

  stage: Stage;
  current: RequestId;
  quiet: 0..QUIET;
  boot: Boot;

  entry_seq: 0..MAX_SEQ;
  entry_response: RequestId;

  lookup_seq: 0..MAX_SEQ;
  lookup_response: RequestId;
  status: Status;
  made_by: RequestId;
  execute: boolean;

  bridge_busy: boolean;
  bridge_tag: RequestId;
  bridge_age: 0..REPLY_DELAY;
  reply: boolean;
  reply_tag: RequestId;

  done: array[1..MAX_BOOT*MAX_SEQ] of 0..2;

function request_boot(r: RequestId): Boot;
begin
  return (r - 1) / MAX_SEQ + 1;
end;

function request_seq(r: RequestId): Seq;
begin
  return (r - 1) % MAX_SEQ + 1;
end;

procedure clear_decision();
begin
  undefine current;
  undefine lookup_seq;
  undefine lookup_response;
  undefine status;
  undefine made_by;
  undefine execute;
end;

-- One clock cycle. arrival is the request whose last byte is taken in this
-- cycle (0 for none), and answer says whether the bridge replies now when it
-- is allowed to.
ruleset arrival: RequestId; answer: boolean do
  rule "cycle"
    !(answer & !bridge_busy)
  ==>
  var next_reply: boolean;
  var next_tag: RequestId;
  begin
    -- bridge
    next_reply := false;
    undefine next_tag;
    if bridge_busy then
      if bridge_age = REPLY_DELAY | (answer & bridge_age >= 1) then
        if done[bridge_tag] < 2 then
          done[bridge_tag] := done[bridge_tag] + 1;
        endif;
        next_reply := true;
        next_tag := bridge_tag;
        bridge_busy := false;
        undefine bridge_tag;
        undefine bridge_age;
      else
        bridge_age := bridge_age + 1;
      endif;
    endif;

    -- receive queue
    if arrival != 0 & count < SLOTS then
      queue[(head + count) % SLOTS] := arrival;
      count := count + 1;
    endif;

    if quiet < QUIET then
      quiet := quiet + 1;
    endif;

    -- sequencer
    switch stage
    case IDLE:
      if count > 0 & quiet = QUIET then
        current := queue[head];
        stage := LOOKUP;
      endif;

    case LOOKUP:
      lookup_seq := entry_seq;
      lookup_response := entry_response;
      stage := DECIDE;

    case DECIDE:
      execute := false;
      made_by := 0;
      stage := COMMIT;
      if request_boot(current) != boot then
        status := ST_BOOT;
      elsif request_seq(current) = lookup_seq & lookup_response != 0 then
        status := ST_OK;
        made_by := lookup_response;
      elsif request_seq(current) <= lookup_seq then
        status := ST_STALE;
      else
        execute := true;
        stage := BUS;
      endif;

    case BUS:
      assert !bridge_busy "bus request while an access is open";
      bridge_busy := true;
      bridge_tag := current;
      bridge_age := 0;
      stage := WAIT;

    case WAIT:
      if reply then
        assert reply_tag = current "reply of another access";
        status := ST_OK;
        made_by := current;
        stage := COMMIT;
      endif;

    case COMMIT:
      if execute then
        entry_seq := request_seq(current);
        entry_response := current;
      endif;
      stage := SEND;

    case SEND:
      if status = ST_OK then
        assert made_by = current "response made by another request";
        assert done[current] = 1 "acknowledged write not done exactly once";
      endif;
      stage := FINISH;

    case FINISH:
      undefine queue[head];
      head := (head + 1) % SLOTS;
      count := count - 1;
      clear_decision();
      stage := IDLE;
    endswitch;

    reply := next_reply;
    if next_reply then
      reply_tag := next_tag;
    else
      undefine reply_tag;
    endif;
  endrule;
endruleset;

-- The bridge is outside this reset and finishes an open access.
rule "endpoint reset"
  boot < MAX_BOOT
==>
begin
  boot := boot + 1;
  stage := IDLE;
  clear_decision();
  for i: SlotIndex do
    undefine queue[i];
  endfor;
  head := 0;
  count := 0;
  quiet := 0;
  entry_seq := 0;
  entry_response := 0;
  if bridge_busy then
    if bridge_age < REPLY_DELAY then
      bridge_age := bridge_age + 1;
    else
      if done[bridge_tag] < 2 then
        done[bridge_tag] := done[bridge_tag] + 1;
      endif;
      bridge_busy := false;
      undefine bridge_tag;
      undefine bridge_age;
    endif;
  endif;
  reply := false;
  undefine reply_tag;
end;

startstate
begin
  for i: SlotIndex do
    undefine queue[i];
  endfor;
  head := 0;
  count := 0;
  stage := IDLE;
  clear_decision();
  quiet := QUIET;
  boot := 1;
  entry_seq := 0;
  entry_response := 0;
  bridge_busy := false;
  undefine bridge_tag;
  undefine bridge_age;
  reply := false;
  undefine reply_tag;
  for r: 1..MAX_BOOT*MAX_SEQ do
    done[r] := 0;
  endfor;
end;

invariant "side effect at most once"
  forall r: 1..MAX_BOOT*MAX_SEQ do done[r] <= 1 endforall;

invariant "request in hand only outside idle"
  (stage = IDLE) = isundefined(current);

liveness "queue drains"
  count = 0 & stage = IDLE & !bridge_busy;
