-- Ortalis-HRB bank pipeline

const
  -- 0 as specified, 1 INVALIDATE done before its write, 2 hit counter without forwarding
  FAULT : 0;

  WAYS : 2;
  SLOTS : 3;
  COUNT_MAX : 2;
  MISS_ENTRIES : 2;

type
  Key : scalarset(3);
  Way : 0..WAYS-1;
  Slot : 0..SLOTS-1;
  Count : 0..COUNT_MAX;
  Word : array[Slot] of Count;

  Kind : enum { IDLE, PROBE, INVALIDATE_READ, INVALIDATE_WRITE, WRITE_ROW, VALIDATE, READ_REMAP, READ_COUNT };
  Next : enum { SEND_INVALIDATE, SEND_WRITE_ROW, SEND_VALIDATE };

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

  -- operation held by the maintenance unit
  Operation : record
    kind : Kind;
    issued : boolean;
    way : Way;
    slot : Slot;
    key : Key;
  end;

  -- probe or maintenance slot in flight
  Stage : record
    kind : Kind;
    key : Key;
    hit : boolean;
    way : Way;
    slot : Slot;
    row : Row;
    word : Word;
    expected : Word;
    remap : RemapWay;
  end;

  Entry : record
    way : Way;
    slot : Slot;
    key : Key;
  end;

var
  -- macros
  remap : Bucket;
  rows : array[Slot] of Row;
  counts : Word;

  -- pipeline after E3 and after E4
  e3 : Stage;
  e4 : Stage;

  -- hit counter forwarding
  kept_valid : boolean;
  kept : Word;

  -- maintenance unit
  operation : Operation;
  image : Bucket;
  image_held : boolean;
  posted_write : boolean;
  posted_way : Way;
  maint_done : boolean;

  -- return FIFO
  misses : 0..MISS_ENTRIES;

  -- swap engine
  entry : Entry;
  next : Next;
  awaiting : boolean;

  -- what software has installed, and the counts it should read
  resident : Bucket;
  expected : Word;

procedure empty_way(var way : RemapWay);
begin
  way.valid := false;
  undefine way.key;
  undefine way.slot;
end;

procedure saturate_increment(var count : Count);
begin
  if count < COUNT_MAX then
    count := count + 1;
  end;
end;

-- With one word, the kept word equals the macro word after its last write, so
-- every read may take it, and a read on the edge of that write must.
function forward(word : Word) : Word;
begin
  if FAULT != 2 & kept_valid then
    return kept;
  end;
  return word;
end;

function pipeline_empty() : boolean;
begin
  return isundefined(e3.kind) & isundefined(e4.kind);
end;

-- slot rule and single install, both owed by software
function entry_allowed(way : Way; slot : Slot; key : Key) : boolean;
begin
  for w : Way do
    if resident[w].valid then
      if w != way & resident[w].slot = slot | resident[w].key = key then
        return false;
      end;
    end;
  end;
  return true;
end;

-- one clock edge
procedure clock(choice : Kind; take_posted : boolean);
var word_read : Word;
var row_read : Row;
var bucket_read : RemapWay;
var word : Word;
begin
  -- sample the macros before this edge's writes
  word_read := counts;
  if !isundefined(e3.kind) then
    if e3.kind = PROBE & e3.hit then
      row_read := rows[e3.slot];
    end;
  end;

  -- E5 of the slot in e4
  if !isundefined(e4.kind) then
    switch e4.kind
    case PROBE:
      if e4.hit then
        assert !isundefined(e4.row.low) & !isundefined(e4.row.high) "hit on a slot never written";
        assert e4.row.low = e4.row.high "hit returns a mixed row";
        assert e4.row.low = e4.key "hit returns the row of another key";
        word := forward(e4.word);
        saturate_increment(word[e4.slot]);
        counts[e4.slot] := word[e4.slot];
        kept := word;
        kept_valid := true;
      end;
    case VALIDATE:
      word := forward(e4.word);
      word[e4.slot] := 0;
      counts[e4.slot] := 0;
      kept := word;
      kept_valid := true;
      maint_done := true;
      undefine operation;
    case READ_COUNT:
      word := forward(e4.word);
      assert word = e4.expected "READ_COUNT differs from the hits chosen before it";
      maint_done := true;
      undefine operation;
    else
      error "unexpected slot at E5";
    endswitch;
    undefine e4;
  end;

  -- E4 of the slot in e3
  if !isundefined(e3.kind) then
    e4 := e3;
    undefine e4.remap;
    switch e3.kind
    case PROBE:
      if e3.hit then
        e4.row := row_read;
        e4.word := word_read;
      else
        assert misses < MISS_ENTRIES "miss with no free entry";
        misses := misses + 1;
        undefine e4;
      end;
    case INVALIDATE_READ:
      image := remap;
      image_held := true;
      if FAULT = 1 then
        posted_write := true;
        posted_way := operation.way;
        undefine operation;
        maint_done := true;
      else
        operation.kind := INVALIDATE_WRITE;
        operation.issued := false;
      end;
      undefine e4;
    case INVALIDATE_WRITE:
      undefine e4;
    case WRITE_ROW:
      rows[e3.slot].low := e3.key;
      rows[e3.slot].high := e3.key;
      maint_done := true;
      undefine operation;
      undefine e4;
    case VALIDATE:
      e4.word := word_read;
    case READ_REMAP:
      assert e3.remap.valid = resident[e3.way].valid "READ_REMAP differs from the installed way";
      if e3.remap.valid then
        assert e3.remap.key = resident[e3.way].key & e3.remap.slot = resident[e3.way].slot "READ_REMAP differs from the installed way";
      end;
      maint_done := true;
      undefine operation;
      undefine e4;
    case READ_COUNT:
      e4.word := word_read;
    else
      error "unexpected slot at E4";
    endswitch;
    undefine e3;
  end;

  -- E3 of the slot chosen now
  switch choice
  case INVALIDATE_READ:
    e3.kind := INVALIDATE_READ;
    operation.issued := true;
  case INVALIDATE_WRITE:
    if take_posted then
      empty_way(image[posted_way]);
      remap := image;
      empty_way(resident[posted_way]);
      posted_write := false;
      undefine posted_way;
    else
      empty_way(image[operation.way]);
      remap := image;
      empty_way(resident[operation.way]);
      maint_done := true;
      undefine operation;
    end;
    e3.kind := INVALIDATE_WRITE;
  case WRITE_ROW:
    e3.kind := WRITE_ROW;
    e3.slot := operation.slot;
    e3.key := operation.key;
    operation.issued := true;
  case VALIDATE:
    image[operation.way].valid := true;
    image[operation.way].key := operation.key;
    image[operation.way].slot := operation.slot;
    remap := image;
    undefine image;
    image_held := false;
    resident[operation.way] := remap[operation.way];
    expected[operation.slot] := 0;
    e3.kind := VALIDATE;
    e3.slot := operation.slot;
    operation.issued := true;
  case READ_REMAP:
    e3.kind := READ_REMAP;
    e3.way := operation.way;
    e3.remap := remap[operation.way];
    operation.issued := true;
  case READ_COUNT:
    e3.kind := READ_COUNT;
    e3.expected := expected;
    operation.issued := true;
  else
  endswitch;
end;

-- tag compare at E3, after the edge's other work, which never writes the remap macro
procedure probe(key : Key);
var hit : boolean;
var slot : Slot;
var installed : boolean;
begin
  hit := false;
  for w : Way do
    if !hit & remap[w].valid then
      if remap[w].key = key then
        hit := true;
        slot := remap[w].slot;
      end;
    end;
  end;

  installed := false;
  for w : Way do
    if resident[w].valid then
      if resident[w].key = key then
        installed := true;
        assert hit & resident[w].slot = slot "hit or miss differs from the installed keys";
      end;
    end;
  end;
  assert installed | !hit "hit on a key not installed";

  e3.kind := PROBE;
  e3.key := key;
  e3.hit := hit;
  if hit then
    e3.slot := slot;
    saturate_increment(expected[slot]);
  end;
end;

function reserved() : 0..1;
begin
  if !isundefined(e3.kind) then
    if e3.kind = PROBE then
      return 1;
    end;
  end;
  return 0;
end;

startstate
  for w : Way do
    empty_way(remap[w]);
    empty_way(resident[w]);
  end;
  undefine rows;
  for s : Slot do
    counts[s] := 0;
    expected[s] := 0;
  end;
  undefine e3;
  undefine e4;
  kept_valid := false;
  undefine kept;
  undefine operation;
  undefine image;
  image_held := false;
  posted_write := false;
  undefine posted_way;
  maint_done := false;
  misses := 0;
  undefine entry;
  undefine next;
  awaiting := false;
endstartstate;

-- clock edges
-- The arbiter admits a probe only while a miss entry is free of misses and reservations.
ruleset key : Key do
  rule "edge with a probe"
    misses + reserved() < MISS_ENTRIES
  ==>
  begin
    clock(IDLE, false);
    probe(key);
  endrule;
endruleset;

-- A posted INVALIDATE write still goes ahead of VALIDATE, which writes the same image.
rule "edge with the maintenance slot"
  !isundefined(operation.kind) & !operation.issued & !(posted_write & operation.kind = VALIDATE)
==>
begin
  clock(operation.kind, false);
endrule;

rule "edge with the posted INVALIDATE write"
  posted_write
==>
begin
  clock(INVALIDATE_WRITE, true);
endrule;

rule "idle edge"
  !pipeline_empty()
==>
begin
  clock(IDLE, false);
endrule;

rule "return credit frees a miss entry"
  misses > 0
==>
begin
  misses := misses - 1;
endrule;

-- swap engine and software
ruleset way : Way; slot : Slot; key : Key do
  rule "software starts a swap"
    isundefined(entry.way) & !awaiting & !maint_done & entry_allowed(way, slot, key)
  ==>
  begin
    entry.way := way;
    entry.slot := slot;
    entry.key := key;
    next := SEND_INVALIDATE;
  endrule;
endruleset;

procedure send(kind : Kind);
begin
  assert isundefined(operation.kind) "second operation outstanding in the bank";
  operation.kind := kind;
  operation.issued := false;
  awaiting := true;
end;

rule "engine sends INVALIDATE"
  !isundefined(entry.way) & !awaiting & next = SEND_INVALIDATE
==>
begin
  assert !image_held "INVALIDATE while an image is held";
  send(INVALIDATE_READ);
  operation.way := entry.way;
  next := SEND_WRITE_ROW;
endrule;

rule "engine sends WRITE_ROW"
  !isundefined(entry.way) & !awaiting & next = SEND_WRITE_ROW
==>
begin
  assert image_held "WRITE_ROW before INVALIDATE";
  send(WRITE_ROW);
  operation.slot := entry.slot;
  operation.key := entry.key;
  next := SEND_VALIDATE;
endrule;

rule "engine sends VALIDATE"
  !isundefined(entry.way) & !awaiting & next = SEND_VALIDATE
==>
begin
  assert image_held "VALIDATE with no image";
  send(VALIDATE);
  operation.way := entry.way;
  operation.slot := entry.slot;
  operation.key := entry.key;
  undefine next;
endrule;

ruleset way : Way; count : boolean do
  rule "engine sends a maintenance read"
    !awaiting & !maint_done & (!count | way = 0)
  ==>
  begin
    if count then
      send(READ_COUNT);
    else
      send(READ_REMAP);
      operation.way := way;
    end;
  endrule;
endruleset;

rule "maint_done reaches the engine"
  maint_done
==>
begin
  assert awaiting "maint_done with no operation outstanding";
  maint_done := false;
  awaiting := false;
  if !isundefined(entry.way) & isundefined(next) then
    undefine entry;
  end;
endrule;

-- checks
liveness "every probe, miss and operation finishes"
  pipeline_empty() & misses = 0 & isundefined(operation.kind) & !awaiting & isundefined(entry.way) & !posted_write;

invariant "hit counts match the hits once the pipeline is empty"
  !pipeline_empty() | counts = expected;

invariant "at most one operation in the bank"
  !posted_write | FAULT = 1;
