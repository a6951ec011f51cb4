-- Command ordering of compute passes, fill and drain on one polynomial

const
  ROWS: 2;
  IDS: 8;

type
  copy_t: 0..1;
  row_t: 0..ROWS-1;
  beats_t: 0..ROWS;
  id_t: 0..IDS-1;

  kind_t: enum { NONE, NTT, AUTO, FILL, DRAIN };

  -- a compute pass as the banks see it: reads issued, write-backs that reached
  -- the bank (visible to forwarding), write-backs in the macros
  pass_t: record
    active: boolean;
    kind: kind_t;
    id: id_t;
    source: copy_t;
    dest: copy_t;
    expect: id_t;
    reads: beats_t;
    arrived: beats_t;
    landed: beats_t;
  end;

  transfer_t: record
    active: boolean;
    copy: copy_t;
    id: id_t;
    expect: id_t;
    issued: beats_t;
    landed: beats_t;
  end;

var
  macro: array [copy_t] of array [row_t] of id_t;

  -- command order: current copy and contents as if every command ran alone
  logical_cur: copy_t;
  logical: array [copy_t] of id_t;
  next_id: id_t;

  -- sequencer
  cur: copy_t;
  port_valid: boolean;
  port_kind: kind_t;
  last_compute: kind_t;
  compute_running: boolean;
  compute_pending: 0..2;
  fill_busy: boolean;
  fill_copy: copy_t;
  drain_busy: boolean;
  drain_copy: copy_t;

  -- engines, the older compute pass first
  older: pass_t;
  newer: pass_t;
  fill: transfer_t;
  drain: transfer_t;

  -- messages to the sequencer
  writes_done: 0..2;
  fill_done: boolean;
  drain_done: boolean;

procedure clear_pass(var pass: pass_t);
begin
  undefine pass;
  pass.active := false;
end;

procedure clear_transfer(var transfer: transfer_t);
begin
  undefine transfer;
  transfer.active := false;
end;

-- ordering rules for the command at the port
function may_start(kind: kind_t): boolean;
begin
  switch kind
  case NTT, AUTO:
    if fill_busy | drain_busy | compute_running then
      return false;
    endif;
    if kind = NTT & last_compute = NTT then
      return compute_pending <= 1;
    endif;
    return compute_pending = 0;
  case FILL:
    return !fill_busy & !compute_running & compute_pending = 0 &
           !(drain_busy & drain_copy = 1 - cur);
  case DRAIN:
    return !drain_busy & !compute_running & compute_pending = 0 & !fill_busy;
  else
    return false;
  endswitch;
end;

-- users of a copy; a pass may read a copy that the pass before it still writes
function readers(c: copy_t): 0..4;
var
  count: 0..4;
begin
  count := 0;
  if newer.active & newer.source = c & newer.reads < ROWS then
    count := count + 1;
  endif;
  if drain.active & drain.copy = c then
    count := count + 1;
  endif;
  return count;
end;

function writers(c: copy_t): 0..4;
var
  count: 0..4;
begin
  count := 0;
  if older.active & older.dest = c then
    count := count + 1;
  endif;
  if newer.active & newer.dest = c then
    count := count + 1;
  endif;
  if fill.active & fill.copy = c then
    count := count + 1;
  endif;
  return count;
end;

function chained(c: copy_t): boolean;
begin
  return older.active & older.dest = c & newer.active & newer.source = c & newer.kind = NTT & older.kind = NTT;
end;

-- the macro word, or the write-back of the pass before that waits in the buffer
function compute_read(c: copy_t; r: row_t): id_t;
begin
  if older.active & older.dest = c & older.arrived > r & older.landed <= r then
    return older.id;
  endif;
  return macro[c][r];
end;

startstate "reset"
begin
  for c: copy_t do
    for r: row_t do
      macro[c][r] := c;
    endfor;
  endfor;
  logical_cur := 0;
  logical[0] := 0;
  logical[1] := 1;
  next_id := 2;

  cur := 0;
  port_valid := false;
  undefine port_kind;
  last_compute := NONE;
  compute_running := false;
  compute_pending := 0;
  fill_busy := false;
  undefine fill_copy;
  drain_busy := false;
  undefine drain_copy;

  clear_pass(older);
  clear_pass(newer);
  clear_transfer(fill);
  clear_transfer(drain);

  writes_done := 0;
  fill_done := false;
  drain_done := false;
end;

-- sender
ruleset kind: kind_t do
  rule "offer"
    !port_valid & kind != NONE
  ==>
  begin
    port_valid := true;
    port_kind := kind;
  end;
endruleset;

-- accept, in order, and start the engine
rule "accept"
  port_valid & may_start(port_kind)
==>
begin
  switch port_kind
  case NTT, AUTO:
    if older.active then
      assert !newer.active "a third pass overlaps two others";
    endif;
    if newer.active then
      older := newer;
    endif;
    newer.active := true;
    newer.kind := port_kind;
    newer.id := next_id;
    newer.source := cur;
    newer.dest := 1 - cur;
    newer.expect := logical[logical_cur];
    newer.reads := 0;
    newer.arrived := 0;
    newer.landed := 0;
    compute_running := true;
    compute_pending := compute_pending + 1;
    last_compute := port_kind;
    logical[1 - logical_cur] := next_id;
    logical_cur := 1 - logical_cur;
    next_id := (next_id + 1) % IDS;

  case FILL:
    last_compute := NONE;
    fill.active := true;
    fill.copy := 1 - cur;
    fill.id := next_id;
    fill.issued := 0;
    fill.landed := 0;
    fill_busy := true;
    fill_copy := 1 - cur;
    logical[1 - logical_cur] := next_id;
    logical_cur := 1 - logical_cur;
    next_id := (next_id + 1) % IDS;

  case DRAIN:
    last_compute := NONE;
    drain.active := true;
    drain.copy := cur;
    drain.expect := logical[logical_cur];
    drain.issued := 0;
    drain_busy := true;
    drain_copy := cur;
  endswitch;
  port_valid := false;
  undefine port_kind;
end;

-- compute: the sequencer issues read beats and flips the pointer with the last one
rule "compute read"
  newer.active & newer.reads < ROWS &
  -- the stage schedule places every read after the write-back of its row
  !(older.active & older.dest = newer.source & older.arrived <= newer.reads)
==>
begin
  assert compute_read(newer.source, newer.reads) = newer.expect "compute read returns the data of command order";
  newer.reads := newer.reads + 1;
  if newer.reads = ROWS then
    compute_running := false;
    cur := newer.dest;
  endif;
end;

ruleset later: boolean do
  rule "write-back reaches the bank"
    (later ? newer.active & newer.arrived < newer.reads
           : older.active & older.arrived < ROWS)
  ==>
  begin
    if later then
      newer.arrived := newer.arrived + 1;
    else
      older.arrived := older.arrived + 1;
    endif;
  end;

  rule "write-back reaches the macro"
    (later ? newer.active & newer.landed < newer.arrived & !older.active
           : older.active & older.landed < older.arrived &
             !(newer.active & newer.source = older.dest & newer.reads < ROWS))
  ==>
  begin
    if later then
      macro[newer.dest][newer.landed] := newer.id;
      newer.landed := newer.landed + 1;
      if newer.landed = ROWS then
        clear_pass(newer);
        writes_done := writes_done + 1;
      endif;
    else
      macro[older.dest][older.landed] := older.id;
      older.landed := older.landed + 1;
      if older.landed = ROWS then
        clear_pass(older);
        writes_done := writes_done + 1;
      endif;
    endif;
  end;
endruleset;

-- fill: beats in order, pointer flip when the last write is in the macros
rule "fill beat"
  fill.active & fill.issued < ROWS
==>
begin
  fill.issued := fill.issued + 1;
end;

rule "fill write reaches the macro"
  fill.active & fill.landed < fill.issued
==>
begin
  macro[fill.copy][fill.landed] := fill.id;
  fill.landed := fill.landed + 1;
  if fill.landed = ROWS then
    clear_transfer(fill);
    assert !fill_done "fill done sent twice";
    fill_done := true;
  endif;
end;

-- drain: each beat reads the macro, never the pairing buffer
rule "drain beat"
  drain.active & drain.issued < ROWS
==>
begin
  assert macro[drain.copy][drain.issued] = drain.expect "drain returns the data of command order";
  drain.issued := drain.issued + 1;
  if drain.issued = ROWS then
    clear_transfer(drain);
    assert !drain_done "drain done sent twice";
    drain_done := true;
  endif;
end;

-- sequencer receives
rule "receive writes done"
  writes_done > 0
==>
begin
  assert compute_pending > 0 "writes done without a pass in flight";
  compute_pending := compute_pending - 1;
  writes_done := writes_done - 1;
end;

rule "receive fill done"
  fill_done
==>
begin
  assert fill_busy "fill done without a fill";
  fill_busy := false;
  cur := fill_copy;
  undefine fill_copy;
  fill_done := false;
end;

rule "receive drain done"
  drain_done
==>
begin
  assert drain_busy "drain done without a drain";
  drain_busy := false;
  undefine drain_copy;
  drain_done := false;
end;

-- layout register: takes a new pointer only while nothing runs or waits to land
ruleset value: copy_t do
  rule "layout write"
    value != cur
  ==>
  begin
    if !compute_running & compute_pending = 0 & !fill_busy & !drain_busy then
      cur := value;
      logical_cur := value;
    endif;
  end;
endruleset;

invariant "no two engines use one copy"
  forall c: copy_t do
    readers(c) + writers(c) <= 1 | (chained(c) & readers(c) + writers(c) = 2)
  endforall;

invariant "pointer follows command order when idle"
  (!compute_running & compute_pending = 0 & !fill_busy & !drain_busy & writes_done = 0 & !fill_done & !drain_done) ->
    (cur = logical_cur &
     forall c: copy_t do forall r: row_t do macro[c][r] = logical[c] endforall endforall)

liveness "every command starts" !port_valid;
