-- Slot tracker of one partition, cycle by cycle: return register, judge,
-- write and merge read stages with the tracker tables and the slot store.
-- One rule is one clock cycle with arbitrary inputs. Nothing stalls and
-- nothing is bypassed.

const
  -- slots and tags (full size 128 slots, 8 generations)
  SLOTS: 6;
  MODULUS: 12;

  -- ages in cycles after issue (full size 109, 8 and 106)
  MERGE_AGE: 5;
  MIN_AGE: 1;
  MAX_AGE: 2;
  RESULT_AGES: 5;

type
  Tag: 0..MODULUS-1;
  Slot: 0..SLOTS-1;
  Kind: enum { Lookup, CounterMeter };
  Verdict: enum { Accepted, Late, Stray };

  SlotEntry: record
    valid: boolean;
    requested: array [Kind] of boolean;
    returned: array [Kind] of boolean;
    data: array [Kind] of Tag;
    -- reference: a return of this kind was accepted in arrival order
    accepted: array [Kind] of boolean;
  end;

  Stage: record
    full: boolean;
    kind: Kind;
    tag: Tag;
    late: boolean;
    expected: Verdict;
  end;

var
  count: Tag;
  since_reset: 0..MERGE_AGE;
  slots: array [Slot] of SlotEntry;
  judge_stage: Stage;
  write_stage: Stage;

function age_of(tag: Tag): Tag;
begin
  return (count + MODULUS - tag) % MODULUS;
end;

-- age of the context that holds a slot, 1 to SLOTS cycles since its issue
function owner_age(slot: Slot): 1..SLOTS;
begin
  return ((count + MODULUS - slot - 1) % SLOTS) + 1;
end;

procedure clear_stage(var s: Stage);
begin
  s.full := false;
  undefine s.kind;
  undefine s.tag;
  undefine s.late;
  undefine s.expected;
end;

procedure reset_all();
begin
  count := 0;
  since_reset := 0;
  for s: Slot do
    slots[s].valid := false;
    for k: Kind do
      slots[s].requested[k] := false;
      slots[s].returned[k] := false;
      undefine slots[s].data[k];
      slots[s].accepted[k] := false;
    end;
  end;
  clear_stage(judge_stage);
  clear_stage(write_stage);
end;

startstate "reset"
begin
  reset_all();
end;

rule "core reset"
  since_reset = MERGE_AGE
==>
begin
  reset_all();
end;

-- Context: 0 none, 1 to 4 valid with request bits. Result: 0 none, else
-- kind and age. The ages are the window and three late ones: too young,
-- written in the merge read cycle, and the previous generation of a slot in
-- the window. Every other late age takes the same path as these.
ruleset
  context: 0..4;
  result: 0..2*RESULT_AGES
do
  rule "cycle"
    true
  ==>
  var
    slot: Slot;
    owner: Tag;
    kind: Kind;
    tag: Tag;
    age: Tag;
    late_bit: array [Kind] of boolean;
    align_error: boolean;
    ages: array [1..RESULT_AGES] of Tag;
    verdict: Verdict;
  begin
    -- The stages run in an order in which nothing written in this cycle is
    -- read again in it, as with flops and the slot store.

    -- merge read of the context issued MERGE_AGE cycles ago
    owner := (count + MODULUS - MERGE_AGE) % MODULUS;
    slot := owner % SLOTS;
    if since_reset >= MERGE_AGE then
      for delayed_valid: boolean do
        align_error := delayed_valid != slots[slot].valid;
        for k: Kind do
          late_bit[k] := false;
          if slots[slot].valid & !align_error then
            late_bit[k] := slots[slot].requested[k] & !slots[slot].returned[k];
            if slots[slot].returned[k] then
              assert !isundefined(slots[slot].data[k]) & slots[slot].data[k] = owner "data: merged result is not this context's";
            end;
          end;
        end;
        assert !(align_error & (late_bit[Lookup] | late_bit[CounterMeter])) "late bit set on an alignment error";
      end;
      for k: Kind do
        assert slots[slot].returned[k] = slots[slot].accepted[k] "merge does not see exactly the returns accepted before its read";
        assert !slots[slot].returned[k] | slots[slot].requested[k] "result returned for a kind not requested";
      end;
    else
      -- unchecked: issued before the reset, the tables are clear
      for k: Kind do
        assert !slots[slot].requested[k] & !slots[slot].returned[k] "table not clear after reset";
      end;
    end;
    -- the slot is idle until it is issued again
    undefine slots[slot];

    -- write stage: slot store write, seen by reads from the next cycle
    if write_stage.full then
      slot := write_stage.tag % SLOTS;
      assert (count + MODULUS - owner_age(slot)) % MODULUS = write_stage.tag "ownership: result written into a newer owner's slot";
      assert owner_age(slot) < MERGE_AGE "result written at or after its merge read";
      slots[slot].data[write_stage.kind] := write_stage.tag;
    end;
    clear_stage(write_stage);

    -- judge stage: tracker tables read, returned bit set at the end of this cycle
    if judge_stage.full then
      kind := judge_stage.kind;
      if judge_stage.late then
        verdict := Late;
      else
        slot := judge_stage.tag % SLOTS;
        if !slots[slot].requested[kind] | slots[slot].returned[kind] then
          verdict := Stray;
        else
          verdict := Accepted;
          slots[slot].returned[kind] := true;
          write_stage := judge_stage;
        end;
      end;
      assert verdict = judge_stage.expected "late and stray counts disagree with the reference";
    end;
    clear_stage(judge_stage);

    -- return register: age from this cycle's count, reference judgement in arrival order
    if result > 0 then
      ages[1] := 0;
      ages[2] := MIN_AGE;
      ages[3] := MAX_AGE;
      ages[4] := MAX_AGE + 1;
      ages[5] := SLOTS + MIN_AGE;
      if result > RESULT_AGES then
        kind := CounterMeter;
        age := ages[result - RESULT_AGES];
      else
        kind := Lookup;
        age := ages[result];
      end;
      tag := (count + MODULUS - age) % MODULUS;
      assert age_of(tag) = age;
      judge_stage.full := true;
      judge_stage.kind := kind;
      judge_stage.late := age < MIN_AGE | age > MAX_AGE;
      if judge_stage.late then
        judge_stage.expected := Late;
      else
        judge_stage.tag := tag;
        slot := tag % SLOTS;
        if !slots[slot].valid | !slots[slot].requested[kind] | slots[slot].accepted[kind] then
          judge_stage.expected := Stray;
        else
          judge_stage.expected := Accepted;
          slots[slot].accepted[kind] := true;
        end;
      end;
    end;

    -- issue: the tables of this cycle's slot are rewritten, the slot store is not
    slot := count % SLOTS;
    slots[slot].valid := context > 0;
    slots[slot].requested[Lookup] := context = 1 | context = 3;
    slots[slot].requested[CounterMeter] := context = 2 | context = 3;
    for k: Kind do
      slots[slot].returned[k] := false;
      slots[slot].accepted[k] := false;
    end;

    count := (count + 1) % MODULUS;
    if since_reset < MERGE_AGE then
      since_reset := since_reset + 1;
    end;
  end;
end;

cover "both results back" exists s: Slot do !isundefined(slots[s].valid) & slots[s].returned[Lookup] & slots[s].returned[CounterMeter] end;
cover "accepted return in the write stage" write_stage.full;
