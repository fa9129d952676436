-- Spill unit pipeline

const
  BUCKETS: 2;
  DEPTH: 2;
  ENTRIES: 4;
  SPILL_DEPTH: 2;
  REFILL_DEPTH: 2;
  RETURN_DEPTH: 4;

type
  BucketId: 0..BUCKETS-1;
  SlotId: 0..DEPTH-1;
  Count: 0..DEPTH;
  EntryId: 1..ENTRIES;
  Kind: enum {WRITE, READ};

  -- one selected operation
  Op: record
    valid: boolean;
    kind: Kind;
    bucket: BucketId;
    slot: SlotId;
    next_count: Count;
    data: EntryId;
  end;

  Word: record
    live: boolean;
    data: EntryId;
  end;

var
  -- tables and pipeline registers
  count: array[BucketId] of Count;
  sel: Op;
  iss: Op;
  inflight: 0..RETURN_DEPTH;

  -- queues
  spill: array[0..SPILL_DEPTH-1] of EntryId;
  spill_count: 0..SPILL_DEPTH;
  returns: array[0..RETURN_DEPTH-1] of EntryId;
  return_count: 0..RETURN_DEPTH;
  buffer: array[0..REFILL_DEPTH-1] of EntryId;
  buffer_count: 0..REFILL_DEPTH;

  -- memory and ghost state
  store: array[BucketId] of array[SlotId] of Word;
  live: array[EntryId] of boolean;
  key: array[EntryId] of BucketId;

procedure ClearOp(var o: Op);
begin
  undefine o;
  o.valid := false;
end;

-- count deltas of selected operations

function Delta(o: Op; b: BucketId): -1..1;
begin
  if !o.valid | o.bucket != b then return 0; end;
  if o.kind = WRITE then return 1; end;
  return -1;
end;

-- count as the next selection must see it
-- Both pipeline registers hold operations whose count write has not
-- landed yet, so their deltas are added to the table.
function View(b: BucketId): -2..DEPTH+2;
begin
  return count[b] + Delta(sel, b) + Delta(iss, b);
end;

function LiveSlots(b: BucketId): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for s: SlotId do
    if store[b][s].live then n := n + 1; end;
  end;
  return n;
end;

-- entries a bucket holds once every selected operation lands
function Holdings(b: BucketId): -2..DEPTH+2;
begin
  return LiveSlots(b) + Delta(sel, b) + Delta(iss, b);
end;

function StoreDemand(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := spill_count;
  for b: BucketId do n := n + LiveSlots(b); end;
  if sel.valid & sel.kind = WRITE then n := n + 1; end;
  if iss.valid & iss.kind = WRITE then n := n + 1; end;
  return n;
end;

function FreeEntry(): 0..ENTRIES;
begin
  for e: EntryId do
    if !live[e] then return e; end;
  end;
  return 0;
end;

function Occurrences(e: EntryId): 0..10;
var n: 0..10;
begin
  n := 0;
  for i := 0 to SPILL_DEPTH-1 do
    if i < spill_count & spill[i] = e then n := n + 1; end;
  end;
  if sel.valid & sel.kind = WRITE & sel.data = e then n := n + 1; end;
  if iss.valid & iss.kind = WRITE & iss.data = e then n := n + 1; end;
  for b: BucketId do
    for s: SlotId do
      if store[b][s].live & store[b][s].data = e then n := n + 1; end;
    end;
  end;
  for i := 0 to RETURN_DEPTH-1 do
    if i < return_count & returns[i] = e then n := n + 1; end;
  end;
  for i := 0 to REFILL_DEPTH-1 do
    if i < buffer_count & buffer[i] = e then n := n + 1; end;
  end;
  return n;
end;

startstate
begin
  for b: BucketId do
    count[b] := 0;
    for s: SlotId do
      undefine store[b][s];
      store[b][s].live := false;
    end;
  end;
  ClearOp(sel);
  ClearOp(iss);
  inflight := 0;
  undefine spill;
  spill_count := 0;
  undefine returns;
  return_count := 0;
  undefine buffer;
  buffer_count := 0;
  for e: EntryId do
    live[e] := false;
    undefine key[e];
  end;
end;

-- one clock edge
-- Each input of the edge is a ruleset parameter, so every sequence of
-- spl_ready, memory answers, inserts and heap takes is explored. The choice
-- between a waiting spill and a waiting refill is free as well, so the result
-- holds for any arbitration between them.
ruleset ready: boolean; answer: boolean; take: boolean; insert: 0..BUCKETS; prefer_refill: boolean do
  rule "clock"
    (ready -> iss.valid)
    & (answer -> return_count > 0)
    & (take -> buffer_count > 0)
    & (insert > 0 -> spill_count < SPILL_DEPTH & FreeEntry() > 0 & StoreDemand() < BUCKETS*DEPTH)
  ==>
  var fire: boolean;
      advance: boolean;
      open: boolean;
      can_spill: boolean;
      can_refill: boolean;
      choice: Op;
      b: BucketId;
      found: boolean;
      e: EntryId;
      head: EntryId;
  begin
    fire := iss.valid & ready;
    advance := sel.valid & (!iss.valid | fire);
    open := !sel.valid | advance;
    undefine choice;
    choice.valid := false;

    -- select from the current tables
    can_spill := open & spill_count > 0;
    can_refill := open
                & buffer_count + inflight < REFILL_DEPTH
                & exists c: BucketId do View(c) > 0 endexists;

    if can_refill & (prefer_refill | !can_spill) then
      found := false;
      for c := 0 to BUCKETS-1 do
        if !found & View(c) > 0 then
          b := c;
          found := true;
        end;
      end;
      for lower: BucketId do
        if lower < b then
          assert Holdings(lower) = 0 "refill passes over a lower bucket";
        end;
      end;
      assert View(b) <= DEPTH "refill from an overfilled bucket";
      choice.valid := true;
      choice.kind := READ;
      choice.bucket := b;
      choice.slot := View(b) - 1;
      choice.next_count := View(b) - 1;
    elsif can_spill then
      e := spill[0];
      found := false;
      for c := 0 to BUCKETS-1 do
        if !found & c >= key[e] & View(c) < DEPTH then
          b := c;
          found := true;
        end;
      end;
      for c := BUCKETS-1 to 0 by -1 do
        if !found & c < key[e] & View(c) < DEPTH then
          b := c;
          found := true;
        end;
      end;
      assert found "spill into a full store";
      assert View(b) >= 0 "spill into a bucket counted below zero";
      choice.valid := true;
      choice.kind := WRITE;
      choice.bucket := b;
      choice.slot := View(b);
      choice.next_count := View(b) + 1;
      choice.data := e;
    end;

    -- issue on the spill link
    if fire then
      if iss.kind = WRITE then
        assert !store[iss.bucket][iss.slot].live "spill overwrites a stored entry";
        store[iss.bucket][iss.slot].live := true;
        store[iss.bucket][iss.slot].data := iss.data;
      else
        assert store[iss.bucket][iss.slot].live "refill reads an empty slot";
        assert return_count < RETURN_DEPTH "too many reads in flight";
        returns[return_count] := store[iss.bucket][iss.slot].data;
        return_count := return_count + 1;
        undefine store[iss.bucket][iss.slot];
        store[iss.bucket][iss.slot].live := false;
      end;
      count[iss.bucket] := iss.next_count;
      ClearOp(iss);
    end;

    -- move the pipeline
    if advance then
      iss := sel;
      ClearOp(sel);
    end;
    if choice.valid then
      sel := choice;
      if choice.kind = READ then
        inflight := inflight + 1;
      else
        for i := 0 to SPILL_DEPTH-2 do
          if i + 1 < spill_count then spill[i] := spill[i+1]; end;
        end;
        spill_count := spill_count - 1;
        undefine spill[spill_count];
      end;
    end;

    -- pass the refill head to the heap
    if take then
      head := buffer[0];
      live[head] := false;
      undefine key[head];
      for i := 0 to REFILL_DEPTH-2 do
        if i + 1 < buffer_count then buffer[i] := buffer[i+1]; end;
      end;
      buffer_count := buffer_count - 1;
      undefine buffer[buffer_count];
    end;

    -- take a read response
    if answer then
      assert buffer_count < REFILL_DEPTH "refill buffer overflow";
      assert inflight > 0 "refill with no read in flight";
      buffer[buffer_count] := returns[0];
      buffer_count := buffer_count + 1;
      inflight := inflight - 1;
      for i := 0 to RETURN_DEPTH-2 do
        if i + 1 < return_count then returns[i] := returns[i+1]; end;
      end;
      return_count := return_count - 1;
      undefine returns[return_count];
    end;

    -- queue a spilled entry
    if insert > 0 then
      e := FreeEntry();
      live[e] := true;
      key[e] := insert - 1;
      spill[spill_count] := e;
      spill_count := spill_count + 1;
    end;
  end;
end;

-- properties

invariant "conservation of entries"
  forall e: EntryId do Occurrences(e) = (live[e] ? 1 : 0) endforall;

invariant "buckets fill from the bottom"
  forall b: BucketId do forall s: SlotId do
    store[b][s].live = (s < count[b])
  endforall endforall;

invariant "refill reservation"
  buffer_count + inflight <= REFILL_DEPTH;

cover "spill then spill to one bucket"
  sel.valid & iss.valid & sel.kind = WRITE & iss.kind = WRITE & sel.bucket = iss.bucket;

cover "spill then refill of one bucket"
  sel.valid & iss.valid & sel.kind = READ & iss.kind = WRITE & sel.bucket = iss.bucket;

cover "refill then spill to one bucket"
  sel.valid & iss.valid & sel.kind = WRITE & iss.kind = READ & sel.bucket = iss.bucket;

cover "spill passes to the next bucket"
  exists b: BucketId do exists s: SlotId do
    store[b][s].live & key[store[b][s].data] != b
  endexists endexists;
