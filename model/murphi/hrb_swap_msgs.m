-- Ortalis-HRB swap and lookup messages

const
  -- 0 as specified, 1 drain ends with a stale fill in flight, 2 fill runs ahead of a busy buffer
  FAULT : 0;

  WAYS : 1;
  SLOTS : 2;
  LIST_LENGTH : 3;
  FILL_BUFFERS : 2;
  QUEUE_DEPTH : 1;
  MISS_ENTRIES : 1;
  RET_CREDITS : 1;
  RESETS : 1;

type
  Key : scalarset(2);
  Way : 0..WAYS-1;
  Slot : 0..SLOTS-1;
  Entry : 0..LIST_LENGTH-1;
  EntryCount : 0..LIST_LENGTH;
  FillId : 0..FILL_BUFFERS-1;

  Op : enum { INVALIDATE, WRITE_ROW, VALIDATE, READ_REMAP, READ_COUNT };
  Stage : enum { FETCH, SEND_WRITE_ROW, SEND_VALIDATE, FINISH };
  BufferState : enum { FREE, REQUESTED, FULL };
  MissMode : enum { FLOWING, STALLED };

  RemapWay : record
    valid : boolean;
    key : Key;
    slot : Slot;
  end;
  Bucket : array[Way] of RemapWay;

  Row : record
    low : Key;
    high : Key;
  end;

  ListEntry : record
    way : Way;
    slot : Slot;
    key : Key;
  end;

  FillBuffer : record
    state : BufferState;
    data : Key;
  end;

  Operation : record
    op : Op;
    entry : Entry;
    way : Way;
    slot : Slot;
    key : Key;
    data : Key;
  end;

  ReadData : record
    op : Op;
    way : RemapWay;
  end;

  Occupancy : 0..2;

var
  -- environment
  resets_left : 0..RESETS;
  miss_mode : MissMode;
  in_reset : boolean;
  fresh_fill : array[FillId] of Key;
  stale_fill : array[FillId] of Key;

  -- software
  list : array[Entry] of ListEntry;
  list_count : EntryCount;
  mread_busy : boolean;
  mread_sent : boolean;
  mread_op : Op;
  mread_way : Way;

  -- swap engine
  drain : boolean;
  swap_busy : boolean;
  current : EntryCount;
  next_fill : EntryCount;
  stage : Stage;
  buffers : array[FillId] of FillBuffer;
  outstanding : boolean;
  outstanding_op : Op;

  -- maintenance bus and done
  maint : Operation;
  maint_done : boolean;

  -- bank
  bank_ready : boolean;
  remap : Bucket;
  rows : array[Slot] of Row;
  bank_op : Operation;
  image : Bucket;
  image_held : boolean;
  next_entry : EntryCount;
  read_data : ReadData;

  -- lookups and credits
  lookups : 0..7;
  lane_credits : 0..QUEUE_DEPTH;
  lane_queue : Occupancy;
  bank_misses : Occupancy;
  ret_credits : 0..RET_CREDITS;
  top_misses : Occupancy;
  ret_credit_pulses : 0..RET_CREDITS;

-- queue helpers
procedure push(var used : Occupancy; limit : Occupancy);
begin
  assert used < limit "push into a full queue";
  used := used + 1;
end;

procedure pop(var used : Occupancy);
begin
  assert used > 0 "pop from an empty queue";
  used := used - 1;
end;

procedure empty_way(var way : RemapWay);
begin
  way.valid := false;
  undefine way.key;
  undefine way.slot;
end;

-- software view of the bucket once every listed entry has run
function planned_bucket() : Bucket;
var bucket : Bucket;
begin
  bucket := remap;
  for e : Entry do
    if e < list_count then
      bucket[list[e].way].valid := true;
      bucket[list[e].way].key := list[e].key;
      bucket[list[e].way].slot := list[e].slot;
    end;
  end;
  return bucket;
end;

-- slot rule and single install, both owed by software
function entry_allowed(way : Way; slot : Slot; key : Key) : boolean;
var bucket : Bucket;
begin
  bucket := planned_bucket();
  for w : Way do
    if bucket[w].valid then
      if w != way & bucket[w].slot = slot | bucket[w].key = key then
        return false;
      end;
    end;
  end;
  return true;
end;

function fills_in_flight() : boolean;
begin
  for id : FillId do
    if !isundefined(fresh_fill[id]) | !isundefined(stale_fill[id]) then
      return true;
    end;
  end;
  return false;
end;

function stale_in_flight() : boolean;
begin
  for id : FillId do
    if !isundefined(stale_fill[id]) then
      return true;
    end;
  end;
  return false;
end;

function idle_for_ops() : boolean;
begin
  return !in_reset & bank_ready & isundefined(maint.op) & !outstanding;
end;

procedure clear_core();
begin
  -- keep rows and remap, which the macros hold through reset
  list_count := 0;
  undefine list;
  mread_busy := false;
  mread_sent := false;
  undefine mread_op;
  undefine mread_way;
  swap_busy := false;
  current := 0;
  next_fill := 0;
  stage := FETCH;
  for id : FillId do
    buffers[id].state := FREE;
    undefine buffers[id].data;
  end;
  outstanding := false;
  undefine outstanding_op;
  undefine maint;
  maint_done := false;
  bank_ready := false;
  undefine bank_op;
  undefine image;
  image_held := false;
  next_entry := 0;
  undefine read_data;
  lookups := 0;
  lane_credits := QUEUE_DEPTH;
  lane_queue := 0;
  bank_misses := 0;
  ret_credits := RET_CREDITS;
  top_misses := 0;
  ret_credit_pulses := 0;
end;

-- power up with a reset budget and a miss port that flows or stalls
-- Each start has a twin that never resets or stalls, so liveness is checked without either.
ruleset budget : 0..RESETS; may_stall : boolean do
  startstate "power up"
    resets_left := budget;
    miss_mode := (may_stall ? STALLED : FLOWING);
    in_reset := false;
    undefine fresh_fill;
    undefine stale_fill;
    drain := true;
    clear_core();
    for w : Way do
      empty_way(remap[w]);
    end;
    undefine rows;
  endstartstate;
endruleset;

-- core reset
rule "rst_n asserted"
  !in_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  in_reset := true;
  drain := false;
  for id : FillId do
    if !isundefined(fresh_fill[id]) then
      assert isundefined(stale_fill[id]) "two stale fills on one ID";
      stale_fill[id] := fresh_fill[id];
      undefine fresh_fill[id];
    end;
  end;
  clear_core();
endrule;

rule "rst_n released"
  in_reset
==>
begin
  in_reset := false;
  drain := true;
endrule;

rule "bank sweeps its tables"
  !in_reset & !bank_ready
==>
begin
  for w : Way do
    empty_way(remap[w]);
  end;
  bank_ready := true;
endrule;

-- The drain outlasts the fill bound, which the model states as no stale fill left.
rule "FILL_DRAIN ends"
  drain & !in_reset & (FAULT = 1 | !stale_in_flight())
==>
begin
  drain := false;
endrule;

-- software writes a list
ruleset way : Way; slot : Slot; key : Key do
  rule "software writes an entry"
    !in_reset & bank_ready & !swap_busy & list_count < LIST_LENGTH & entry_allowed(way, slot, key)
  ==>
  begin
    list[list_count].way := way;
    list[list_count].slot := slot;
    list[list_count].key := key;
    list_count := list_count + 1;
  endrule;
endruleset;

rule "software starts the list"
  !in_reset & !swap_busy & list_count > 0
==>
begin
  swap_busy := true;
  current := 0;
  next_fill := 0;
  stage := FETCH;
  next_entry := 0;
endrule;

ruleset op : Op; way : Way do
  rule "software writes MREAD_CMD"
    !in_reset & !mread_busy & (op = READ_REMAP | op = READ_COUNT & way = 0)
  ==>
  begin
    mread_busy := true;
    mread_sent := false;
    mread_op := op;
    mread_way := way;
  endrule;
endruleset;

-- swap engine
rule "fill request"
  swap_busy & !in_reset & !drain & next_fill < list_count
  & (FAULT = 2 | next_fill < current + FILL_BUFFERS)
  & (FAULT != 2 | buffers[next_fill % FILL_BUFFERS].state != REQUESTED)
==>
var id : FillId;
begin
  id := next_fill % FILL_BUFFERS;
  if FAULT != 2 then
    assert buffers[id].state = FREE "fill request into a busy buffer";
  end;
  buffers[id].state := REQUESTED;
  undefine buffers[id].data;
  assert isundefined(fresh_fill[id]) "second request on one fill ID";
  fresh_fill[id] := list[next_fill].key;
  next_fill := next_fill + 1;
endrule;

ruleset id : FillId; stale : boolean do
  rule "fill returns"
    !in_reset & (stale & !isundefined(stale_fill[id]) | !stale & !isundefined(fresh_fill[id]))
  ==>
  var data : Key;
  begin
    if stale then
      data := stale_fill[id];
      undefine stale_fill[id];
    else
      data := fresh_fill[id];
      undefine fresh_fill[id];
    end;
    if !drain & buffers[id].state = REQUESTED then
      buffers[id].state := FULL;
      buffers[id].data := data;
    end;
  endrule;
endruleset;

rule "engine sends INVALIDATE"
  swap_busy & idle_for_ops() & stage = FETCH & current < list_count
  & buffers[current % FILL_BUFFERS].state = FULL
==>
begin
  maint.op := INVALIDATE;
  maint.entry := current;
  maint.way := list[current].way;
  outstanding := true;
  outstanding_op := INVALIDATE;
  stage := SEND_WRITE_ROW;
endrule;

rule "engine sends WRITE_ROW"
  swap_busy & idle_for_ops() & stage = SEND_WRITE_ROW
==>
begin
  assert buffers[current % FILL_BUFFERS].state = FULL "WRITE_ROW from a fill buffer that is not full";
  maint.op := WRITE_ROW;
  maint.entry := current;
  maint.slot := list[current].slot;
  maint.data := buffers[current % FILL_BUFFERS].data;
  outstanding := true;
  outstanding_op := WRITE_ROW;
  stage := SEND_VALIDATE;
endrule;

rule "engine sends VALIDATE"
  swap_busy & idle_for_ops() & stage = SEND_VALIDATE
==>
begin
  maint.op := VALIDATE;
  maint.entry := current;
  maint.way := list[current].way;
  maint.slot := list[current].slot;
  maint.key := list[current].key;
  outstanding := true;
  outstanding_op := VALIDATE;
  stage := FINISH;
endrule;

rule "engine sends a maintenance read"
  mread_busy & !mread_sent & idle_for_ops()
==>
begin
  maint.op := mread_op;
  if mread_op = READ_REMAP then
    maint.way := mread_way;
  else
    maint.slot := 0;
  end;
  outstanding := true;
  outstanding_op := mread_op;
  mread_sent := true;
endrule;

rule "maint_done reaches the engine"
  maint_done
==>
begin
  maint_done := false;
  assert outstanding "maint_done with no operation outstanding";
  outstanding := false;
  if outstanding_op = VALIDATE then
    assert stage = FINISH "VALIDATE finished out of turn";
    buffers[current % FILL_BUFFERS].state := FREE;
    undefine buffers[current % FILL_BUFFERS].data;
    current := current + 1;
    stage := FETCH;
    if current = list_count then
      swap_busy := false;
      list_count := 0;
      undefine list;
      current := 0;
      next_fill := 0;
    end;
  end;
  undefine outstanding_op;
endrule;

-- The arbiter delay before a slot is left out, since probes are atomic here.
procedure check_operation();
begin
  assert bank_ready "operation while the bank is not ready";
  assert isundefined(bank_op.op) "second operation outstanding in the bank";
  switch maint.op
  case INVALIDATE:
    assert !image_held "INVALIDATE while an image is held";
    assert maint.entry = next_entry "swap out of list order";
  case WRITE_ROW:
    assert image_held "WRITE_ROW before INVALIDATE";
    assert maint.entry = next_entry "WRITE_ROW of another entry";
  case VALIDATE:
    assert image_held "VALIDATE with no image";
    assert maint.entry = next_entry "VALIDATE of another entry";
  else
    assert isundefined(read_data.op) "read data register busy";
  endswitch;
end;

rule "INVALIDATE read slot"
  !isundefined(maint.op) & maint.op = INVALIDATE
==>
begin
  check_operation();
  image := remap;
  image_held := true;
  bank_op := maint;
  undefine maint;
endrule;

rule "INVALIDATE write slot"
  !isundefined(bank_op.op)
==>
begin
  empty_way(image[bank_op.way]);
  remap := image;
  undefine bank_op;
  maint_done := true;
endrule;

rule "WRITE_ROW slot"
  !isundefined(maint.op) & maint.op = WRITE_ROW
==>
begin
  check_operation();
  for w : Way do
    if remap[w].valid then
      assert remap[w].slot != maint.slot "WRITE_ROW into a slot that a valid way maps";
    end;
  end;
  rows[maint.slot].low := maint.data;
  rows[maint.slot].high := maint.data;
  undefine maint;
  maint_done := true;
endrule;

rule "VALIDATE slot"
  !isundefined(maint.op) & maint.op = VALIDATE
==>
begin
  check_operation();
  image[maint.way].valid := true;
  image[maint.way].key := maint.key;
  image[maint.way].slot := maint.slot;
  remap := image;
  undefine image;
  image_held := false;
  next_entry := next_entry + 1;
  undefine maint;
  maint_done := true;
endrule;

-- Read data returns with maint_done, in its own place on the return bus, with no credit.
rule "maintenance read slot"
  !isundefined(maint.op) & (maint.op = READ_REMAP | maint.op = READ_COUNT)
==>
begin
  check_operation();
  read_data.op := maint.op;
  if maint.op = READ_REMAP then
    read_data.way := remap[maint.way];
  end;
  undefine maint;
endrule;

rule "read data and maint_done reach the top"
  !isundefined(read_data.op)
==>
begin
  assert mread_busy & mread_sent "read data with no read outstanding";
  assert read_data.op = mread_op "read data of another kind";
  assert outstanding "maint_done with no operation outstanding";
  outstanding := false;
  undefine outstanding_op;
  undefine read_data;
  mread_busy := false;
  mread_sent := false;
  undefine mread_op;
  undefine mread_way;
endrule;

-- lane and bank queue
-- The request bus is a fixed delay, so a request enters the lane queue when it is sent.
rule "lane presents a key"
  !in_reset & bank_ready & lane_credits > 0
==>
begin
  lane_credits := lane_credits - 1;
  push(lane_queue, QUEUE_DEPTH);
  lookups := lookups + 1;
endrule;

-- A queued key matters only when it is probed, so the key is chosen here.
-- The arbiter admits a probe only with a free miss entry.
ruleset key : Key do
  rule "probe"
    lane_queue > 0 & bank_misses < MISS_ENTRIES
  ==>
  var hit : boolean;
  var slot : Slot;
  begin
    pop(lane_queue);
    assert lane_credits < QUEUE_DEPTH "lane credit above the queue depth";
    lane_credits := lane_credits + 1;

    hit := false;
    for w : Way do
      if !hit & remap[w].valid then
        if remap[w].key = key then
          hit := true;
          slot := remap[w].slot;
        end;
      end;
    end;

    if hit then
      assert !isundefined(rows[slot].low) & !isundefined(rows[slot].high) "hit on a slot never written";
      assert rows[slot].low = rows[slot].high "hit returns a mixed row";
      assert rows[slot].low = key "hit returns the row of another key";
      lookups := lookups - 1;
    else
      push(bank_misses, MISS_ENTRIES);
    end;
  endrule;
endruleset;

-- return path of misses
rule "miss leaves the bank"
  bank_misses > 0 & ret_credits > 0 & isundefined(read_data.op)
==>
begin
  pop(bank_misses);
  push(top_misses, RET_CREDITS);
  ret_credits := ret_credits - 1;
endrule;

rule "miss port accepts"
  top_misses > 0 & miss_mode != STALLED
==>
begin
  pop(top_misses);
  lookups := lookups - 1;
  assert ret_credit_pulses < RET_CREDITS "return credit pulses above the credit count";
  ret_credit_pulses := ret_credit_pulses + 1;
endrule;

rule "return credit reaches the bank"
  ret_credit_pulses > 0
==>
begin
  ret_credit_pulses := ret_credit_pulses - 1;
  assert ret_credits < RET_CREDITS "return credit above its count";
  ret_credits := ret_credits + 1;
endrule;

-- progress
function quiet() : boolean;
begin
  return !swap_busy & !mread_busy & !fills_in_flight()
       & !outstanding & isundefined(maint.op) & isundefined(bank_op.op)
       & (miss_mode = STALLED | lookups = 0);
end;

-- Misses that cannot leave must not hold up swaps or maintenance reads.
liveness "every lookup, fill, swap and read finishes"
  quiet();

invariant "lookups counted"
  lookups = lane_queue + bank_misses + top_misses;

invariant "lane credits conserved"
  in_reset | lane_credits + lane_queue = QUEUE_DEPTH;

invariant "return credits conserved"
  in_reset | ret_credits + top_misses + ret_credit_pulses = RET_CREDITS;
