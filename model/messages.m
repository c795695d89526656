-- Engine link protocol of Bittern-EAP at the smallest size where requests meet:
-- two partitions share one engine port, which is a lookup or a counter/meter
-- port depending on the start state. One rule is one clock cycle.

const
  -- slots and tags (full size 128 slots, 8 generations)
  PARTITIONS: 2;
  SLOTS: 4;
  MODULUS: 8;
  GHOST_MODULUS: 16;

  -- slot timing, in cycles after issue (full size 109, 8 and 106)
  MERGE_AGE: 3;
  MIN_AGE: 1;
  MAX_AGE: 2;

  -- request crossbar (full size 3, 4 and 8)
  MAX_WAIT: 0;
  QUEUE_DEPTH: 1;
  STALE_DEPTH: 1;

  -- A stale counter/meter request that has waited longer than this since it
  -- entered its queue is dropped at the stale queue head (full size 20).
  -- Without the rule its result can come back a whole tag period late and
  -- be written as a newer context's result.
  STALE_RULE: true;
  STALE_MAX_WAIT: 1;

  -- Engine contract: cycles from leaving the port to reaching the partition.
  -- Runs that break it are cut off by an assumption.
  ENGINE_MAX_DELAY: 6;

  -- credits (full size 8 each way)
  REQUEST_CREDITS: 2;
  RETURN_CREDITS: 1;

  -- reset (full size 16 idle cycles, engines released by the 14th)
  IDLE_CYCLES: 2;
  ENGINE_LAG: 1;

  -- Set to check the on-time rule of the interface (port cycle at most
  -- t0+102) instead of the rule on the age at the partition.
  PORT_ON_TIME_CHECK: false;
  PORT_ON_TIME_AGE: 2;

type
  Partition: 0..PARTITIONS-1;
  Count: 0..GHOST_MODULUS-1;
  Kind: enum { Lookup, CounterMeter };
  SlotState: enum { Empty, Wanted, Written };

  Request: record
    partition: Partition;
    id: Count;
    wait: 0..MAX_WAIT+1;
  end;

  Stale: record
    partition: Partition;
    id: Count;
  end;

  Result: record
    partition: Partition;
    id: Count;
    delay: 0..ENGINE_MAX_DELAY+1;
    port_age: Count;
    stalled: boolean;
  end;

  SlotEntry: record
    state: SlotState;
    data: Count;
  end;

var
  kind: Kind;
  now: Count;
  idle_left: 0..IDLE_CYCLES;
  engine_reset_left: 0..ENGINE_LAG;

  -- partitions
  slots: array [Partition] of array [0..SLOTS-1] of SlotEntry;

  -- request crossbar
  queue: array [Partition] of array [0..QUEUE_DEPTH-1] of Request;
  queue_count: array [Partition] of 0..QUEUE_DEPTH;
  stale: array [0..STALE_DEPTH-1] of Stale;
  stale_count: 0..STALE_DEPTH;
  priority: Partition;
  block_credits: 0..REQUEST_CREDITS;
  request_pulses: 0..1;

  -- engine
  engine: array [0..REQUEST_CREDITS-1] of Result;
  engine_count: 0..REQUEST_CREDITS;
  engine_pending: 0..REQUEST_CREDITS;
  engine_credits: 0..RETURN_CREDITS;

  -- return crossbar
  buffer: array [0..RETURN_CREDITS-1] of Result;
  buffer_count: 0..RETURN_CREDITS;
  return_pulses: 0..1;

function age_of(id: Count): Count;
begin
  return (now + GHOST_MODULUS - id) % GHOST_MODULUS;
end;

function tag_age(id: Count): 0..MODULUS-1;
begin
  return ((now % MODULUS) + MODULUS - (id % MODULUS)) % MODULUS;
end;

-- the owner of a slot issued 1 to SLOTS cycles ago
function owner_age(slot: 0..SLOTS-1): 1..SLOTS;
begin
  return ((now + GHOST_MODULUS - slot - 1) % SLOTS) + 1;
end;

function owner_id(slot: 0..SLOTS-1): Count;
begin
  return (now + GHOST_MODULUS - owner_age(slot)) % GHOST_MODULUS;
end;

procedure reset_all(lag: 0..ENGINE_LAG);
begin
  now := 0;
  idle_left := IDLE_CYCLES;
  engine_reset_left := lag;
  for p: Partition do
    for s := 0 to SLOTS-1 do
      slots[p][s].state := Empty;
      undefine slots[p][s].data;
    end;
    undefine queue[p];
    queue_count[p] := 0;
  end;
  undefine stale;
  stale_count := 0;
  priority := 0;
  block_credits := REQUEST_CREDITS;
  request_pulses := 0;
  undefine engine;
  engine_count := 0;
  engine_pending := 0;
  engine_credits := RETURN_CREDITS;
  undefine buffer;
  buffer_count := 0;
  return_pulses := 0;
end;

procedure pop_queue(p: Partition);
var
  i: 0..QUEUE_DEPTH;
begin
  i := 1;
  while i < QUEUE_DEPTH do
    queue[p][i-1] := queue[p][i];
    i := i + 1;
  end;
  undefine queue[p][QUEUE_DEPTH-1];
  queue_count[p] := queue_count[p] - 1;
end;

procedure pop_stale();
var
  i: 0..STALE_DEPTH;
begin
  i := 1;
  while i < STALE_DEPTH do
    stale[i-1] := stale[i];
    i := i + 1;
  end;
  undefine stale[STALE_DEPTH-1];
  stale_count := stale_count - 1;
end;

procedure pop_buffer();
var
  i: 0..RETURN_CREDITS;
begin
  i := 1;
  while i < RETURN_CREDITS do
    buffer[i-1] := buffer[i];
    i := i + 1;
  end;
  undefine buffer[RETURN_CREDITS-1];
  buffer_count := buffer_count - 1;
end;

procedure send_request(p: Partition; id: Count);
begin
  assert engine_reset_left = 0 "request sent to an engine in reset";
  assert engine_count < REQUEST_CREDITS "request sent without a credit";
  engine[engine_count].partition := p;
  engine[engine_count].id := id;
  engine[engine_count].delay := 0;
  undefine engine[engine_count].port_age;
  undefine engine[engine_count].stalled;
  engine_count := engine_count + 1;
  block_credits := block_credits - 1;
end;

-- age, stray and late judgement in the partition
procedure judge(r: Result);
var
  age: 0..MODULUS-1;
  true_age: Count;
  slot: 0..SLOTS-1;
  in_window: boolean;
  own: boolean;
  on_time: boolean;
  wrote: boolean;
begin
  age := tag_age(r.id);
  true_age := age_of(r.id);
  slot := r.id % SLOTS;
  in_window := age >= MIN_AGE & age <= MAX_AGE;
  own := owner_id(slot) = r.id;
  wrote := false;

  if in_window & slots[r.partition][slot].state = Wanted then
    assert own "ownership: result written into a newer owner's slot";
    assert owner_age(slot) < MERGE_AGE "result written at or after its merge read";
    slots[r.partition][slot].state := Written;
    slots[r.partition][slot].data := r.id;
    wrote := true;
  else
    assert !(true_age <= MAX_AGE & own & slots[r.partition][slot].state = Wanted) "on-time result dropped";
    assert !(in_window & true_age = age) "stray return from a conforming engine";
  end;

  if PORT_ON_TIME_CHECK & true_age < SLOTS then
    on_time := r.port_age <= PORT_ON_TIME_AGE;
    assert on_time = wrote "interface on-time rule disagrees with the merge";
  end;
end;

procedure merge(p: Partition);
var
  slot: 0..SLOTS-1;
  id: Count;
begin
  id := (now + GHOST_MODULUS - MERGE_AGE) % GHOST_MODULUS;
  slot := id % SLOTS;
  if slots[p][slot].state = Written then
    assert slots[p][slot].data = id "data: merged result belongs to another context";
  end;
  slots[p][slot].state := Empty;
  undefine slots[p][slot].data;
end;

ruleset k: Kind; lag: 0..ENGINE_LAG do
  startstate "released"
  begin
    kind := k;
    reset_all(lag);
  end;
end;

ruleset lag: 0..ENGINE_LAG do
  rule "core reset"
    idle_left = 0
  ==>
  begin
    reset_all(lag);
  end;
end;

-- One cycle. The parameters are the choices of the stages and the engine.
ruleset
  ask0: boolean;
  ask1: boolean;
  take: 0..REQUEST_CREDITS;
  pulse: boolean;
  stall: boolean
do
  rule "cycle"
    (take = 0 | (engine_reset_left = 0 & take <= engine_count &
                 (engine_credits > 0 | return_pulses > 0))) &
    (!pulse | (engine_reset_left = 0 & engine_pending > 0)) &
    (!stall | (buffer_count > 0 & !buffer[0].stalled) | (buffer_count = 0 & take > 0))
  ==>
  var
    head: Result;
    sent: boolean;
    p: Partition;
    slot: 0..SLOTS-1;
    stale_id: Count;
  begin
    -- credit pulses sent last cycle arrive
    if request_pulses > 0 then
      request_pulses := 0;
      assert block_credits < REQUEST_CREDITS "request credit pulse beyond the depth";
      block_credits := block_credits + 1;
    end;
    if return_pulses > 0 then
      return_pulses := 0;
      if engine_reset_left = 0 then
        assert engine_credits < RETURN_CREDITS "return credit pulse beyond the depth";
        engine_credits := engine_credits + 1;
      end;
    end;

    -- engine
    if pulse then
      engine_pending := engine_pending - 1;
      request_pulses := request_pulses + 1;
    end;
    if take > 0 then
      assert buffer_count < RETURN_CREDITS "return sent without a return credit";
      buffer[buffer_count] := engine[take-1];
      buffer[buffer_count].port_age := age_of(engine[take-1].id);
      buffer[buffer_count].stalled := false;
      buffer_count := buffer_count + 1;
      for i := 1 to REQUEST_CREDITS-1 do
        if i >= take then
          engine[i-1] := engine[i];
        end;
      end;
      undefine engine[REQUEST_CREDITS-1];
      engine_count := engine_count - 1;
      engine_credits := engine_credits - 1;
      engine_pending := engine_pending + 1;
    end;

    -- return crossbar to the partition, or a cycle lost to another port
    if buffer_count > 0 then
      if stall & !buffer[0].stalled then
        buffer[0].stalled := true;
      else
        head := buffer[0];
        pop_buffer();
        assert idle_left = 0 "return credit pulse in the idle window";
        return_pulses := return_pulses + 1;
        judge(head);
      end;
    end;

    -- merge reads
    for q: Partition do
      merge(q);
    end;

    -- queue heads too old
    for q: Partition do
      if queue_count[q] > 0 then
        if queue[q][0].wait > MAX_WAIT then
          if kind = Lookup then
            pop_queue(q);
          else
            if stale_count < STALE_DEPTH then
              stale[stale_count].partition := q;
              stale[stale_count].id := queue[q][0].id;
              stale_count := stale_count + 1;
            end;
            pop_queue(q);
          end;
        end;
      end;
    end;
    if STALE_RULE & stale_count > 0 then
      -- the wait is counted from the end of the issue cycle
      if age_of(stale[0].id) > STALE_MAX_WAIT + 1 then
        pop_stale();
      end;
    end;

    -- port arbiter, round-robin over queue heads, then the stale queue
    sent := false;
    if idle_left = 0 & block_credits > 0 then
      for i := 0 to PARTITIONS-1 do
        p := (priority + i) % PARTITIONS;
        if !sent & queue_count[p] > 0 then
          send_request(p, queue[p][0].id);
          pop_queue(p);
          priority := (p + 1) % PARTITIONS;
          sent := true;
        end;
      end;
      if !sent & stale_count > 0 then
        stale_id := stale[0].id;
        send_request(stale[0].partition, stale_id);
        pop_stale();
        sent := true;
      end;
    end;
    for q: Partition do
      for i := 0 to QUEUE_DEPTH-1 do
        if i < queue_count[q] & queue[q][i].wait <= MAX_WAIT then
          queue[q][i].wait := queue[q][i].wait + 1;
        end;
      end;
    end;

    -- new contexts
    slot := now % SLOTS;
    for q: Partition do
      assert slots[q][slot].state = Empty "slot reused before its merge read";
      if (q = 0 & ask0) | (q = 1 & ask1) then
        slots[q][slot].state := Wanted;
        if queue_count[q] < QUEUE_DEPTH then
          queue[q][queue_count[q]].partition := q;
          queue[q][queue_count[q]].id := now;
          queue[q][queue_count[q]].wait := 0;
          queue_count[q] := queue_count[q] + 1;
        end;
      end;
    end;

    -- time
    for i := 0 to REQUEST_CREDITS-1 do
      if i < engine_count & engine[i].delay <= ENGINE_MAX_DELAY then
        engine[i].delay := engine[i].delay + 1;
      end;
    end;
    for i := 0 to RETURN_CREDITS-1 do
      if i < buffer_count & buffer[i].delay <= ENGINE_MAX_DELAY then
        buffer[i].delay := buffer[i].delay + 1;
      end;
    end;
    if idle_left > 0 then
      idle_left := idle_left - 1;
    end;
    if engine_reset_left > 0 then
      engine_reset_left := engine_reset_left - 1;
    end;
    now := (now + 1) % GHOST_MODULUS;
  end;
end;

assume "engine contract"
  (forall i: 0..REQUEST_CREDITS-1 do i >= engine_count | engine[i].delay <= ENGINE_MAX_DELAY end) &
  (forall i: 0..RETURN_CREDITS-1 do i >= buffer_count | buffer[i].delay <= ENGINE_MAX_DELAY end);

invariant "request credits conserved"
  block_credits + request_pulses + engine_pending + engine_count = REQUEST_CREDITS;

invariant "return credits conserved"
  engine_credits + buffer_count + return_pulses = RETURN_CREDITS;

invariant "engine leaves reset inside the idle window"
  engine_reset_left = 0 | idle_left > engine_reset_left;

liveness "can always drain to idle"
  idle_left = 0 &
  engine_count = 0 & engine_pending = 0 & buffer_count = 0 &
  request_pulses = 0 & return_pulses = 0 & stale_count = 0 &
  block_credits = REQUEST_CREDITS & engine_credits = RETURN_CREDITS &
  (forall q: Partition do queue_count[q] = 0 end) &
  (forall q: Partition do forall s: 0..SLOTS-1 do slots[q][s].state = Empty end end);

-- reachability of the interesting cases
cover "result written" exists q: Partition do exists s: 0..SLOTS-1 do slots[q][s].state = Written end end;
cover "both partitions waiting" queue_count[0] > 0 & queue_count[1] > 0;
cover "stale request waiting" stale_count > 0;
cover "engine full" engine_count = REQUEST_CREDITS;
cover "return held by another port" buffer_count > 0 & buffer[0].stalled;
cover "engine still in reset" engine_reset_left > 0;
cover "engine at its longest delay" exists i: 0..REQUEST_CREDITS-1 do i < engine_count & engine[i].delay = ENGINE_MAX_DELAY end;
