-- ---------------------------------------------------------------------------
-- rbc_messages.m    Host pieces, sweep window and member messages
-- ---------------------------------------------------------------------------

const
  STRIPES:  2;
  ENTRIES:  2;
  COMMANDS: 2;
  IDS:      2;
  DEPTH:    4;
  FAULTS:   1;
  SPARE:    3;
  NONE:     4;

  -- deliberate protocol bug for the fault runs, 0 is the design
  FAULT:    0;

type
  stripe_t: 0..STRIPES-1;
  half_t:   0..1;
  chunk_t:  0..3;

  -- one chunk 0..3, or 4 for chunks 1 and 2 across the stripe boundary
  shape_t:  0..4;
  member_t: 0..3;
  disk_t:   0..NONE;
  value_t:  0..1;
  id_t:     0..IDS-1;
  free_t:   0..IDS;
  entry_t:  0..ENTRIES-1;
  fill_t:   0..ENTRIES;
  slot_t:   0..DEPTH-1;
  count_t:  0..DEPTH;

  op_state_t: enum { OP_IDLE, OP_PENDING, OP_ISSUED, OP_ABORTING, OP_DONE, OP_ERROR };

  op_t: record
    state: op_state_t;
    id:    id_t;
    data:  value_t;
  end;

  ops_t: array [member_t] of op_t;

  phase_t: enum { PH_WAIT, PH_READ, PH_WRITE, PH_DONE };
  plan_t:  enum { PL_DIRECT, PL_RECON, PL_RMW, PL_DEGRADED };

  step_t: record
    phase:  phase_t;
    plan:   plan_t;
    source: member_t;
    op:     ops_t;
  end;

  command_t: record
    valid:         boolean;
    write:         boolean;
    first:         chunk_t;
    pieces:        1..2;
    value:         value_t;
    before_window: boolean;
    step:          array [half_t] of step_t;
  end;

  kind_t: enum { MSG_READ, MSG_WRITE, MSG_ABORT,
                 MSG_READ_DATA, MSG_WRITE_STATUS, MSG_ABORT_STATUS };

  message_t: record
    kind:   kind_t;
    id:     id_t;
    stripe: stripe_t;
    data:   value_t;
    good:   boolean;
  end;

  queue_t: record
    count: count_t;
    slot:  array [slot_t] of message_t;
  end;

  window_state_t: enum { WIN_IDLE, WIN_WAIT, WIN_READ, WIN_WRITE };

  window_t: record
    state:   window_state_t;
    stripe:  stripe_t;
    retried: boolean;
    op:      ops_t;
  end;

  rebuild_t: enum { RB_OFF, RB_ACTIVE, RB_DONE };

var
  store:        array [member_t] of array [stripe_t] of value_t;
  unreadable:   array [member_t] of array [stripe_t] of boolean;
  failed:       disk_t;
  spare_failed: boolean;
  map_bit:      boolean;
  map_ready:    boolean;
  table:        array [entry_t] of command_t;
  issued:       0..COMMANDS;
  faults:       0..FAULTS;
  to_member:    array [member_t] of queue_t;
  window:       window_t;
  rebuild:      rebuild_t;
  next_window:  0..STRIPES;
  region_ok:    boolean;

  -- reference data, not part of the design
  truth:        array [stripe_t] of array [half_t] of value_t;
  lost:         array [stripe_t] of boolean;

-- ---------------------------------------------------------------------------
-- Layout
-- ---------------------------------------------------------------------------

function parity_of(s: stripe_t): member_t;
begin
  return 2 - (s % 3);
end;

function data_of(s: stripe_t; d: half_t): member_t;
begin
  return (parity_of(s) + 1 + d) % 3;
end;

function stripe_of(c: chunk_t): stripe_t;
begin
  return c / 2;
end;

function half_of(c: chunk_t): half_t;
begin
  return c % 2;
end;

function piece_stripe(e: entry_t; k: half_t): stripe_t;
begin
  return stripe_of(table[e].first + k);
end;

function piece_half(e: entry_t; k: half_t): half_t;
begin
  return half_of(table[e].first + k);
end;

-- content a member should hold for a stripe
function expected(x: member_t; s: stripe_t): value_t;
begin
  if x = parity_of(s) then
    return truth[s][0] ^ truth[s][1];
  elsif x = data_of(s, 0) then
    return truth[s][0];
  else
    return truth[s][1];
  end;
end;

function usable(x: member_t): boolean;
begin
  if x = SPARE then
    return !spare_failed;
  end;
  return x != failed;
end;

-- ---------------------------------------------------------------------------
-- Operation ids and ports
-- ---------------------------------------------------------------------------

function outstanding(o: op_t): boolean;
begin
  return o.state = OP_ISSUED | o.state = OP_ABORTING;
end;

function busy(o: op_t): boolean;
begin
  return o.state = OP_PENDING | o.state = OP_ISSUED | o.state = OP_ABORTING;
end;

function id_taken(m: member_t; i: id_t): boolean;
begin
  for e: entry_t do
    if table[e].valid then
      for k: half_t do
        if k < table[e].pieces then
          if outstanding(table[e].step[k].op[m]) then
            if table[e].step[k].op[m].id = i then
              return true;
            end;
          end;
        end;
      end;
    end;
  end;
  if window.state != WIN_IDLE then
    if outstanding(window.op[m]) then
      if window.op[m].id = i then
        return true;
      end;
    end;
  end;
  return false;
end;

function free_id(m: member_t): free_t;
begin
  for i: id_t do
    if !id_taken(m, i) then
      return i;
    end;
  end;
  return IDS;
end;

function settled(ops: ops_t): boolean;
begin
  return forall m: member_t do !busy(ops[m]) end;
end;

procedure push(var q: queue_t; msg: message_t);
begin
  assert q.count < DEPTH "port queue overflow";
  q.slot[q.count] := msg;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  for i: slot_t do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure flush(var q: queue_t);
begin
  q.count := 0;
  undefine q.slot;
end;

procedure clear_op(var o: op_t);
begin
  o.state := OP_IDLE;
  undefine o.id;
  undefine o.data;
end;

procedure clear_ops(var ops: ops_t);
begin
  for m: member_t do
    clear_op(ops[m]);
  end;
end;

procedure want_read(var o: op_t);
begin
  o.state := OP_PENDING;
  undefine o.id;
  undefine o.data;
end;

procedure want_write(var o: op_t; d: value_t);
begin
  o.state := OP_PENDING;
  undefine o.id;
  o.data := d;
end;

-- issue every pending operation of one step at once, as the arbiter grants
-- all member buffers of an operation together or none
procedure grant(var ops: ops_t; s: stripe_t; writing: boolean);
var msg: message_t;
begin
  for m: member_t do
    if ops[m].state = OP_PENDING then
      assert usable(m) "operation sent to a failed member";
      assert free_id(m) < IDS "no free operation id";
      ops[m].id := free_id(m);
      ops[m].state := OP_ISSUED;
      undefine msg;
      msg.id := ops[m].id;
      msg.stripe := s;
      if writing then
        msg.kind := MSG_WRITE;
        msg.data := ops[m].data;
      else
        msg.kind := MSG_READ;
      end;
      push(to_member[m], msg);
      undefine ops[m].data;
    end;
  end;
end;

procedure abort_op(var o: op_t; m: member_t);
var msg: message_t;
begin
  if FAULT = 4 then
    -- id released at the timeout, no abort sent
    o.state := OP_ERROR;
    undefine o.id;
  else
    o.state := OP_ABORTING;
    undefine msg;
    msg.kind := MSG_ABORT;
    msg.id := o.id;
    push(to_member[m], msg);
  end;
end;

procedure drop_op(var o: op_t);
begin
  if busy(o) then
    o.state := OP_ERROR;
    undefine o.id;
    undefine o.data;
  end;
end;

-- port reset: both queues are emptied and every operation on the port ends
procedure reset_port(m: member_t);
begin
  flush(to_member[m]);
  for e: entry_t do
    if table[e].valid then
      for k: half_t do
        if k < table[e].pieces then
          drop_op(table[e].step[k].op[m]);
        end;
      end;
    end;
  end;
  if window.state != WIN_IDLE then
    drop_op(window.op[m]);
  end;
end;

procedure mark_failed(m: member_t);
begin
  failed := m;
  reset_port(m);
end;

-- a failed spare must not serve reads, so its map bit is cleared
procedure fail_spare();
begin
  spare_failed := true;
  if FAULT != 9 then
    map_bit := false;
  end;
  reset_port(SPARE);
end;

-- ---------------------------------------------------------------------------
-- Command table
-- ---------------------------------------------------------------------------

function entries(): fill_t;
var n: fill_t;
begin
  n := 0;
  for e: entry_t do
    if table[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function unfinished_on(e: entry_t; s: stripe_t): boolean;
begin
  for k: half_t do
    if k < table[e].pieces then
      if piece_stripe(e, k) = s & table[e].step[k].phase != PH_DONE then
        return true;
      end;
    end;
  end;
  return false;
end;

-- the deliberate bug 2 reserves only the stripe of the first unfinished piece
function reserves(e: entry_t; s: stripe_t): boolean;
begin
  if FAULT = 2 then
    for k: half_t do
      if k < table[e].pieces then
        if table[e].step[k].phase != PH_DONE then
          return piece_stripe(e, k) = s;
        end;
      end;
    end;
    return false;
  end;
  return unfinished_on(e, s);
end;

function window_holds(e: entry_t; s: stripe_t): boolean;
begin
  if window.state = WIN_IDLE then
    return false;
  end;
  if window.stripe != s then
    return false;
  end;
  if FAULT = 8 then
    return true;
  end;
  return !table[e].before_window;
end;

function may_start(e: entry_t; k: half_t): boolean;
var s: stripe_t;
begin
  s := piece_stripe(e, k);
  for i: entry_t do
    if i < e then
      if reserves(i, s) then
        return false;
      end;
    end;
  end;
  return !window_holds(e, s);
end;

procedure remove_entry(e: entry_t);
begin
  for i: entry_t do
    if i >= e & i + 1 < ENTRIES then
      table[i] := table[i + 1];
    end;
  end;
  undefine table[ENTRIES - 1];
  table[ENTRIES - 1].valid := false;
end;

procedure finish(e: entry_t; k: half_t);
var all: boolean;
begin
  table[e].step[k].phase := PH_DONE;
  undefine table[e].step[k].plan;
  undefine table[e].step[k].source;
  clear_ops(table[e].step[k].op);
  all := true;
  for j: half_t do
    if j < table[e].pieces then
      if table[e].step[j].phase != PH_DONE then
        all := false;
      end;
    end;
  end;
  if all then
    remove_entry(e);
  end;
end;

procedure finish_read(e: entry_t; k: half_t; v: value_t);
var s: stripe_t;
    d: half_t;
begin
  s := piece_stripe(e, k);
  d := piece_half(e, k);
  if !lost[s] & v != truth[s][d] then
    error "host read returned data other than the last completed write";
  end;
  finish(e, k);
end;

-- ---------------------------------------------------------------------------
-- Host steps
-- ---------------------------------------------------------------------------

procedure plan_read(e: entry_t; k: half_t);
var s: stripe_t;
    m: member_t;
begin
  s := piece_stripe(e, k);
  m := data_of(s, piece_half(e, k));
  alias st: table[e].step[k] do
    clear_ops(st.op);
    if m = failed & map_bit then
      st.plan := PL_DIRECT;
      st.source := SPARE;
      want_read(st.op[SPARE]);
    elsif m = failed then
      st.plan := PL_RECON;
      undefine st.source;
      for x: member_t do
        if x != SPARE & x != m then
          want_read(st.op[x]);
        end;
      end;
    else
      st.plan := PL_DIRECT;
      st.source := m;
      want_read(st.op[m]);
    end;
    grant(st.op, s, false);
  end;
end;

procedure plan_write(e: entry_t; k: half_t);
var s: stripe_t;
    d: half_t;
begin
  s := piece_stripe(e, k);
  d := piece_half(e, k);
  alias st: table[e].step[k] do
    clear_ops(st.op);
    undefine st.source;
    if failed = data_of(s, d) | failed = parity_of(s) then
      st.plan := PL_DEGRADED;
      want_read(st.op[data_of(s, 1 - d)]);
    else
      st.plan := PL_RMW;
      want_read(st.op[data_of(s, d)]);
      want_read(st.op[parity_of(s)]);
    end;
    grant(st.op, s, false);
  end;
end;

-- every write whose data or parity member has failed also writes the spare
procedure begin_write(e: entry_t; k: half_t; parity: value_t);
var s: stripe_t;
    d: half_t;
    data_target: member_t;
    parity_target: member_t;
begin
  s := piece_stripe(e, k);
  d := piece_half(e, k);
  data_target := data_of(s, d);
  parity_target := parity_of(s);
  if data_target = failed then
    data_target := SPARE;
  end;
  if parity_target = failed then
    parity_target := SPARE;
  end;
  alias st: table[e].step[k] do
    st.phase := PH_WRITE;
    clear_ops(st.op);
    if usable(data_target) & !(FAULT = 7 & data_target = SPARE & !map_bit) then
      want_write(st.op[data_target], table[e].value);
    end;
    if usable(parity_target) & !(FAULT = 7 & parity_target = SPARE & !map_bit) then
      want_write(st.op[parity_target], parity);
    end;
    grant(st.op, s, true);
  end;
end;

procedure settle_read(e: entry_t; k: half_t);
var s: stripe_t;
    m: member_t;
    p: member_t;
    o: member_t;
begin
  s := piece_stripe(e, k);
  m := data_of(s, piece_half(e, k));
  o := data_of(s, 1 - piece_half(e, k));
  p := parity_of(s);
  alias st: table[e].step[k] do
    if st.plan = PL_DIRECT then
      if st.op[st.source].state = OP_DONE then
        finish_read(e, k, st.op[st.source].data);
      elsif (st.source = SPARE | failed = NONE | failed = m) & usable(o) & usable(p) then
        -- reconstruct from the other two members
        st.plan := PL_RECON;
        undefine st.source;
        clear_ops(st.op);
        want_read(st.op[o]);
        want_read(st.op[p]);
        grant(st.op, s, false);
      else
        finish(e, k);
      end;
    else
      if st.op[o].state = OP_DONE & st.op[p].state = OP_DONE then
        finish_read(e, k, st.op[o].data ^ st.op[p].data);
      else
        finish(e, k);
      end;
    end;
  end;
end;

procedure settle_write_reads(e: entry_t; k: half_t);
var s: stripe_t;
    m: member_t;
    p: member_t;
    o: member_t;
begin
  s := piece_stripe(e, k);
  m := data_of(s, piece_half(e, k));
  o := data_of(s, 1 - piece_half(e, k));
  p := parity_of(s);
  alias st: table[e].step[k] do
    if st.plan = PL_RMW then
      if st.op[m].state = OP_DONE & st.op[p].state = OP_DONE then
        begin_write(e, k, st.op[p].data ^ st.op[m].data ^ table[e].value);
      elsif usable(o) then
        st.plan := PL_DEGRADED;
        clear_ops(st.op);
        want_read(st.op[o]);
        grant(st.op, s, false);
      else
        finish(e, k);
      end;
    else
      if st.op[o].state = OP_DONE then
        begin_write(e, k, st.op[o].data ^ table[e].value);
      else
        finish(e, k);
      end;
    end;
  end;
end;

procedure settle_write(e: entry_t; k: half_t);
var s: stripe_t;
    d: half_t;
    double: boolean;
    retry: boolean;
begin
  s := piece_stripe(e, k);
  d := piece_half(e, k);
  double := false;
  retry := false;
  alias st: table[e].step[k] do
    for x: member_t do
      if st.op[x].state = OP_ERROR then
        if x = SPARE then
          if !spare_failed then
            fail_spare();
          end;
        elsif x = failed then
          -- data stays recoverable from the other members
        elsif FAULT = 6 then
          retry := true;
        elsif failed = NONE then
          mark_failed(x);
        else
          double := true;
        end;
      end;
    end;
    if retry then
      st.phase := PH_READ;
      plan_write(e, k);
    elsif double then
      lost[s] := true;
      finish(e, k);
    else
      truth[s][d] := table[e].value;
      finish(e, k);
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Sweep window
-- ---------------------------------------------------------------------------

procedure plan_window_reads();
begin
  clear_ops(window.op);
  for x: member_t do
    if x != SPARE & x != failed then
      want_read(window.op[x]);
    end;
  end;
  grant(window.op, window.stripe, false);
end;

procedure release_window();
begin
  window.state := WIN_IDLE;
  undefine window.stripe;
  undefine window.retried;
  clear_ops(window.op);
  for e: entry_t do
    if table[e].valid then
      table[e].before_window := false;
    end;
  end;
  next_window := next_window + 1;
  if spare_failed then
    rebuild := RB_DONE;
  elsif next_window = STRIPES then
    if region_ok | FAULT = 5 then
      map_bit := true;
    end;
    rebuild := RB_DONE;
  end;
end;

function older_on(s: stripe_t): boolean;
begin
  return exists e: entry_t do
    table[e].valid & table[e].before_window & unfinished_on(e, s)
  end;
end;

-- ---------------------------------------------------------------------------
-- State summaries
-- ---------------------------------------------------------------------------

function active(st: step_t): boolean;
begin
  return st.phase = PH_READ | st.phase = PH_WRITE;
end;

function owners(s: stripe_t): 0..ENTRIES * 2 + 1;
var n: 0..ENTRIES * 2 + 1;
begin
  n := 0;
  for e: entry_t do
    if table[e].valid then
      for k: half_t do
        if k < table[e].pieces then
          if piece_stripe(e, k) = s & active(table[e].step[k]) then
            n := n + 1;
          end;
        end;
      end;
    end;
  end;
  if (window.state = WIN_READ | window.state = WIN_WRITE) & window.stripe = s then
    n := n + 1;
  end;
  return n;
end;

function quiet(): boolean;
begin
  return (forall e: entry_t do
            table[e].valid ->
              forall k: half_t do
                k < table[e].pieces -> !active(table[e].step[k])
              end
          end)
       & window.state = WIN_IDLE
       & (forall m: member_t do to_member[m].count = 0 end);
end;

function consistent(): boolean;
begin
  return forall s: stripe_t do
    lost[s] |
    ((forall x: member_t do
        (x = SPARE | x = failed | store[x][s] = expected(x, s))
      end)
     & (failed = NONE | !map_bit | store[SPARE][s] = expected(failed, s)))
  end;
end;

function all_done(): boolean;
begin
  return issued = COMMANDS
       & entries() = 0
       & quiet()
       & map_ready
       & (failed = NONE | rebuild = RB_DONE | spare_failed);
end;

-- ---------------------------------------------------------------------------
-- Start states
-- ---------------------------------------------------------------------------

ruleset start_failed: disk_t; power_up_bit: boolean do
  startstate "power up"
    for x: member_t do
      for s: stripe_t do
        if x = SPARE | x = start_failed then
          store[x][s] := 1;
        else
          store[x][s] := 0;
        end;
        unreadable[x][s] := false;
      end;
    end;
    -- a spare that is already out is not modelled
    if start_failed = SPARE then
      failed := NONE;
    else
      failed := start_failed;
    end;
    spare_failed := false;
    map_bit := power_up_bit;
    map_ready := (FAULT = 3);
    for e: entry_t do
      undefine table[e];
      table[e].valid := false;
    end;
    issued := 0;
    faults := 0;
    for m: member_t do
      flush(to_member[m]);
    end;
    undefine window;
    window.state := WIN_IDLE;
    rebuild := RB_OFF;
    next_window := 0;
    undefine region_ok;
    for s: stripe_t do
      for d: half_t do
        truth[s][d] := 0;
      end;
      lost[s] := false;
    end;
  endstartstate;
end;

-- ---------------------------------------------------------------------------
-- Map
-- ---------------------------------------------------------------------------

rule "map cleared after reset"
  !map_ready
==>
begin
  map_bit := false;
  map_ready := true;
endrule;

-- ---------------------------------------------------------------------------
-- Host
-- ---------------------------------------------------------------------------

ruleset writing: boolean; shape: shape_t; v: value_t do
  rule "host command"
    map_ready & issued < COMMANDS & entries() < ENTRIES & (writing | v = 0)
  ==>
  var e: entry_t;
  begin
    e := entries();
    table[e].valid := true;
    table[e].write := writing;
    if shape = 4 then
      table[e].first := 1;
      table[e].pieces := 2;
    else
      table[e].first := shape;
      table[e].pieces := 1;
    end;
    if writing then
      table[e].value := v;
    else
      undefine table[e].value;
    end;
    table[e].before_window := false;
    for k: half_t do
      if k < table[e].pieces then
        table[e].step[k].phase := PH_WAIT;
        clear_ops(table[e].step[k].op);
      end;
    end;
    issued := issued + 1;
  endrule;
end;

ruleset e: entry_t; k: half_t do
  rule "step start"
    table[e].valid & k < table[e].pieces & table[e].step[k].phase = PH_WAIT & may_start(e, k)
  ==>
  begin
    table[e].step[k].phase := PH_READ;
    if table[e].write then
      plan_write(e, k);
    else
      plan_read(e, k);
    end;
  endrule;

  rule "step settle"
    table[e].valid & k < table[e].pieces & active(table[e].step[k])
    & settled(table[e].step[k].op)
  ==>
  begin
    if !table[e].write then
      settle_read(e, k);
    elsif table[e].step[k].phase = PH_READ then
      settle_write_reads(e, k);
    else
      settle_write(e, k);
    end;
  endrule;

  ruleset m: member_t do
    rule "step timeout"
      table[e].valid & k < table[e].pieces & faults < FAULTS
      & table[e].step[k].op[m].state = OP_ISSUED
    ==>
    begin
      faults := faults + 1;
      abort_op(table[e].step[k].op[m], m);
    endrule;

    rule "step second timeout"
      table[e].valid & k < table[e].pieces & faults < FAULTS
      & table[e].step[k].op[m].state = OP_ABORTING
    ==>
    begin
      faults := faults + 1;
      if m = SPARE then
        fail_spare();
      elsif failed = NONE then
        mark_failed(m);
      else
        reset_port(m);
      end;
    endrule;
  end;
end;

-- ---------------------------------------------------------------------------
-- Rebuild sweep
-- ---------------------------------------------------------------------------

rule "rebuild start"
  map_ready & failed != NONE & rebuild = RB_OFF & !spare_failed
==>
begin
  if FAULT != 3 then
    map_bit := false;
  end;
  rebuild := RB_ACTIVE;
  next_window := 0;
  region_ok := true;
endrule;

rule "window enter"
  rebuild = RB_ACTIVE & window.state = WIN_IDLE & next_window < STRIPES
==>
begin
  window.state := WIN_WAIT;
  window.stripe := next_window;
  window.retried := false;
  clear_ops(window.op);
  for e: entry_t do
    if table[e].valid then
      table[e].before_window := true;
    end;
  end;
endrule;

rule "window open"
  window.state = WIN_WAIT & (FAULT = 1 | !older_on(window.stripe))
==>
begin
  window.state := WIN_READ;
  plan_window_reads();
endrule;

rule "window settle"
  (window.state = WIN_READ | window.state = WIN_WRITE) & settled(window.op)
==>
var v: value_t;
    good: boolean;
begin
  if spare_failed then
    release_window();
  elsif window.state = WIN_READ then
    good := true;
    v := 0;
    for x: member_t do
      if x != SPARE & x != failed then
        if window.op[x].state = OP_DONE then
          v := v ^ window.op[x].data;
        else
          good := false;
        end;
      end;
    end;
    if good then
      window.state := WIN_WRITE;
      clear_ops(window.op);
      want_write(window.op[SPARE], v);
      grant(window.op, window.stripe, true);
    elsif !window.retried then
      window.retried := true;
      plan_window_reads();
    else
      -- unreadable survivor window: logged, and the region stays unmarked
      region_ok := false;
      release_window();
    end;
  else
    if window.op[SPARE].state = OP_DONE then
      release_window();
    else
      fail_spare();
      release_window();
    end;
  end;
endrule;

ruleset m: member_t do
  rule "window timeout"
    (window.state = WIN_READ | window.state = WIN_WRITE) & faults < FAULTS
    & window.op[m].state = OP_ISSUED
  ==>
  begin
    faults := faults + 1;
    abort_op(window.op[m], m);
  endrule;

  rule "window second timeout"
    (window.state = WIN_READ | window.state = WIN_WRITE) & faults < FAULTS
    & window.op[m].state = OP_ABORTING
  ==>
  begin
    faults := faults + 1;
    if m = SPARE then
      fail_spare();
    elsif failed = NONE then
      mark_failed(m);
    else
      reset_port(m);
    end;
  endrule;
end;

-- ---------------------------------------------------------------------------
-- Chip receive, one call per member reply
-- ---------------------------------------------------------------------------

procedure take(var o: op_t; reading: boolean; msg: message_t);
begin
  if o.state = OP_ISSUED then
    if msg.kind = MSG_READ_DATA & reading then
      if msg.good then
        o.state := OP_DONE;
        o.data := msg.data;
      else
        o.state := OP_ERROR;
      end;
      undefine o.id;
    elsif msg.kind = MSG_WRITE_STATUS & !reading then
      if msg.good then
        o.state := OP_DONE;
      else
        o.state := OP_ERROR;
      end;
      undefine o.id;
    else
      error "reply kind does not match the operation";
    end;
  else
    -- late reply to an aborted operation is discarded, its abort status ends it
    if msg.kind = MSG_ABORT_STATUS then
      o.state := OP_ERROR;
      undefine o.id;
    end;
  end;
end;

procedure deliver(m: member_t; msg: message_t);
var found: boolean;
begin
  found := false;
  for e: entry_t do
    if table[e].valid then
      for k: half_t do
        if k < table[e].pieces & !found then
          if outstanding(table[e].step[k].op[m]) then
            if table[e].step[k].op[m].id = msg.id then
              found := true;
              take(table[e].step[k].op[m],
                   table[e].step[k].phase = PH_READ, msg);
            end;
          end;
        end;
      end;
    end;
  end;
  if !found & window.state != WIN_IDLE then
    if outstanding(window.op[m]) then
      if window.op[m].id = msg.id then
        found := true;
        take(window.op[m], window.state = WIN_READ, msg);
      end;
    end;
  end;
  if !found & FAULT != 4 then
    error "message for an operation id that is not outstanding";
  end;
end;

-- ---------------------------------------------------------------------------
-- Members
-- ---------------------------------------------------------------------------

function head_kind(m: member_t): kind_t;
begin
  return to_member[m].slot[0].kind;
end;

-- A read fault leaves the sector unreadable until it is written, so that a
-- retry meets the same error. A write fault fails only that write.
ruleset m: member_t; bad: boolean do
  rule "member reply"
    to_member[m].count > 0
    & (!bad | (faults < FAULTS & head_kind(m) != MSG_ABORT))
  ==>
  var request: message_t;
      reply: message_t;
  begin
    request := to_member[m].slot[0];
    pop(to_member[m]);
    undefine reply;
    reply.id := request.id;
    if bad then
      faults := faults + 1;
    end;
    switch request.kind
    case MSG_READ:
      reply.kind := MSG_READ_DATA;
      if bad then
        unreadable[m][request.stripe] := true;
      end;
      reply.good := !unreadable[m][request.stripe];
      if reply.good then
        reply.data := store[m][request.stripe];
      end;
    case MSG_WRITE:
      reply.kind := MSG_WRITE_STATUS;
      reply.good := !bad;
      if !bad then
        store[m][request.stripe] := request.data;
        unreadable[m][request.stripe] := false;
      end;
    case MSG_ABORT:
      reply.kind := MSG_ABORT_STATUS;
      reply.good := true;
    else
      error "member received a reply kind";
    end;
    deliver(m, reply);
  endrule;
end;

-- ---------------------------------------------------------------------------
-- End of run
-- ---------------------------------------------------------------------------

rule "run complete"
  all_done()
==>
begin
endrule;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "ownership: one owner per stripe"
  forall s: stripe_t do owners(s) <= 1 end;

invariant "order: same-stripe steps start in arrival order"
  forall i: entry_t do
    forall j: entry_t do
      (table[i].valid & table[j].valid & i < j) ->
      forall a: half_t do
        forall b: half_t do
          (a < table[i].pieces & b < table[j].pieces
           & piece_stripe(i, a) = piece_stripe(j, b)
           & table[j].step[b].phase != PH_WAIT)
          -> table[i].step[a].phase != PH_WAIT
        end
      end
    end
  end;

invariant "order: sweep window between older and younger steps"
  window.state != WIN_IDLE ->
  forall e: entry_t do
    table[e].valid ->
    forall k: half_t do
      (k < table[e].pieces & piece_stripe(e, k) = window.stripe) ->
      ((!table[e].before_window -> table[e].step[k].phase = PH_WAIT)
       & ((table[e].before_window & window.state != WIN_WAIT)
          -> table[e].step[k].phase = PH_DONE))
    end
  end;

invariant "data: members, parity and spare consistent when quiet"
  (quiet() & map_ready) -> consistent();
