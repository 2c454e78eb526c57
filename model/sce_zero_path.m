-- Zero events and internal count operations: the zero-event unit, the zero merge, the count banks' internal
-- slots and zero registers, the internal-operation register and the copiers' source decrements

const
  NCOPY: 5;                        -- copies in a run, all started
  UPDATE_BUDGET: 1;                -- zero events from the update port of pages that are no destination

  -- Self-test switch: 1 makes the zero-event unit wait in its cancel state until the cancelled copy's source
  -- decrement is taken and then release the destination itself, as before commit 3976a27
  DROP_CANCEL_HANDOVER: 0;

type
  copy_t: scalarset (NCOPY);
  bank_t: scalarset (2);
  copier_t: enum { COPYING, DECREMENT, RELEASING, DONE };
  fsm_t: enum { IDLE, CHECK, CANCEL, RELEASE };
  kind_t: enum { PLAIN, DESTINATION };

  -- PLAIN: a page at zero that is no copy's destination (a source, an exclusive page);
  -- DESTINATION: the destination of a copy
  event_t: record
    kind: kind_t;
    copy: copy_t;
  end;

var
  -- COPIERS
  copier: array [copy_t] of copier_t;       -- COPYING: its copy-table entry is valid
  cancelled: array [copy_t] of boolean;
  zero_sent: array [copy_t] of boolean;     -- its destination reached zero
  released: array [copy_t] of boolean;      -- its destination was released

  -- UPDATE PORT
  update_budget: 0..UPDATE_BUDGET;
  update_valid: boolean;                    -- head of the update port's zero-event queue
  update_event: event_t;

  -- ZERO MERGE
  hold: boolean;                            -- bank event waiting for the output register
  out_count: 0..2;                          -- two-entry output register, in order
  out_event: array [0..1] of event_t;
  last_update: boolean;

  -- COUNT BANKS
  slot: array [bank_t] of boolean;          -- internal slot holding a source decrement
  zero_reg: array [bank_t] of boolean;      -- zero event of a source decrement

  -- INTERNAL-OPERATION REGISTER
  internal_valid: boolean;
  internal_bank: bank_t;

  -- ZERO-EVENT UNIT
  fsm: fsm_t;
  held: event_t;

function quiet(): boolean;
begin
  return fsm = IDLE & !update_valid & update_budget = 0 & !hold & out_count = 0 & !internal_valid &
         forall b: bank_t do !slot[b] & !zero_reg[b] endforall &
         forall c: copy_t do copier[c] = DONE & zero_sent[c] endforall;
end;

procedure push_out(e: event_t);
begin
  out_event[out_count] := e;
  out_count := out_count + 1;
end;

procedure release_destination(c: copy_t);
begin
  if released[c] then
    error "destination released twice";
  end;
  if copier[c] = COPYING then
    error "destination released while its copy-table entry is valid";
  end;
  released[c] := true;
end;

startstate "every copy running"
begin
  for c: copy_t do
    copier[c] := COPYING;
    cancelled[c] := false;
    zero_sent[c] := false;
    released[c] := false;
  end;
  update_budget := UPDATE_BUDGET;
  update_valid := false;
  undefine update_event;
  hold := false;
  out_count := 0;
  undefine out_event;
  last_update := false;
  for b: bank_t do
    slot[b] := false;
    zero_reg[b] := false;
  end;
  internal_valid := false;
  undefine internal_bank;
  fsm := IDLE;
  undefine held;
end;

-- COPIES AND UPDATES

ruleset c: copy_t do
  -- the last line completes (or the outstanding one, when cancelled) and the entry retires
  rule "copy retires"
    copier[c] = COPYING
  ==>
  begin
    copier[c] := DECREMENT;
  end;

  -- the map on the destination is deleted: its response with count zero raises an event
  rule "destination reaches zero"
    !zero_sent[c] & !update_valid
  ==>
  begin
    zero_sent[c] := true;
    update_valid := true;
    update_event.kind := DESTINATION;
    update_event.copy := c;
  end;
end;

rule "other page reaches zero"
  update_budget > 0 & !update_valid
==>
begin
  update_budget := update_budget - 1;
  update_valid := true;
  undefine update_event;
  update_event.kind := PLAIN;
end;

-- INTERNAL-OPERATION CHANNEL

-- a copier's source decrement enters the register; b is the bank of its source
ruleset c: copy_t; b: bank_t do
  rule "source decrement taken"
    copier[c] = DECREMENT & !internal_valid
  ==>
  begin
    internal_valid := true;
    internal_bank := b;
    if DROP_CANCEL_HANDOVER = 1 then
      copier[c] := DONE;
      if fsm = CANCEL then
        if held.copy = c then
          fsm := RELEASE;
        end;
      end;
    elsif cancelled[c] then
      copier[c] := RELEASING;
    else
      copier[c] := DONE;
    end;
  end;
end;

rule "bank takes the decrement"
  internal_valid & !slot[internal_bank]
==>
begin
  slot[internal_bank] := true;
  internal_valid := false;
  undefine internal_bank;
end;

-- a decrement issues only while the bank's zero register is empty; zero: the count reached zero
ruleset b: bank_t; zero: boolean do
  rule "bank applies the decrement"
    slot[b] & !zero_reg[b]
  ==>
  begin
    slot[b] := false;
    zero_reg[b] := zero;
  end;
end;

-- ZERO MERGE

ruleset b: bank_t do
  rule "hold takes a bank event"
    zero_reg[b] & !hold
  ==>
  begin
    zero_reg[b] := false;
    hold := true;
  end;
end;

-- the update port and the held bank event alternate when both wait
rule "merge takes the update event"
  update_valid & out_count < 2 & (!hold | !last_update)
==>
begin
  push_out(update_event);
  update_valid := false;
  undefine update_event;
  last_update := true;
end;

rule "merge takes the held event"
  hold & out_count < 2 & (!update_valid | last_update)
==>
var e: event_t;
begin
  undefine e;
  e.kind := PLAIN;
  push_out(e);
  hold := false;
  last_update := false;
end;

-- ZERO-EVENT UNIT

rule "unit takes an event"
  fsm = IDLE & out_count > 0
==>
begin
  held := out_event[0];
  out_event[0] := out_event[1];
  undefine out_event[1];
  out_count := out_count - 1;
  fsm := CHECK;
end;

rule "unit checks the copy table"
  fsm = CHECK
==>
begin
  fsm := RELEASE;
  if held.kind = DESTINATION then
    if copier[held.copy] = COPYING then
      cancelled[held.copy] := true;
      fsm := CANCEL;
    end;
  end;
end;

rule "unit hands the cancel over"
  DROP_CANCEL_HANDOVER = 0 & fsm = CANCEL
==>
begin
  fsm := IDLE;
  undefine held;
end;

-- RELEASE PATH (the update response port, which takes a release eventually)

ruleset c: copy_t do
  rule "copier releases its destination"
    copier[c] = RELEASING
  ==>
  begin
    release_destination(c);
    copier[c] := DONE;
  end;
end;

rule "unit releases its page"
  fsm = RELEASE & forall c: copy_t do copier[c] != RELEASING endforall
==>
begin
  if held.kind = DESTINATION then
    release_destination(held.copy);
  end;
  fsm := IDLE;
  undefine held;
end;

-- PROPERTIES

invariant "every destination at zero is released once all is done"
  quiet() -> forall c: copy_t do released[c] endforall;

invariant "a cancelled copier releases only its own destination after its decrement"
  forall c: copy_t do (copier[c] = RELEASING) -> (cancelled[c] & zero_sent[c] & !released[c]) endforall;

-- With every copy done and the budget spent, the run must end quiet: the verifier's stuck check flags any
-- other end state
rule "quiet"
  quiet()
==>
begin
end;
