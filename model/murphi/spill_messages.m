-- Spill and refill messages

const
  TILES: 2;
  BUCKETS: 2;
  DEPTH: 2;
  ENTRIES: 4;
  HEAP_SIZE: 1;
  SPILL_DEPTH: 2;
  SPILL_HALF: 1;
  FREE_MARK: 2;
  GRACE: 1;
  REFILL_DEPTH: 2;
  REFILL_LOW: 3;
  MEMORY_DEPTH: 3;

type
  TileId: 0..TILES-1;
  BucketId: 0..BUCKETS-1;
  SlotId: 0..DEPTH-1;
  Count: 0..DEPTH;
  EntryId: scalarset(ENTRIES);
  Power: enum {ON, DRAIN, OFF, UP};
  Kind: enum {WRITE, READ};

  -- request on a spill link or mem_req
  -- The done, stale and origin fields are the model's own bookkeeping and
  -- have no wires behind them.
  Request: record
    valid: boolean;
    kind: Kind;
    fence: boolean;
    tag: TileId;
    bucket: BucketId;
    slot: SlotId;
    data: EntryId;
    done: boolean;
    stale: boolean;
    origin: TileId;
  end;

  -- response on a refill link
  Response: record
    valid: boolean;
    fence: boolean;
    data: EntryId;
    stale: boolean;
    origin: TileId;
  end;

  Word: record
    live: boolean;
    data: EntryId;
  end;

  Tile: record
    heap: array[0..HEAP_SIZE-1] of EntryId;
    heap_count: 0..HEAP_SIZE;
    spill: array[0..SPILL_DEPTH-1] of EntryId;
    spill_count: 0..SPILL_DEPTH;
    count: array[BucketId] of Count;
    inflight: 0..REFILL_DEPTH+1;
    buffer: array[0..REFILL_DEPTH-1] of EntryId;
    buffer_count: 0..REFILL_DEPTH;
    spl: Request;
  end;

var
  tiles: array[TileId] of Tile;

  -- top
  merge_last: TileId;
  memq: array[0..MEMORY_DEPTH-1] of Request;
  memq_count: 0..MEMORY_DEPTH;
  fencing: boolean;
  fence_pending: boolean;
  reads_out: 0..TILES*REFILL_DEPTH;
  refill: array[TileId] of Response;
  grace_used: array[TileId] of 0..GRACE;
  power: Power;
  quiet: boolean;

  -- memory and ghost state
  store: array[TileId] of array[BucketId] of array[SlotId] of Word;
  live: array[EntryId] of boolean;
  key: array[EntryId] of BucketId;
  home: array[EntryId] of TileId;

-- clear helpers

procedure ClearRequest(var r: Request);
begin
  undefine r;
  r.valid := false;
end;

procedure ClearResponse(var r: Response);
begin
  undefine r;
  r.valid := false;
end;

procedure ClearTile(var t: Tile);
begin
  undefine t;
  t.heap_count := 0;
  t.spill_count := 0;
  for b: BucketId do t.count[b] := 0; end;
  t.inflight := 0;
  t.buffer_count := 0;
  ClearRequest(t.spl);
end;

procedure ClearStore();
begin
  for t: TileId do
    for b: BucketId do
      for s: SlotId do
        undefine store[t][b][s];
        store[t][b][s].live := false;
      end;
    end;
  end;
end;

procedure ReturnEntry(e: EntryId);
begin
  live[e] := false;
  undefine key[e];
  undefine home[e];
end;

-- tile status

function Running(): boolean;
begin
  return power = ON | power = DRAIN;
end;

function FreeSlots(t: TileId): 0..BUCKETS*DEPTH;
var n: 0..BUCKETS*DEPTH;
begin
  n := 0;
  for b: BucketId do n := n + (DEPTH - tiles[t].count[b]); end;
  return n;
end;

function InsertOk(t: TileId): boolean;
begin
  return FreeSlots(t) > FREE_MARK & tiles[t].spill_count < SPILL_HALF;
end;

function IdleEmpty(t: TileId): boolean;
begin
  return tiles[t].heap_count = 0
       & tiles[t].spill_count = 0
       & tiles[t].inflight = 0
       & tiles[t].buffer_count = 0
       & !tiles[t].spl.valid
       & forall b: BucketId do tiles[t].count[b] = 0 endforall;
end;

-- restore insert grace
-- The top may still send GRACE inserts after sts_ins_ok falls, so the
-- allowance comes back whenever sts_ins_ok is high again.
procedure UpdateGrace(t: TileId);
begin
  if InsertOk(t) then grace_used[t] := 0; end;
end;

-- spill bucket choice
function SpillBucket(t: TileId; k: BucketId): BucketId;
begin
  for b := 0 to BUCKETS-1 do
    if b >= k & tiles[t].count[b] < DEPTH then return b; end;
  end;
  for b := BUCKETS-1 to 0 by -1 do
    if b < k & tiles[t].count[b] < DEPTH then return b; end;
  end;
  error "spill into a full store";
end;

function CanRefill(t: TileId): boolean;
begin
  return (exists b: BucketId do tiles[t].count[b] > 0 endexists)
       & tiles[t].heap_count + tiles[t].buffer_count + tiles[t].inflight < REFILL_LOW
       & tiles[t].buffer_count + tiles[t].inflight < REFILL_DEPTH;
end;

function LowestBucket(t: TileId): BucketId;
begin
  for b := 0 to BUCKETS-1 do
    if tiles[t].count[b] > 0 then return b; end;
  end;
  error "refill with every bucket empty";
end;

procedure PopBuffer(t: TileId);
begin
  for i := 0 to REFILL_DEPTH-2 do
    if i + 1 < tiles[t].buffer_count then tiles[t].buffer[i] := tiles[t].buffer[i+1]; end;
  end;
  tiles[t].buffer_count := tiles[t].buffer_count - 1;
  undefine tiles[t].buffer[tiles[t].buffer_count];
end;

-- memory queue

function EarlierSameAddress(i: 0..MEMORY_DEPTH-1): boolean;
begin
  for j := 0 to MEMORY_DEPTH-1 do
    if j < i & (memq[j].kind = WRITE | !memq[j].done)
       & memq[j].tag = memq[i].tag & memq[j].bucket = memq[i].bucket & memq[j].slot = memq[i].slot then
      return true;
    end;
  end;
  return false;
end;

procedure RemoveRequest(i: 0..MEMORY_DEPTH-1);
begin
  for j := 0 to MEMORY_DEPTH-2 do
    if j >= i & j + 1 < memq_count then memq[j] := memq[j+1]; end;
  end;
  memq_count := memq_count - 1;
  ClearRequest(memq[memq_count]);
end;

procedure PushRequest(r: Request);
begin
  memq[memq_count] := r;
  memq_count := memq_count + 1;
end;

function FirstRead(): 0..MEMORY_DEPTH;
begin
  for i := 0 to MEMORY_DEPTH-1 do
    if i < memq_count & memq[i].kind = READ then return i; end;
  end;
  return MEMORY_DEPTH;
end;

-- memory holds nothing sent before the last core reset
-- This is what the bound on memory latency gives by the time the tiles
-- leave reset.
function MemoryCaughtUp(): boolean;
begin
  return !fence_pending
       & forall i: 0..MEMORY_DEPTH-1 do i >= memq_count | (!memq[i].stale & !memq[i].fence) endforall;
end;

function TopEmpty(): boolean;
begin
  return reads_out = 0 & !fencing & !fence_pending
       & forall t: TileId do !refill[t].valid endforall;
end;

-- ghost checks

-- count every place that holds each entry
function Conserved(): boolean;
var n: array[EntryId] of 0..20;
begin
  for e: EntryId do n[e] := 0; end;

  for t: TileId do
    for i := 0 to HEAP_SIZE-1 do
      if i < tiles[t].heap_count then n[tiles[t].heap[i]] := n[tiles[t].heap[i]] + 1; end;
    end;
    for i := 0 to SPILL_DEPTH-1 do
      if i < tiles[t].spill_count then n[tiles[t].spill[i]] := n[tiles[t].spill[i]] + 1; end;
    end;
    if tiles[t].spl.valid & tiles[t].spl.kind = WRITE then
      n[tiles[t].spl.data] := n[tiles[t].spl.data] + 1;
    end;
    for b: BucketId do
      for s: SlotId do
        if store[t][b][s].live then n[store[t][b][s].data] := n[store[t][b][s].data] + 1; end;
      end;
    end;
    if refill[t].valid & !refill[t].stale & !refill[t].fence then
      n[refill[t].data] := n[refill[t].data] + 1;
    end;
    for i := 0 to REFILL_DEPTH-1 do
      if i < tiles[t].buffer_count then n[tiles[t].buffer[i]] := n[tiles[t].buffer[i]] + 1; end;
    end;
  end;

  for i := 0 to MEMORY_DEPTH-1 do
    if i < memq_count & !memq[i].stale & !memq[i].fence & (memq[i].kind = WRITE | memq[i].done) then
      n[memq[i].data] := n[memq[i].data] + 1;
    end;
  end;

  return forall e: EntryId do n[e] = (live[e] ? 1 : 0) endforall;
end;

-- entries a bucket holds once its requests land
function Holdings(t: TileId; b: BucketId): -MEMORY_DEPTH-1..DEPTH+MEMORY_DEPTH+1;
var n: -MEMORY_DEPTH-1..DEPTH+MEMORY_DEPTH+1;
begin
  n := 0;
  for s: SlotId do
    if store[t][b][s].live then n := n + 1; end;
  end;
  if tiles[t].spl.valid & tiles[t].spl.bucket = b then
    if tiles[t].spl.kind = WRITE then n := n + 1; else n := n - 1; end;
  end;
  for i := 0 to MEMORY_DEPTH-1 do
    if i < memq_count & !memq[i].stale & !memq[i].fence & memq[i].tag = t & memq[i].bucket = b then
      if memq[i].kind = WRITE then
        n := n + 1;
      elsif !memq[i].done then
        n := n - 1;
      end;
    end;
  end;
  return n;
end;

function CountsMatch(): boolean;
begin
  return forall t: TileId do forall b: BucketId do
    tiles[t].count[b] = Holdings(t, b)
  endforall endforall;
end;

-- power down
-- Every check here is a loss that CLAMP would make permanent.
procedure PowerDown();
begin
  for e: EntryId do
    assert !live[e] "entry left in the queue at power down";
  end;
  for t: TileId do
    assert IdleEmpty(t) "tile not empty at power down";
  end;
  for i := 0 to MEMORY_DEPTH-1 do
    if i < memq_count then
      assert memq[i].stale | memq[i].fence | memq[i].kind = WRITE "read in flight at power down";
    end;
  end;
  power := OFF;
  quiet := false;
end;

startstate
begin
  for t: TileId do
    ClearTile(tiles[t]);
    ClearResponse(refill[t]);
    grace_used[t] := 0;
  end;
  ClearStore();
  merge_last := TILES-1;
  for i := 0 to MEMORY_DEPTH-1 do ClearRequest(memq[i]); end;
  memq_count := 0;
  fencing := true;
  fence_pending := true;
  reads_out := 0;
  power := UP;
  quiet := false;
  for e: EntryId do ReturnEntry(e); end;
end;

-- environment

ruleset t: TileId; e: EntryId; k: BucketId do
  rule "insert"
    power = ON & !quiet & !live[e] & (InsertOk(t) | grace_used[t] < GRACE)
  ==>
  begin
    live[e] := true;
    key[e] := k;
    home[e] := t;
    if !InsertOk(t) then grace_used[t] := grace_used[t] + 1; end;

    -- place in the heap or the spill queue
    if tiles[t].heap_count < HEAP_SIZE then
      tiles[t].heap[tiles[t].heap_count] := e;
      tiles[t].heap_count := tiles[t].heap_count + 1;
    else
      assert tiles[t].spill_count < SPILL_DEPTH "spill queue overflow";
      tiles[t].spill[tiles[t].spill_count] := e;
      tiles[t].spill_count := tiles[t].spill_count + 1;
    end;
    UpdateGrace(t);
  end;
end;

rule "go quiet"
  !quiet & power != OFF
==>
begin
  quiet := true;
end;

rule "core reset"
  !quiet
==>
begin
  -- mark what memory still holds
  for i := 0 to MEMORY_DEPTH-1 do
    if i < memq_count then memq[i].stale := true; end;
  end;
  ClearStore();
  for e: EntryId do ReturnEntry(e); end;

  -- reset the core
  for t: TileId do
    ClearTile(tiles[t]);
    ClearResponse(refill[t]);
    grace_used[t] := 0;
  end;
  merge_last := TILES-1;
  fencing := true;
  fence_pending := true;
  reads_out := 0;
  power := UP;
end;

-- power-state control

rule "release tiles"
  power = UP & MemoryCaughtUp()
==>
begin
  power := ON;
end;

rule "request sleep"
  power = ON
==>
begin
  power := DRAIN;
end;

rule "cancel sleep"
  power = DRAIN & !quiet
==>
begin
  power := ON;
end;

rule "drain completes"
  power = DRAIN & TopEmpty() & forall t: TileId do IdleEmpty(t) endforall
==>
begin
  PowerDown();
end;

rule "wake"
  power = OFF & !quiet
==>
begin
  for t: TileId do ClearTile(tiles[t]); end;
  power := ON;
end;

-- tiles

ruleset t: TileId do
  rule "tile issues spill"
    Running() & !tiles[t].spl.valid & tiles[t].spill_count > 0
  ==>
  var e: EntryId;
      b: BucketId;
  begin
    e := tiles[t].spill[0];
    b := SpillBucket(t, key[e]);
    tiles[t].spl.valid := true;
    tiles[t].spl.kind := WRITE;
    tiles[t].spl.fence := false;
    tiles[t].spl.bucket := b;
    tiles[t].spl.slot := tiles[t].count[b];
    tiles[t].spl.data := e;
    tiles[t].spl.done := false;
    tiles[t].spl.stale := false;
    tiles[t].spl.origin := t;
    tiles[t].count[b] := tiles[t].count[b] + 1;

    -- pop the spill queue
    for i := 0 to SPILL_DEPTH-2 do
      if i + 1 < tiles[t].spill_count then tiles[t].spill[i] := tiles[t].spill[i+1]; end;
    end;
    tiles[t].spill_count := tiles[t].spill_count - 1;
    undefine tiles[t].spill[tiles[t].spill_count];
    UpdateGrace(t);
  end;

  rule "tile issues refill"
    Running() & !tiles[t].spl.valid & CanRefill(t)
  ==>
  var b: BucketId;
  begin
    b := LowestBucket(t);
    for lower: BucketId do
      if lower < b then
        assert Holdings(t, lower) = 0 "refill passes over a lower bucket";
      end;
    end;
    tiles[t].count[b] := tiles[t].count[b] - 1;
    tiles[t].inflight := tiles[t].inflight + 1;
    tiles[t].spl.valid := true;
    tiles[t].spl.kind := READ;
    tiles[t].spl.fence := false;
    tiles[t].spl.bucket := b;
    tiles[t].spl.slot := tiles[t].count[b];
    tiles[t].spl.done := false;
    tiles[t].spl.stale := false;
    tiles[t].spl.origin := t;
    UpdateGrace(t);
  end;

  rule "tile answers extract"
    Running() & (tiles[t].heap_count > 0 | tiles[t].buffer_count > 0)
  ==>
  var head: EntryId;
  begin
    if tiles[t].buffer_count = 0 then
      ReturnEntry(tiles[t].heap[0]);
      undefine tiles[t].heap[0];
      tiles[t].heap_count := 0;
    else
      head := tiles[t].buffer[0];
      PopBuffer(t);

      -- let the refill entry ride the extract
      if tiles[t].heap_count = 0 then
        ReturnEntry(head);
      elsif key[head] < key[tiles[t].heap[0]] then
        ReturnEntry(head);
      else
        ReturnEntry(tiles[t].heap[0]);
        tiles[t].heap[0] := head;
      end;
    end;
  end;

  rule "refill enters heap"
    Running() & tiles[t].buffer_count > 0 & tiles[t].heap_count < HEAP_SIZE
  ==>
  begin
    tiles[t].heap[tiles[t].heap_count] := tiles[t].buffer[0];
    tiles[t].heap_count := tiles[t].heap_count + 1;
    PopBuffer(t);
  end;

  rule "tile takes refill"
    refill[t].valid
  ==>
  begin
    assert !refill[t].fence "fence response reaches a tile";
    assert !refill[t].stale "stale response reaches a tile";
    assert Running() "refill reaches a tile that is not running";
    assert tiles[t].inflight > 0 "refill with no read in flight";
    assert refill[t].origin = t "refill reaches a tile that did not read it";
    assert home[refill[t].data] = t "refill carries another tile's entry";
    assert tiles[t].buffer_count < REFILL_DEPTH "refill buffer overflow";
    tiles[t].buffer[tiles[t].buffer_count] := refill[t].data;
    tiles[t].buffer_count := tiles[t].buffer_count + 1;
    tiles[t].inflight := tiles[t].inflight - 1;
    ClearResponse(refill[t]);
  end;
end;

-- outer hub merge and centre arbiter

rule "arbiter sends fence"
  fence_pending & memq_count < MEMORY_DEPTH
==>
var r: Request;
begin
  undefine r;
  r.valid := true;
  r.kind := READ;
  r.fence := true;
  r.tag := 0;
  r.bucket := 0;
  r.slot := 0;
  r.done := false;
  r.stale := false;
  r.origin := 0;
  PushRequest(r);
  fence_pending := false;
end;

rule "arbiter sends request"
  !fencing & memq_count < MEMORY_DEPTH & exists t: TileId do tiles[t].spl.valid endexists
==>
var pick: TileId;
    found: boolean;
    r: Request;
begin
  -- grant round-robin after the last winner
  found := false;
  for step := 1 to TILES do
    if !found & tiles[(merge_last + step) % TILES].spl.valid then
      pick := (merge_last + step) % TILES;
      found := true;
    end;
  end;
  merge_last := pick;

  -- attach the tile number as the tag
  r := tiles[pick].spl;
  r.tag := pick;
  if r.kind = READ then reads_out := reads_out + 1; end;
  PushRequest(r);
  ClearRequest(tiles[pick].spl);
end;

-- memory

ruleset i: 0..MEMORY_DEPTH-1 do
  rule "memory performs request"
    i < memq_count & !(memq[i].kind = READ & memq[i].done) & !EarlierSameAddress(i)
  ==>
  var t: TileId;
      b: BucketId;
      s: SlotId;
  begin
    t := memq[i].tag;
    b := memq[i].bucket;
    s := memq[i].slot;
    if memq[i].kind = WRITE then
      if memq[i].stale then
        assert !store[t][b][s].live "stale write lands on a live entry";
      else
        assert !store[t][b][s].live "write over a live entry";
        store[t][b][s].live := true;
        store[t][b][s].data := memq[i].data;
      end;
      RemoveRequest(i);
    else
      -- move the entry out of the store
      -- Only a refill read of the current epoch moves an entry. The fence
      -- and stale reads leave the store as it is.
      memq[i].done := true;
      if !memq[i].stale & !memq[i].fence then
        assert store[t][b][s].live "read of an empty slot";
        memq[i].data := store[t][b][s].data;
        undefine store[t][b][s];
        store[t][b][s].live := false;
      end;
    end;
  end;
end;

rule "memory responds"
  FirstRead() < MEMORY_DEPTH & memq[FirstRead()].done
  & (fencing | memq[FirstRead()].fence | !refill[memq[FirstRead()].tag].valid)
==>
var i: 0..MEMORY_DEPTH-1;
begin
  i := FirstRead();
  if memq[i].fence then
    -- drop every fence marker
    -- A marker may belong to a fence sent before an earlier core reset, so
    -- none is ever routed to a tile.
    fencing := false;
  elsif fencing then
    assert memq[i].stale "current read returns before the fence";
  else
    assert reads_out > 0 "response with no read outstanding";
    reads_out := reads_out - 1;
    refill[memq[i].tag].valid := true;
    refill[memq[i].tag].fence := false;
    refill[memq[i].tag].data := memq[i].data;
    refill[memq[i].tag].stale := memq[i].stale;
    refill[memq[i].tag].origin := memq[i].origin;
  end;
  RemoveRequest(i);
end;

-- properties

invariant "conservation of entries"
  Conserved();

invariant "bucket counts match the store"
  CountsMatch();

invariant "refill reservation"
  forall t: TileId do tiles[t].buffer_count + tiles[t].inflight <= REFILL_DEPTH endforall;

liveness "quiescent sleep finishes"
  !quiet | power = OFF;

cover "both tiles request at once"
  tiles[0].spl.valid & tiles[1].spl.valid & memq_count > 0;

cover "spill passes to another bucket"
  exists t: TileId do exists b: BucketId do exists s: SlotId do
    store[t][b][s].live & key[store[t][b][s].data] != b
  endexists endexists endexists;

cover "read waits behind a write to its slot"
  exists i: 0..MEMORY_DEPTH-1 do exists j: 0..MEMORY_DEPTH-1 do
    i < j & j < memq_count & memq[i].kind = WRITE & memq[j].kind = READ & !memq[j].fence
    & memq[i].tag = memq[j].tag & memq[i].bucket = memq[j].bucket & memq[i].slot = memq[j].slot
  endexists endexists;

cover "stale read in flight during the fence"
  fencing & exists i: 0..MEMORY_DEPTH-1 do i < memq_count & memq[i].stale & memq[i].kind = READ & !memq[i].fence endexists;

cover "older fence in flight"
  exists i: 0..MEMORY_DEPTH-1 do i < memq_count & memq[i].fence & memq[i].stale endexists;

cover "drain waits on a read in flight"
  power = DRAIN & reads_out > 0;

cover "refill buffer full"
  exists t: TileId do tiles[t].buffer_count = REFILL_DEPTH endexists;
