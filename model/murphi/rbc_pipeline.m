-- ---------------------------------------------------------------------------
-- rbc_pipeline.m    Map lookup and stripe conflict pipeline by cycle
-- ---------------------------------------------------------------------------

const
  SLOTS:    3;
  STRIPES:  2;
  COMMANDS: 4;
  REBUILDS: 2;
  LIMIT:    5;
  NONE:     SLOTS;

  -- deliberate protocol bug for the fault runs, 0 is the design
  FAULT:    0;

type
  slot_t:   0..SLOTS-1;
  pick_t:   0..SLOTS;
  stripe_t: 0..STRIPES-1;
  serial_t: 0..COMMANDS;
  age_t:    0..LIMIT;
  range_t:  0..3;

  slot_state_t: enum { FREE, NEXT, LOOKUP, READY, RUN };

  entry_t: record
    state:         slot_state_t;
    stripe:        stripe_t;
    last:          stripe_t;
    decision:      boolean;
    age:           age_t;
    before_window: boolean;
    serial:        serial_t;
  end;

  stage_t: record
    valid: boolean;
    slot:  slot_t;
    word:  boolean;
  end;

  update_t: record
    valid: boolean;
    value: boolean;
  end;

  window_state_t: enum { WIN_IDLE, WIN_WAIT, WIN_OPEN };

  window_t: record
    state:  window_state_t;
    stripe: stripe_t;
    serial: serial_t;
  end;

  rebuild_t: enum { RB_RESET, RB_IDLE, RB_DRAIN, RB_CLEAR, RB_ACTIVE };

var
  table:     array [slot_t] of entry_t;
  older:     array [slot_t] of array [slot_t] of boolean;
  e0:        stage_t;
  e1:        stage_t;
  e2:        stage_t;
  map_ram:   boolean;
  pending:   update_t;
  window:    window_t;
  next_window: 0..STRIPES;
  rebuild:   rebuild_t;
  rebuilds:  0..REBUILDS;
  hold:      boolean;

  -- reference state, not part of the design
  map_bit:   boolean;
  arrivals:  serial_t;

-- ---------------------------------------------------------------------------
-- Reservations
-- ---------------------------------------------------------------------------

-- an entry reserves every stripe of its remaining range
function reserves(j: slot_t; s: stripe_t): boolean;
begin
  if table[j].state = FREE then
    return false;
  end;
  if FAULT = 4 & (table[j].state = NEXT | table[j].state = LOOKUP) then
    return false;
  end;
  return table[j].stripe <= s & s <= table[j].last;
end;

function window_holds(i: slot_t): boolean;
begin
  return window.state != WIN_IDLE
       & window.stripe = table[i].stripe
       & !table[i].before_window;
end;

function eligible(i: slot_t): boolean;
begin
  if table[i].state != READY then
    return false;
  end;
  for j: slot_t do
    if j != i & older[j][i] then
      if reserves(j, table[i].stripe) then
        return false;
      end;
    end;
  end;
  return !window_holds(i);
end;

function window_clear(): boolean;
begin
  for j: slot_t do
    if table[j].before_window & reserves(j, window.stripe) then
      return false;
    end;
  end;
  return true;
end;

-- ordering by arrival, from the reference serial numbers
function overtakes(i: slot_t): boolean;
begin
  for j: slot_t do
    if j != i & table[j].state != FREE then
      if table[j].serial < table[i].serial
         & table[j].stripe <= table[i].stripe & table[i].stripe <= table[j].last then
        return true;
      end;
    end;
  end;
  return window.state != WIN_IDLE
       & window.stripe = table[i].stripe
       & window.serial <= table[i].serial;
end;

function window_overtakes(): boolean;
begin
  for j: slot_t do
    if table[j].state != FREE then
      if table[j].serial < window.serial
         & table[j].stripe <= window.stripe & window.stripe <= table[j].last then
        return true;
      end;
    end;
  end;
  return false;
end;

function free_slot(): pick_t;
begin
  for i: slot_t do
    if table[i].state = FREE then
      return i;
    end;
  end;
  return NONE;
end;

function oldest_next(): pick_t;
var pick: pick_t;
begin
  pick := NONE;
  for i: slot_t do
    if table[i].state = NEXT then
      if pick = NONE then
        pick := i;
      elsif older[i][pick] then
        pick := i;
      end;
    end;
  end;
  return pick;
end;

function pipe_empty(): boolean;
begin
  return !e0.valid & !e1.valid & !e2.valid;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

-- The map SRAM holds a random word after power-up. Commands are held until
-- the reset clear has been written.
ruleset power_up: boolean do
  startstate "power up"
    for i: slot_t do
      undefine table[i];
      table[i].state := FREE;
      table[i].before_window := false;
      for j: slot_t do
        older[i][j] := false;
      end;
    end;
    undefine e0;
    undefine e1;
    undefine e2;
    e0.valid := false;
    e1.valid := false;
    e2.valid := false;
    map_ram := power_up;
    pending.valid := true;
    pending.value := false;
    undefine window;
    window.state := WIN_IDLE;
    next_window := 0;
    rebuild := RB_RESET;
    rebuilds := 0;
    hold := true;
    map_bit := false;
    arrivals := 0;
  endstartstate;
end;

-- ---------------------------------------------------------------------------
-- One core clock edge
-- ---------------------------------------------------------------------------

-- Inputs of the cycle: a host command (1: stripe 0, 2: stripe 1, 3: both),
-- the arbiter's start of one waiting step, the member completions of one
-- running step, a sweep event and a rebuild request.
ruleset arrive: range_t; start: pick_t; finish: pick_t; sweep: boolean; request: boolean do
  rule "core clock"
    (arrive = 0 | (!hold & arrivals < COMMANDS & free_slot() != NONE & oldest_next() = NONE
                   & !(pending.valid & e0.valid)))
    & (start = NONE | eligible(start))
    & (finish = NONE | table[finish].state = RUN)
    & (!sweep | (rebuild = RB_ACTIVE & window.state = WIN_IDLE & next_window < STRIPES)
              | window.state = WIN_OPEN)
    & (!request | (rebuild = RB_IDLE & rebuilds < REBUILDS))
  ==>
  var n_table:   array [slot_t] of entry_t;
      n_older:   array [slot_t] of array [slot_t] of boolean;
      n_e0:      stage_t;
      n_e1:      stage_t;
      n_e2:      stage_t;
      n_ram:     boolean;
      n_pending: update_t;
      n_window:  window_t;
      n_next:    0..STRIPES;
      n_rebuild: rebuild_t;
      n_hold:    boolean;
      incoming:  update_t;
      word:      boolean;
      slot:      pick_t;
      stall:     boolean;
  begin
    n_table := table;
    n_older := older;
    n_ram := map_ram;
    n_pending := pending;
    n_window := window;
    n_next := next_window;
    n_rebuild := rebuild;
    n_hold := hold;
    undefine incoming;
    incoming.valid := false;

    -- checks at the start of a step
    if start != NONE then
      if table[start].decision != map_bit then
        error "map decision differs from the map bit at the step start";
      end;
      if overtakes(start) then
        error "step starts on a stripe reserved by an older entry or window";
      end;
      n_table[start].state := RUN;
    end;

    -- member completions
    if finish != NONE then
      if table[finish].stripe < table[finish].last then
        n_table[finish].state := NEXT;
        n_table[finish].stripe := table[finish].stripe + 1;
        undefine n_table[finish].decision;
      else
        undefine n_table[finish];
        n_table[finish].state := FREE;
        if FAULT = 3 then
          n_table[finish].before_window := table[finish].before_window;
        else
          n_table[finish].before_window := false;
        end;
        for j: slot_t do
          n_older[finish][j] := false;
          n_older[j][finish] := false;
        end;
      end;
    end;

    -- sweep window
    if window.state = WIN_WAIT & window_clear() then
      if window_overtakes() then
        error "window opens on a stripe reserved by an older entry";
      end;
      n_window.state := WIN_OPEN;
    end;
    if sweep & window.state = WIN_IDLE then
      n_window.state := WIN_WAIT;
      n_window.stripe := next_window;
      n_window.serial := arrivals;
      for j: slot_t do
        n_table[j].before_window := n_table[j].state != FREE;
      end;
    end;
    if sweep & window.state = WIN_OPEN then
      undefine n_window;
      n_window.state := WIN_IDLE;
      n_next := next_window + 1;
      for j: slot_t do
        n_table[j].before_window := false;
      end;
      if next_window + 1 = STRIPES then
        -- last window of the region: set its bit
        incoming.valid := true;
        incoming.value := true;
        n_rebuild := RB_IDLE;
      end;
    end;

    -- rebuild start: hold commands, drain the lookups, clear the map
    if request then
      n_rebuild := RB_DRAIN;
      n_hold := true;
      rebuilds := rebuilds + 1;
    end;
    if rebuild = RB_DRAIN & pipe_empty() & !pending.valid then
      incoming.valid := true;
      incoming.value := false;
      n_rebuild := RB_CLEAR;
    end;
    if rebuild = RB_CLEAR & !pending.valid then
      n_hold := false;
      n_rebuild := RB_ACTIVE;
      n_next := 0;
    end;
    if rebuild = RB_RESET & !pending.valid then
      n_hold := false;
      n_rebuild := RB_IDLE;
    end;

    -- map port: a pending write goes first and the lookup reads a cycle later
    stall := pending.valid & e0.valid;
    if pending.valid then
      n_ram := pending.value;
      n_pending.valid := false;
      undefine n_pending.value;
    end;

    -- lookup pipeline: E1 address sampled, E2 word registered, E3 decision
    if stall then
      undefine n_e1;
      n_e1.valid := false;
    else
      n_e1 := e0;
    end;
    n_e2 := e1;
    if e1.valid then
      word := map_ram;
      if pending.valid & FAULT != 2 then
        word := pending.value;
      end;
      n_e2.word := word;
    end;
    if e2.valid then
      word := e2.word;
      if pending.valid & FAULT != 2 then
        word := pending.value;
      end;
      if incoming.valid & FAULT != 5 then
        word := incoming.value;
      end;
      if table[e2.slot].age + 1 > LIMIT then
        error "map decision later than the limit";
      end;
      n_table[e2.slot].state := READY;
      n_table[e2.slot].decision := word;
      undefine n_table[e2.slot].age;
    end;

    -- waiting steps follow every map update of their region
    if incoming.valid & FAULT != 1 then
      for j: slot_t do
        if table[j].state = READY & start != j then
          n_table[j].decision := incoming.value;
        end;
      end;
    end;

    -- E0: the next piece of an older command wins over a new command
    undefine n_e0;
    n_e0.valid := false;
    slot := oldest_next();
    if stall then
      n_e0 := e0;
    elsif !hold & slot != NONE then
      n_e0.valid := true;
      n_e0.slot := slot;
      n_table[slot].state := LOOKUP;
      n_table[slot].age := 0;
    elsif arrive != 0 then
      slot := free_slot();
      n_e0.valid := true;
      n_e0.slot := slot;
      n_table[slot].state := LOOKUP;
      n_table[slot].age := 0;
      n_table[slot].serial := arrivals;
      if FAULT != 3 then
        n_table[slot].before_window := false;
      end;
      if arrive = 2 then
        n_table[slot].stripe := 1;
      else
        n_table[slot].stripe := 0;
      end;
      if arrive = 1 then
        n_table[slot].last := 0;
      else
        n_table[slot].last := 1;
      end;
      for j: slot_t do
        if j != slot then
          n_older[j][slot] := n_table[j].state != FREE;
        end;
        n_older[slot][j] := false;
      end;
      arrivals := arrivals + 1;
    end;

    -- lookup ages
    for j: slot_t do
      if n_table[j].state = LOOKUP & table[j].state = LOOKUP then
        n_table[j].age := table[j].age + 1;
      end;
    end;

    if incoming.valid then
      if n_pending.valid then
        error "second map update while one is pending";
      end;
      n_pending := incoming;
      map_bit := incoming.value;
    end;

    table := n_table;
    older := n_older;
    e0 := n_e0;
    e1 := n_e1;
    e2 := n_e2;
    map_ram := n_ram;
    pending := n_pending;
    window := n_window;
    next_window := n_next;
    rebuild := n_rebuild;
    hold := n_hold;
  endrule;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

function all_done(): boolean;
begin
  return arrivals = COMMANDS
       & (forall i: slot_t do table[i].state = FREE end)
       & pipe_empty()
       & window.state = WIN_IDLE
       & rebuild = RB_IDLE
       & !pending.valid;
end;

invariant "ownership: one owner per stripe"
  (forall i: slot_t do
     forall j: slot_t do
       (i != j & table[i].state = RUN & table[j].state = RUN)
       -> table[i].stripe != table[j].stripe
     end
   end)
  & (window.state = WIN_OPEN ->
     forall i: slot_t do
       table[i].state = RUN -> table[i].stripe != window.stripe
     end);

liveness "every command completes"
  all_done();
