-- Pairing buffer, macro port and sequencer gate of one bank, cycle by cycle

const
  HALF: 6;
  ROWS: 2 * HALF;
  DEPTH: 4;
  LATENCY_MAX: 4;

  -- tightest bounds that hold: a command waits out one pass and the drain of
  -- its writes, a half waits for a partner up to one pass and the latency away
  WAIT_LIMIT: ROWS + LATENCY_MAX + 5;
  AGE_LIMIT: ROWS + LATENCY_MAX - 1;

type
  copy_t: 0..1;
  row_t: 0..ROWS-1;
  tag_t: 0..3;
  slot_t: 1..DEPTH;
  count_t: 0..DEPTH;
  late_t: 0..ROWS+DEPTH+LATENCY_MAX+1;
  age_t: 0..AGE_LIMIT;

  -- NONE is the fill before the first pass, or no command offered
  kind_t: enum { NONE, FORWARD, INVERSE, AUTO_SAME, AUTO_LATE, AUTO_EARLY };

  -- a written half is named by its pass and the place it was meant for
  value_t: record
    tag: tag_t;
    row: row_t;
    high: boolean;
  end;

  word_t: record
    lo: value_t;
    hi: value_t;
  end;

  half_t: record
    valid: boolean;
    value: value_t;
  end;

  entry_t: record
    copy: copy_t;
    row: row_t;
    lo: half_t;
    hi: half_t;
    age: age_t;
  end;

  buffer_t: array [slot_t] of entry_t;

  read_t: record
    valid: boolean;
    tag: tag_t;
    kind: kind_t;
    beat: row_t;
    row: row_t;
  end;

  flight_t: record
    tag: tag_t;
    kind: kind_t;
    beat: row_t;
    age: 0..LATENCY_MAX;
  end;

  arrival_t: record
    valid: boolean;
    tag: tag_t;
    lo_row: row_t;
    hi_row: row_t;
  end;

var
  -- bank strap: 0 north, 1 south
  side: 0..1;

  -- macros, and the last value generated for every half
  macro: array [copy_t] of array [row_t] of word_t;
  latest: array [copy_t] of array [row_t] of word_t;

  -- pairing buffer, oldest entry first
  used: count_t;
  buffer: buffer_t;

  -- bank input registers and the registered busy flag
  read_in: read_t;
  write_in: arrival_t;
  pair_busy: boolean;

  -- butterfly array, beats in order
  pending: 0..LATENCY_MAX+1;
  flight: array [1..LATENCY_MAX+1] of flight_t;

  -- sequencer
  running: boolean;
  run_tag: tag_t;
  run_kind: kind_t;
  run_beat: row_t;
  last_tag: tag_t;
  last_kind: kind_t;
  late: late_t;
  seq_ready: boolean;
  port_valid: boolean;
  port_kind: kind_t;
  waited: 0..WAIT_LIMIT;

-- pass s reads copy (s+1) mod 2 and writes copy s mod 2
function source_of(tag: tag_t): copy_t;
begin
  return (tag + 1) % 2;
end;

function dest_of(tag: tag_t): copy_t;
begin
  return tag % 2;
end;

-- forward stages write rows in order and read the two halves interleaved,
-- inverse stages the transpose
function interleaved(beat: row_t): row_t;
begin
  return (beat % 2 = side) ? beat / 2 : HALF + beat / 2;
end;

function read_row_of(kind: kind_t; beat: row_t): row_t;
begin
  return (kind = FORWARD) ? interleaved(beat) : beat;
end;

function lo_row_of(kind: kind_t; beat: row_t): row_t;
begin
  return (kind = INVERSE) ? interleaved(beat) : beat;
end;

function hi_row_of(kind: kind_t; beat: row_t): row_t;
begin
  switch kind
  case INVERSE:
    return interleaved(beat);
  case AUTO_LATE:
    return (beat + ROWS - 1) % ROWS;
  case AUTO_EARLY:
    return (beat + 1) % ROWS;
  else
    return beat;
  endswitch;
end;

function is_ntt(kind: kind_t): boolean;
begin
  return kind = FORWARD | kind = INVERSE;
end;

-- exact gate, one cycle ahead of the accept because seq_ready is a register
function may_start(kind: kind_t): boolean;
begin
  if is_ntt(kind) & is_ntt(last_kind) then
    return (!running | run_beat = ROWS - 1) & late <= DEPTH;
  else
    return !running & late = 0 & !pair_busy;
  endif;
end;

function find(copy: copy_t; row: row_t): 0..DEPTH;
begin
  for i: slot_t do
    if i <= used then
      if buffer[i].copy = copy & buffer[i].row = row then
        return i;
      endif;
    endif;
  endfor;
  return 0;
end;

function complete(i: slot_t): boolean;
begin
  return buffer[i].lo.valid & buffer[i].hi.valid;
end;

function waiting(): count_t;
var
  count: count_t;
begin
  count := 0;
  for i: slot_t do
    if i <= used then
      if !complete(i) then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function pending_writes(c: copy_t; r: row_t; high: boolean): 0..DEPTH+1;
var
  count: 0..DEPTH+1;
begin
  count := 0;
  for i: slot_t do
    if i <= used then
      if buffer[i].copy = c & buffer[i].row = r & (high ? buffer[i].hi.valid : buffer[i].lo.valid) then
        count := count + 1;
      endif;
    endif;
  endfor;
  if write_in.valid then
    if dest_of(write_in.tag) = c & (high ? write_in.hi_row : write_in.lo_row) = r then
      count := count + 1;
    endif;
  endif;
  return count;
end;

procedure write_macro(copy: copy_t; row: row_t; lo: half_t; hi: half_t);
begin
  assert lo.valid & hi.valid "only complete words reach the macro";
  macro[copy][row].lo := lo.value;
  macro[copy][row].hi := hi.value;
end;

ruleset strap: 0..1 do
startstate "reset"
begin
  side := strap;

  -- copy A holds filled data, copy B the stale data of an older pass
  for c: copy_t do
    for r: row_t do
      macro[c][r].lo.tag := (c = 0) ? 0 : 3;
      macro[c][r].lo.row := r;
      macro[c][r].lo.high := false;
      macro[c][r].hi := macro[c][r].lo;
      macro[c][r].hi.high := true;
    endfor;
  endfor;
  latest := macro;

  used := 0;
  undefine buffer;
  undefine read_in;
  read_in.valid := false;
  undefine write_in;
  write_in.valid := false;
  pair_busy := false;

  pending := 0;
  undefine flight;

  running := false;
  undefine run_tag;
  undefine run_kind;
  undefine run_beat;
  last_tag := 0;
  last_kind := NONE;
  late := 0;
  seq_ready := false;
  port_valid := false;
  undefine port_kind;
  waited := 0;
end;
endruleset;

-- one clock cycle: offer is the command the sender puts on the port (NONE for
-- none), give says whether the butterfly returns its oldest beat now
ruleset offer: kind_t; give: boolean do
rule "cycle"
  (offer = NONE | !port_valid | seq_ready) &
  (give -> (pending > 0 | read_in.valid)) &
  (!give -> !(pending > 0 & flight[1].age = LATENCY_MAX))
==>
var
  accept: boolean;
  ready_next: boolean;
  source: copy_t;
  target: copy_t;
  forwarded: 0..DEPTH;
  data: word_t;
  leaving: array [slot_t] of boolean;
  merged: array [slot_t] of boolean;
  direct: boolean;
  placed: 0..2;
  place_lo: half_t;
  place_hi: half_t;
  lo_match: 0..DEPTH;
  hi_match: 0..DEPTH;
  oldest: 0..DEPTH;
  lo_half: half_t;
  hi_half: half_t;
  none: half_t;
  count: count_t;
  next: buffer_t;
  head: flight_t;
  next_write: arrival_t;
  next_busy: boolean;
begin
  -- handshake and gate, from the registers at the start of the cycle
  accept := port_valid & seq_ready;
  ready_next := port_valid & !accept & may_start(port_kind);
  next_busy := used > 0 | write_in.valid;

  for i: slot_t do
    leaving[i] := false;
  endfor;
  none.valid := false;
  undefine none.value;
  undefine source;
  undefine target;
  undefine lo_half;
  undefine hi_half;
  if write_in.valid then
    target := dest_of(write_in.tag);
    lo_half.valid := true;
    lo_half.value.tag := write_in.tag;
    lo_half.value.row := write_in.lo_row;
    lo_half.value.high := false;
    hi_half.valid := true;
    hi_half.value.tag := write_in.tag;
    hi_half.value.row := write_in.hi_row;
    hi_half.value.high := true;
  endif;

  -- compute read, forwarded from a complete entry of its row
  if read_in.valid then
    source := source_of(read_in.tag);
    forwarded := find(source, read_in.row);
    if forwarded > 0 & complete(forwarded) then
      data.lo := buffer[forwarded].lo.value;
      data.hi := buffer[forwarded].hi.value;
      write_macro(source, read_in.row, buffer[forwarded].lo, buffer[forwarded].hi);
      leaving[forwarded] := true;
    else
      data := macro[source][read_in.row];
    endif;
    assert data = latest[source][read_in.row] &
           data.lo.tag = (read_in.tag + 3) % 4 & data.hi.tag = (read_in.tag + 3) % 4
      "read returns the last value written";
  endif;

  -- one buffer write a cycle: the oldest complete entry whose macro is free
  oldest := 0;
  for i: slot_t do
    if oldest = 0 & i <= used then
      if complete(i) & !(read_in.valid & buffer[i].copy = source) then
        oldest := i;
      endif;
    endif;
  endfor;
  if oldest > 0 then
    write_macro(buffer[oldest].copy, buffer[oldest].row, buffer[oldest].lo, buffer[oldest].hi);
    leaving[oldest] := true;
  endif;

  -- complete arriving word straight to a free macro with no complete entry
  direct := false;
  if write_in.valid & write_in.lo_row = write_in.hi_row then
    direct := find(target, write_in.lo_row) = 0 & !(read_in.valid & target = source);
    for i: slot_t do
      if i <= used then
        if buffer[i].copy = target & complete(i) then
          direct := false;
        endif;
      endif;
    endfor;
    if direct then
      write_macro(target, write_in.lo_row, lo_half, hi_half);
    endif;
  endif;

  -- merge on copy and row, the newer half replacing a held one. An entry that
  -- leaves in this cycle and takes a merge stays in the buffer.
  for i: slot_t do
    merged[i] := false;
  endfor;
  next := buffer;
  placed := 0;
  undefine place_lo;
  undefine place_hi;
  place_lo.valid := false;
  place_hi.valid := false;
  if write_in.valid & !direct then
    lo_match := find(target, write_in.lo_row);
    hi_match := find(target, write_in.hi_row);
    if lo_match > 0 then
      next[lo_match].lo := lo_half;
      merged[lo_match] := true;
    else
      placed := placed + 1;
      place_lo.valid := true;
    endif;
    if hi_match > 0 then
      next[hi_match].hi := hi_half;
      merged[hi_match] := true;
    elsif write_in.lo_row != write_in.hi_row then
      placed := placed + 1;
      place_hi.valid := true;
    endif;
  endif;

  -- an entry freed in this cycle takes a new one only in the next
  assert used + placed <= DEPTH "insertion finds a free entry";

  -- next buffer in placement order, the low half's entry first. A kept entry
  -- that was written restarts its age, since its older halves are in the macro.
  count := 0;
  undefine buffer;
  for i: slot_t do
    if i <= used then
      if !leaving[i] | merged[i] then
        assert next[i].age < AGE_LIMIT "every held write reaches the macro";
        count := count + 1;
        buffer[count] := next[i];
        if leaving[i] then
          buffer[count].age := 0;
        else
          buffer[count].age := next[i].age + 1;
        endif;
      endif;
    endif;
  endfor;
  if place_lo.valid then
    count := count + 1;
    buffer[count].copy := target;
    buffer[count].row := write_in.lo_row;
    buffer[count].lo := lo_half;
    buffer[count].hi := none;
    if write_in.lo_row = write_in.hi_row then
      buffer[count].hi := hi_half;
    endif;
    buffer[count].age := 0;
  endif;
  if place_hi.valid then
    count := count + 1;
    buffer[count].copy := target;
    buffer[count].row := write_in.hi_row;
    buffer[count].lo := none;
    buffer[count].hi := hi_half;
    buffer[count].age := 0;
  endif;

  -- butterfly: take this cycle's read, return the oldest beat if told to
  if read_in.valid then
    pending := pending + 1;
    flight[pending].tag := read_in.tag;
    flight[pending].kind := read_in.kind;
    flight[pending].beat := read_in.beat;
    flight[pending].age := 0;
  endif;

  undefine next_write;
  next_write.valid := false;
  if give then
    head := flight[1];
    for i := 1 to LATENCY_MAX do
      flight[i] := flight[i + 1];
    endfor;
    undefine flight[LATENCY_MAX + 1];
    pending := pending - 1;
    next_write.valid := true;
    next_write.tag := head.tag;
    next_write.lo_row := lo_row_of(head.kind, head.beat);
    next_write.hi_row := hi_row_of(head.kind, head.beat);
    latest[dest_of(head.tag)][next_write.lo_row].lo.tag := head.tag;
    latest[dest_of(head.tag)][next_write.hi_row].hi.tag := head.tag;
    late := late - 1;
  endif;

  for i := 1 to LATENCY_MAX + 1 do
    if i <= pending then
      flight[i].age := flight[i].age + 1;
    endif;
  endfor;

  -- sequencer: start a pass, issue its next read beat
  if accept then
    assert !running "a pass starts after the last read of the one before";
    running := true;
    run_tag := (last_tag + 1) % 4;
    run_kind := port_kind;
    run_beat := 0;
    last_tag := run_tag;
    last_kind := port_kind;
    late := late + ROWS;
  endif;

  undefine read_in;
  read_in.valid := false;
  if running then
    read_in.valid := true;
    read_in.tag := run_tag;
    read_in.kind := run_kind;
    read_in.beat := run_beat;
    read_in.row := read_row_of(run_kind, run_beat);
    if run_beat = ROWS - 1 then
      running := false;
      undefine run_tag;
      undefine run_kind;
      undefine run_beat;
    else
      run_beat := run_beat + 1;
    endif;
  endif;

  -- command port
  if accept then
    seq_ready := false;
    port_valid := false;
    undefine port_kind;
    waited := 0;
  elsif port_valid then
    seq_ready := ready_next;
    assert waited < WAIT_LIMIT "every pass eventually starts";
    waited := waited + 1;
  endif;
  if !port_valid & offer != NONE then
    port_valid := true;
    port_kind := offer;
  endif;

  used := count;
  write_in := next_write;
  pair_busy := next_busy;
end;
endruleset;

-- a half that settles to anything but the last value generated was lost or overtaken
invariant "no write lost and a newer write wins"
  forall c: copy_t do forall r: row_t do
    (macro[c][r].lo != latest[c][r].lo -> pending_writes(c, r, false) > 0) &
    (macro[c][r].hi != latest[c][r].hi -> pending_writes(c, r, true) > 0)
  endforall endforall;

invariant "one pending write per half"
  forall c: copy_t do forall r: row_t do
    pending_writes(c, r, false) <= 1 & pending_writes(c, r, true) <= 1
  endforall endforall;

invariant "one entry per row"
  forall i: slot_t do forall j: slot_t do
    (i < j & j <= used) -> !(buffer[i].copy = buffer[j].copy & buffer[i].row = buffer[j].row)
  endforall endforall;

cover "buffer full" used = DEPTH;
cover "back to back" seq_ready & port_valid & is_ntt(port_kind) & read_in.valid & read_in.beat = ROWS - 1;
cover "forwarding" read_in.valid & find(source_of(read_in.tag), read_in.row) > 0;
cover "two halves wait" waiting() >= 2;
