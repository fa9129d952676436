"""Sapele-PQS reference model"""

from __future__ import annotations

import argparse
import random
import statistics
import sys
import time
from collections import Counter, deque
from dataclasses import dataclass, field
from typing import NamedTuple, Optional

BANK_LEVELS = 6
BANK_ENTRIES = 63
VERTEX_BITS = 18

WINDOW_DEPTH = 2
INSERT_WAIT_LIMIT = 2
EXTRACT_WAIT_LIMIT = 1
RESPONSE_LATENCY = 4

BUCKETS = 16
BUCKET_SLOTS = 1024
ENTRY_BYTES = 8
SPILL_QUEUE_DEPTH = 16
INS_OK_QUEUE_MARK = 8
INS_OK_FREE_SLOTS = 16
REFILL_BUFFER_DEPTH = 4
REFILL_MARK_CEILING = 126

TILES = 8

STREAMS = 4
SKID_DEPTH = 2
QUEUE_DEPTH = 8
QUEUE_MARK = 4
EXTRACT_CREDITS = 16
OP_REGISTERS = 3
RESPONSE_REGISTERS = 2
STATUS_REGISTERS = 2
REFILL_REGISTERS = 3
SPILL_LINKS = [(0, 4), (1,), (2,), (3, 7), (5,), (6,)]
PERIOD_NS = 1.176


class ModelError(Exception):
    pass


class Entry(NamedTuple):
    key: int
    handle: int


@dataclass(frozen=True)
class Op:
    extract: bool
    key: int = 0
    handle: int = 0
    tag: int = 0


@dataclass(frozen=True)
class Response:
    none: bool
    key: int
    handle: int
    tag: int


@dataclass(frozen=True)
class SpillRequest:
    read: bool
    bucket: int
    slot: int
    key: int = 0
    handle: int = 0

    def encode(self) -> int:
        word = (int(self.read) << 63) | (self.bucket << 42) | (self.slot << 32)
        if not self.read:
            word |= (self.key << 16) | self.handle
        return word

    @classmethod
    def decode(cls, word: int) -> "SpillRequest":
        return cls(
            read=bool(word >> 63 & 1),
            bucket=word >> 42 & 0xF,
            slot=word >> 32 & 0x3FF,
            key=word >> 16 & 0xFFFF,
            handle=word & 0xFFFF,
        )


@dataclass(frozen=True)
class TileOutputs:
    op_ready: bool
    rsp: Optional[Response]
    spl: Optional[SpillRequest]
    rfl_ready: bool
    sts_count: int
    sts_ins_ok: bool
    sts_idle: bool


@dataclass
class TileEvents:
    accepted: bool = False
    spl_sent: Optional[SpillRequest] = None
    refill_taken: bool = False


@dataclass
class _Pending:
    op: Op
    accepted: int


# Memory words and link formats

def entry_word(entry: Entry) -> int:
    return (entry.key << 16) | entry.handle


def word_entry(word: int) -> Entry:
    return Entry(word >> 16 & 0xFFFF, word & 0xFFFF)


def bucket_of(key: int, bucket_shift: int) -> int:
    return min(BUCKETS - 1, key >> bucket_shift)


def spill_address(spill_base: int, tile: int, bucket: int, slot: int) -> int:
    return (spill_base + ((tile * BUCKETS + bucket) * BUCKET_SLOTS + slot) * ENTRY_BYTES) & 0xFFFFFFFF


def encode_mem_request(write: bool, address: int, tile: int, data: int = 0, fence: bool = False) -> int:
    word = data if write else 0
    word |= (address & 0xFFFFFFFF) << 64
    word |= tile << 96
    word |= int(fence) << 99
    word |= int(write) << 100
    return word


def decode_mem_request(word: int) -> dict:
    return {
        "data": word & (1 << 64) - 1,
        "address": word >> 64 & 0xFFFFFFFF,
        "tile": word >> 96 & 0x7,
        "fence": bool(word >> 99 & 1),
        "write": bool(word >> 100 & 1),
    }


def encode_stream(key: int, vertex: int) -> int:
    return (key << VERTEX_BITS) | vertex


def decode_stream(word: int) -> tuple[int, int]:
    return word >> VERTEX_BITS & 0xFFFF, word & (1 << VERTEX_BITS) - 1


# Steering hash

def fold_handle(handle: int) -> int:
    folded = 0
    for shift in (0, 3, 6, 9, 12):
        folded ^= handle >> shift & 0x7
    return folded ^ (handle >> 15 & 0x1)


def steer(vertex: int) -> tuple[int, int]:
    handle = vertex >> 2 & 0xFFFF
    folded = fold_handle(handle)
    tile = (folded & 0x4) | ((folded ^ vertex) & 0x3)
    return tile, handle


def rebuild_vertex(tile: int, handle: int) -> int:
    folded = fold_handle(handle)
    return (handle << 2) | ((tile ^ folded) & 0x3)


# Heap bank

class HeapBank:
    def __init__(self) -> None:
        self.nodes: list[Optional[Entry]] = [None] * BANK_ENTRIES
        self.counts = [0] * BANK_ENTRIES

    @property
    def size(self) -> int:
        return self.counts[0]

    @property
    def root(self) -> Optional[Entry]:
        return self.nodes[0]

    def entries(self) -> list[Entry]:
        return [entry for entry in self.nodes if entry is not None]

    def _smaller_child(self, node: int) -> Optional[int]:
        left = 2 * node + 1
        if left >= BANK_ENTRIES:
            return None
        right = left + 1
        left_entry = self.nodes[left]
        right_entry = self.nodes[right]
        if left_entry is None and right_entry is None:
            return None
        if right_entry is None:
            return left
        if left_entry is None:
            return right
        return left if left_entry.key < right_entry.key else right

    def insert(self, entry: Entry) -> int:
        if self.size == BANK_ENTRIES:
            raise ModelError("insert into a full bank")
        node = 0
        level = 0
        carried = entry
        while True:
            self.counts[node] += 1
            stored = self.nodes[node]
            if stored is None:
                self.nodes[node] = carried
                return level

            # Keep the smaller entry, pass the larger on
            if carried.key < stored.key:
                self.nodes[node] = carried
                carried = stored

            # Descend to the child with the lower count
            left = 2 * node + 1
            if left >= BANK_ENTRIES:
                raise ModelError("insert ran past the last level")
            node = left if self.counts[left] <= self.counts[left + 1] else left + 1
            level += 1

    def extract(self) -> tuple[Entry, int]:
        result = self.nodes[0]
        if result is None:
            raise ModelError("extract from an empty bank")
        node = 0
        level = 0
        while True:
            self.counts[node] -= 1
            child = self._smaller_child(node)
            if child is None:
                self.nodes[node] = None
                return result, level
            self.nodes[node] = self.nodes[child]
            node = child
            level += 1

    def extract_replace(self, replacement: Entry) -> tuple[Entry, int]:
        result = self.nodes[0]
        if result is None:
            raise ModelError("extract from an empty bank")
        node = 0
        level = 0
        while True:
            child = self._smaller_child(node)
            if child is None or replacement.key < self.nodes[child].key:
                self.nodes[node] = replacement
                return result, level
            self.nodes[node] = self.nodes[child]
            node = child
            level += 1

    def check(self) -> None:
        for node in range(BANK_ENTRIES):
            entry = self.nodes[node]
            left = 2 * node + 1
            children = [left, left + 1] if left < BANK_ENTRIES else []
            expected = int(entry is not None) + sum(self.counts[child] for child in children)
            if self.counts[node] != expected:
                raise ModelError(f"subtree count wrong at node {node}")
            for child in children:
                child_entry = self.nodes[child]
                if child_entry is None:
                    continue
                if entry is None:
                    raise ModelError(f"valid node {child} under an empty parent")
                if child_entry.key < entry.key:
                    raise ModelError(f"heap order broken at node {child}")


# Tile

class TileModel:
    def __init__(
        self, banks: int = 2, bucket_shift: int = 12, refill_low: int = 96, rtl_status: bool = False
    ) -> None:
        if banks not in (1, 2):
            raise ValueError("banks must be 1 or 2")
        self.banks = banks
        self.bucket_shift = bucket_shift
        self.refill_low = refill_low
        self.rtl_status = rtl_status
        self.cycle = 0
        self._clear()

    def _clear(self) -> None:
        self.heap = [HeapBank() for _ in range(self.banks)]
        self.bucket_counts = [0] * BUCKETS
        self.spill_queue: deque[Entry] = deque()
        self.refill_buffer: deque[Entry] = deque()
        self.reads_in_flight = 0
        self.window: list[_Pending] = []
        self.stats = {"spills": 0, "refills": 0, "none_empty": 0, "none_busy": 0, "dropped_refills": 0}
        self._last_token = [-2] * self.banks
        self._token_end = [-1] * self.banks
        self._responses: dict[int, Response] = {}
        self._spl: Optional[SpillRequest] = None
        self._op_ready = False
        self._rfl_ready = False
        self._rsp: Optional[Response] = None
        self._sts_count = 0
        self._sts_ins_ok = False
        self._sts_idle = True

    # Registered outputs

    def outputs(self) -> TileOutputs:
        return TileOutputs(
            op_ready=self._op_ready,
            rsp=self._rsp,
            spl=self._spl,
            rfl_ready=self._rfl_ready,
            sts_count=self._sts_count,
            sts_ins_ok=self._sts_ins_ok,
            sts_idle=self._sts_idle,
        )

    # Views

    @property
    def heap_entries(self) -> int:
        return sum(bank.size for bank in self.heap)

    @property
    def free_slots(self) -> int:
        return BUCKETS * BUCKET_SLOTS - sum(self.bucket_counts)

    def waiting_inserts(self) -> int:
        # Leave out the write in the link register, which the RTL has already taken from the queue
        waiting = len(self.spill_queue) + sum(1 for item in self.window if not item.op.extract)
        if self._spl is not None and not self._spl.read:
            waiting -= 1
        return waiting

    def held_entries(self) -> list[Entry]:
        held = [entry for bank in self.heap for entry in bank.entries()]
        held += list(self.spill_queue)
        held += list(self.refill_buffer)
        held += [Entry(item.op.key, item.op.handle) for item in self.window if not item.op.extract]
        return held

    def spill_bucket(self, key: int) -> Optional[int]:
        home = bucket_of(key, self.bucket_shift)
        order = [home] + list(range(home + 1, BUCKETS)) + list(range(home - 1, -1, -1))
        for bucket in order:
            if self.bucket_counts[bucket] < BUCKET_SLOTS:
                return bucket
        return None

    # Clock edge

    def clock(
        self,
        op: Optional[Op] = None,
        spl_ready: bool = False,
        refill: Optional[Entry] = None,
        rst_n: bool = True,
    ) -> TileEvents:
        cycle = self.cycle
        events = TileEvents()
        if not rst_n:
            self._clear()
            self.cycle += 1
            return events

        # Sample the ports
        events.accepted = op is not None and self._op_ready
        if self._spl is not None and spl_ready:
            events.spl_sent = self._spl
        events.refill_taken = refill is not None and self._rfl_ready

        # Decide this cycle's issue
        self._intake(cycle)

        # Retire the sent request
        if events.spl_sent is not None:
            self._spl = None
            if not events.spl_sent.read:
                self.spill_queue.popleft()

        # Buffer the refill
        if events.refill_taken:
            if self.reads_in_flight > 0:
                self.reads_in_flight -= 1
                self.refill_buffer.append(refill)
            else:
                self.stats["dropped_refills"] += 1

        # Enter the new op
        if events.accepted:
            self.window.append(_Pending(op, cycle))

        # Present the next request
        if self._spl is None:
            self._issue_request()

        self._register_outputs(events.accepted)
        self.cycle += 1
        return events

    # Intake and root selector

    def _waited(self, pending: _Pending, cycle: int) -> int:
        return cycle - pending.accepted - 1

    def _limit(self, pending: _Pending) -> int:
        return EXTRACT_WAIT_LIMIT if pending.op.extract else INSERT_WAIT_LIMIT

    def _intake(self, cycle: int) -> None:
        if len(self.window) > WINDOW_DEPTH:
            raise ModelError("intake window overflow")
        for pending in self.window:
            if self._waited(pending, cycle) > self._limit(pending):
                raise ModelError("op waited past its limit")

        free = [bank for bank in range(self.banks) if self._last_token[bank] != cycle - 1]
        tile_empty = self.heap_entries == 0
        buffered = bool(self.refill_buffer)
        chosen = self._choose(cycle, free)
        if chosen is None:
            if not self.window:
                self._refill_insert(cycle, free)
        else:
            self.window.remove(chosen)
            if not chosen.op.extract:
                self._place_insert(cycle, chosen, free)
            elif not self._serve_extract(cycle, chosen, free):
                # An extract answered without a bank leaves the slot to an insert
                following = self._choose(cycle, free)
                if following is not None and not following.op.extract:
                    self.window.remove(following)
                    self._place_insert(cycle, following, free)

        # Answer a new extract in an empty tile at once
        if tile_empty and not (chosen is not None and chosen.op.extract and buffered):
            self._answer_new_extract(cycle)

    def _answer_new_extract(self, cycle: int) -> None:
        for pending in self.window:
            if pending.op.extract and self._waited(pending, cycle) == 0:
                self.window.remove(pending)
                if self.refill_buffer:
                    self._respond(pending, self.refill_buffer.popleft())
                else:
                    self._respond(pending, None, "none_empty")
                return

    def _choose(self, cycle: int, free: list[int]) -> Optional[_Pending]:
        # Take an op at its limit first
        for pending in self.window:
            if self._waited(pending, cycle) == self._limit(pending):
                return pending
        if not self.window or not free:
            return None
        if len(free) == 2 or self.banks == 1:
            return self.window[0]

        # Match the op type to the free bank
        bank = free[0]
        mine = self.heap[bank].size
        theirs = self.heap[1 - bank].size
        wanted = None
        if mine > theirs:
            wanted = True
        elif mine < theirs:
            wanted = False
        for pending in self.window:
            if wanted is None or pending.op.extract == wanted:
                return pending

        # Keep the window from overflowing
        if len(self.window) == WINDOW_DEPTH:
            return self.window[0]
        return None

    def _respond(self, pending: _Pending, entry: Optional[Entry], reason: str = "") -> None:
        due = pending.accepted + RESPONSE_LATENCY
        if due in self._responses:
            raise ModelError("two responses in one cycle")
        if entry is None:
            self.stats[reason] += 1
            self._responses[due] = Response(True, 0, 0, pending.op.tag)
        else:
            self._responses[due] = Response(False, entry.key, entry.handle, pending.op.tag)

    def _take_token(self, bank: int, cycle: int, level: int) -> None:
        self._last_token[bank] = cycle
        self._token_end[bank] = max(self._token_end[bank], cycle + level)

    def _serve_extract(self, cycle: int, pending: _Pending, free: list[int]) -> bool:
        # Serve an empty heap from the refill buffer
        if self.heap_entries == 0:
            if self.refill_buffer:
                self._respond(pending, self.refill_buffer.popleft())
            else:
                self._respond(pending, None, "none_empty")
            return False

        candidates = [bank for bank in free if self.heap[bank].size > 0]
        if not candidates:
            self._respond(pending, None, "none_busy")
            return False

        # Pick the smaller root
        bank = min(candidates, key=lambda index: (self.heap[index].root.key, index))
        heap = self.heap[bank]
        replacement = self.refill_buffer.popleft() if self.refill_buffer else None

        # Return a smaller refill entry and leave the bank free
        if replacement is not None and replacement.key < heap.root.key:
            self._respond(pending, replacement)
            return True

        if replacement is None:
            result, level = heap.extract()
        else:
            result, level = heap.extract_replace(replacement)
        self._take_token(bank, cycle, level)
        self._respond(pending, result)
        return True

    def _place_insert(self, cycle: int, pending: _Pending, free: list[int]) -> None:
        if not free:
            raise ModelError("insert at its limit with no free bank")
        entry = Entry(pending.op.key, pending.op.handle)
        bank = min(free, key=lambda index: (self.heap[index].size, index))
        if self.heap[bank].size == BANK_ENTRIES:
            self.spill_queue.append(entry)
            self.stats["spills"] += 1
            if len(self.spill_queue) > SPILL_QUEUE_DEPTH:
                raise ModelError("spill queue overflow")
            return
        level = self.heap[bank].insert(entry)
        self._take_token(bank, cycle, level)

    def _refill_insert(self, cycle: int, free: list[int]) -> None:
        if not self.refill_buffer:
            return
        roomy = [bank for bank in free if self.heap[bank].size < BANK_ENTRIES]
        if not roomy:
            return
        bank = min(roomy, key=lambda index: (self.heap[index].size, index))
        level = self.heap[bank].insert(self.refill_buffer.popleft())
        self._take_token(bank, cycle, level)

    # Bucket spill unit

    def _refill_allowed(self) -> bool:
        pending = len(self.refill_buffer) + self.reads_in_flight
        # Take a mark of 0 as 1, or spilled entries would never return
        mark = max(1, min(self.refill_low, REFILL_MARK_CEILING))
        if pending >= REFILL_BUFFER_DEPTH:
            return False
        if self.heap_entries + pending >= mark:
            return False
        return any(self.bucket_counts)

    def _issue_request(self) -> None:
        # Write the oldest spill if a bucket has room
        if self.spill_queue:
            entry = self.spill_queue[0]
            bucket = self.spill_bucket(entry.key)
            if bucket is not None:
                slot = self.bucket_counts[bucket]
                self.bucket_counts[bucket] += 1
                self._spl = SpillRequest(False, bucket, slot, entry.key, entry.handle)
                return

        # Read the top of the lowest bucket
        if self._refill_allowed():
            bucket = next(index for index, count in enumerate(self.bucket_counts) if count)
            self.bucket_counts[bucket] -= 1
            self.reads_in_flight += 1
            self.stats["refills"] += 1
            self._spl = SpillRequest(True, bucket, self.bucket_counts[bucket])

    # Output registers

    def _register_outputs(self, accepted: bool) -> None:
        waiting_inserts = sum(1 for item in self.window if not item.op.extract)
        self._op_ready = len(self.spill_queue) + waiting_inserts < SPILL_QUEUE_DEPTH
        if self.banks == 1 and accepted:
            self._op_ready = False
        self._rfl_ready = True
        self._rsp = self._responses.pop(self.cycle + 1, None)
        self._sts_count = self.heap_entries + len(self.refill_buffer)

        self._sts_ins_ok = self.free_slots > INS_OK_FREE_SLOTS and len(self.spill_queue) < INS_OK_QUEUE_MARK

        # Count as the RTL does where asked
        if self.rtl_status:
            held = self.waiting_inserts()
            self._sts_ins_ok = self.free_slots - held > INS_OK_FREE_SLOTS and held < INS_OK_QUEUE_MARK
        self._sts_idle = (
            all(end < self.cycle + 1 for end in self._token_end)
            and not self.window
            and not self.spill_queue
            and self._spl is None
            and self.reads_in_flight == 0
            and not self.refill_buffer
            and not any(self.bucket_counts)
            and not self._responses
        )


# Spill memory

@dataclass
class SpillMemory:
    tile: int = 0
    spill_base: int = 0
    latency: int = 20
    words: dict[int, int] = field(default_factory=dict)
    reads: deque = field(default_factory=deque)

    def accept(self, cycle: int, request: SpillRequest) -> None:
        address = spill_address(self.spill_base, self.tile, request.bucket, request.slot)
        if request.read:
            if address not in self.words:
                raise ModelError(f"read of an unwritten slot at {address:#x}")
            self.reads.append((cycle + self.latency, word_entry(self.words[address])))
        else:
            self.words[address] = entry_word(Entry(request.key, request.handle))

    def response(self, cycle: int) -> Optional[Entry]:
        if self.reads and self.reads[0][0] <= cycle:
            return self.reads[0][1]
        return None

    def retire(self) -> None:
        self.reads.popleft()


# Top steering

class QueuedInsert(NamedTuple):
    key: int
    handle: int
    tile: int
    stream: int
    sequence: int
    written: int = -1


@dataclass
class SteeringStats:
    cycles: int = 0
    inserts: int = 0
    delivered: int = 0
    extracts: int = 0
    none_responses: int = 0
    insert_stalls: int = 0
    extract_gaps: int = 0
    status_low: int = 0
    spill_writes: int = 0
    refill_reads: int = 0
    longest_wait: int = 0
    waits_excused: int = 0
    longest_ready_low: int = 0
    longest_ready_low_any: int = 0
    ready_runs_excused: int = 0
    worst_waiting: int = 0
    fewest_count: int = 1 << 30
    stream_inserts: list[int] = field(default_factory=lambda: [0] * STREAMS)
    longest_stall: list[int] = field(default_factory=lambda: [0] * STREAMS)

    @property
    def mops(self) -> float:
        return (self.inserts + self.delivered) / self.cycles * 1000.0 / PERIOD_NS


class SkidStage:
    def __init__(self) -> None:
        self.entries: deque = deque()
        self.ready = True

    @property
    def head(self):
        return self.entries[0] if self.entries else None

    def step(self, push, pop: bool) -> None:
        if pop:
            self.entries.popleft()
        if push is not None:
            if not self.ready:
                raise ModelError("push into a full skid buffer")
            self.entries.append(push)
        self.ready = len(self.entries) < SKID_DEPTH


def vertex_for_tile(tile: int, rng: random.Random) -> int:
    while True:
        handle = rng.randrange(1 << 16)
        folded = fold_handle(handle)
        if folded >> 2 == tile >> 2:
            return (handle << 2) | ((tile ^ folded) & 0x3)


class TopSteering:
    def __init__(
        self,
        queued: bool = True,
        status_registers: int = STATUS_REGISTERS,
        memory_latency: int = 24,
        link_ready: float = 1.0,
        bucket_shift: int = 12,
        refill_low: int = 96,
        mark: int = QUEUE_MARK,
        seed: int = 0,
    ) -> None:
        self.queued = queued
        self.mark = mark
        self.link_ready = link_ready
        self.link_held = False
        self.extract_open = True
        self.rng = random.Random(seed)
        self.cycle = 0

        # Tiles and their memory, each tile just out of reset
        self.tiles = []
        for _ in range(TILES):
            tile = TileModel(bucket_shift=bucket_shift, refill_low=refill_low, rtl_status=True)
            tile.clock(rst_n=False)
            tile.clock()
            self.tiles.append(tile)
        self.memories = [SpillMemory(tile=index, latency=memory_latency + REFILL_REGISTERS) for index in range(TILES)]

        # Spill links with their notch, relay and arbiter stages
        self.notch_spill = [SkidStage() for _ in range(TILES)]
        self.relay_spill = [SkidStage() for _ in range(TILES)]
        self.merge_last = [len(link) - 1 for link in SPILL_LINKS]
        self.link_last = len(SPILL_LINKS) - 1
        self.choice = SkidStage()
        self.request = SkidStage()

        # Insert ports
        self.skid: list[deque[QueuedInsert]] = [deque() for _ in range(STREAMS)]
        self.ready = [True] * STREAMS
        self.sequence = [0] * STREAMS

        # Queues and dispatcher
        self.queue: list[deque[QueuedInsert]] = [deque() for _ in range(TILES)]
        self.write_last = [STREAMS - 1] * TILES
        self.take_last = [STREAMS - 1] * TILES
        self.deferred = [False] * TILES
        self.room = [False] * TILES
        self.outstanding = [0] * TILES
        self.tile_pointer = 0
        self.stream_pointer = 0

        # Tile paths, oldest register first
        self.op_path = [deque([None] * OP_REGISTERS) for _ in range(TILES)]
        self.response_path = [deque([None] * RESPONSE_REGISTERS) for _ in range(TILES)]
        self.status_path = [deque([tile.outputs()] * status_registers) for tile in self.tiles]

        # Extract streams
        self.ring: list[deque[tuple[int, int]]] = [deque() for _ in range(STREAMS)]
        self.out: list[Optional[tuple[int, int]]] = [None] * STREAMS
        self.credit = [EXTRACT_CREDITS] * STREAMS
        self.in_flight = [0] * STREAMS

        # Checks and figures
        self.inserted: Counter = Counter()
        self.delivered: Counter = Counter()
        self.arrived = [[-1] * TILES for _ in range(STREAMS)]
        self.last_low = [-1] * TILES
        self.ready_lookback = 2
        self.ready_run = [0] * STREAMS
        self.run_excused = [False] * STREAMS
        self.stall_run = [0] * STREAMS
        self.stats = SteeringStats()
        self.covers: Counter = Counter()

    # Prefill

    def prefill(self, per_tile: int, rng: random.Random, tiles: Optional[list[int]] = None) -> None:
        # Fill the heaps first and then the buckets, through the back door
        for index in range(TILES) if tiles is None else tiles:
            tile = self.tiles[index]
            memory = self.memories[index]
            for count in range(per_tile):
                key = rng.randrange(1 << 16)
                vertex = vertex_for_tile(index, rng)
                entry = Entry(key, vertex >> 2 & 0xFFFF)
                bank = tile.heap[count % tile.banks]
                if bank.size < BANK_ENTRIES:
                    bank.insert(entry)
                else:
                    bucket = tile.spill_bucket(key)
                    slot = tile.bucket_counts[bucket]
                    tile.bucket_counts[bucket] += 1
                    memory.words[spill_address(memory.spill_base, index, bucket, slot)] = entry_word(entry)
                self.inserted[(key, vertex)] += 1

            # Let the status settle
            tile.clock()
            self.status_path[index] = deque([tile.outputs()] * len(self.status_path[index]))

    # Views

    def empty(self) -> bool:
        paths = self.op_path + self.response_path
        return (
            not any(self.skid)
            and not any(self.queue)
            and all(item is None for path in paths for item in path)
            and not any(self.ring)
            and all(entry is None for entry in self.out)
            and all(credit == EXTRACT_CREDITS for credit in self.credit)
            and all(tile.outputs().sts_idle and tile.outputs().sts_count == 0 for tile in self.tiles)
            and not any(memory.reads for memory in self.memories)
            and not any(stage.entries for stage in self.notch_spill + self.relay_spill + [self.choice, self.request])
        )

    def start_window(self) -> None:
        self.stats = SteeringStats()
        self.ready_run = [0] * STREAMS
        self.run_excused = [False] * STREAMS
        self.stall_run = [0] * STREAMS

    def finish_window(self) -> SteeringStats:
        for stream in range(STREAMS):
            self._close_ready_run(stream)
        return self.stats

    # Dispatcher

    def tile_order(self) -> list[int]:
        return sorted(range(TILES), key=lambda tile: (tile - self.tile_pointer) % TILES)

    def stream_order(self) -> list[int]:
        return sorted(range(STREAMS), key=lambda stream: (stream - self.stream_pointer) % STREAMS)

    def is_open(self, tile: int, status: TileOutputs, can_insert: bool) -> bool:
        forced = self.deferred[tile] and can_insert
        return self.extract_open and status.op_ready and self.room[tile] and not forced

    def rank(self, open_tiles: list[bool], can_insert: list[bool]) -> list[int]:
        order = [tile for tile in self.tile_order() if open_tiles[tile]]
        first = [tile for tile in order if not can_insert[tile]]
        below = [tile for tile in order if can_insert[tile] and len(self.queue[tile]) < self.mark]
        at_mark = [tile for tile in order if can_insert[tile] and len(self.queue[tile]) >= self.mark]
        return first + below + at_mark

    def choose(self, view: list[TileOutputs]) -> tuple[list[bool], list[Optional[int]]]:
        can_insert = [bool(self.queue[tile]) and view[tile].sts_ins_ok and view[tile].op_ready for tile in range(TILES)]
        open_tiles = [self.is_open(tile, view[tile], can_insert[tile]) for tile in range(TILES)]
        ranked = self.rank(open_tiles, can_insert)
        streams = [stream for stream in self.stream_order() if self.extract_open and self.credit[stream] > 0]

        # Pair the n-th ranked tile with the n-th stream that holds a credit
        extract_stream: list[Optional[int]] = [None] * TILES
        for tile, stream in zip(ranked, streams):
            extract_stream[tile] = stream

        # Insert wherever no extract was given
        insert_take = [can_insert[tile] and extract_stream[tile] is None for tile in range(TILES)]
        deferred = [can_insert[tile] and extract_stream[tile] is not None for tile in range(TILES)]

        # Count the cases that the checks must reach
        for tile in range(TILES):
            at_mark = can_insert[tile] and len(self.queue[tile]) >= self.mark
            self.covers["full queue"] += len(self.queue[tile]) == QUEUE_DEPTH
            self.covers["queue at the mark"] += at_mark
            self.covers["yield at the mark"] += at_mark and deferred[tile]
            self.covers["deferred insert"] += deferred[tile]
            self.covers["insert forced by the deferral flag"] += self.deferred[tile] and insert_take[tile]
            self.covers["queued insert held by sts_ins_ok low"] += bool(self.queue[tile]) and not view[tile].sts_ins_ok
        self.covers["fewer open tiles than streams with credit"] += len(ranked) < len(streams)
        self.deferred = deferred
        return insert_take, extract_stream

    def choose_present(
        self, view: list[TileOutputs], heads: list[Optional[QueuedInsert]]
    ) -> tuple[list[Optional[int]], list[Optional[int]]]:
        granted: list[Optional[int]] = [None] * TILES

        # Arbitrate each tile's inserts on the skid heads
        for tile in range(TILES):
            if not (view[tile].sts_ins_ok and view[tile].op_ready):
                continue
            for step in range(1, STREAMS + 1):
                stream = (self.take_last[tile] + step) % STREAMS
                if heads[stream] is not None and heads[stream].tile == tile:
                    granted[tile] = stream
                    self.take_last[tile] = stream
                    break

        # Give extracts to the other tiles in rotating order
        eligible = [
            self.extract_open and granted[tile] is None and view[tile].op_ready and self.room[tile]
            for tile in range(TILES)
        ]
        ranked = [tile for tile in self.tile_order() if eligible[tile]]
        streams = [stream for stream in self.stream_order() if self.extract_open and self.credit[stream] > 0]
        extract_stream: list[Optional[int]] = [None] * TILES
        for tile, stream in zip(ranked, streams):
            extract_stream[tile] = stream
        return granted, extract_stream

    def take_entry(self, tile: int) -> QueuedInsert:
        if not self.queue[tile]:
            raise ModelError(f"entry taken from the empty queue of u_tile_{tile}")
        return self.queue[tile].popleft()

    def write_queues(self, heads: list[Optional[QueuedInsert]], counts: list[int]) -> list[tuple[int, int]]:
        writes = []
        for tile in range(TILES):
            order = [(self.write_last[tile] + step) % STREAMS for step in range(1, STREAMS + 1)]
            requests = [stream for stream in order if heads[stream] is not None and heads[stream].tile == tile]
            winners = requests[: QUEUE_DEPTH - counts[tile]]
            if winners:
                self.write_last[tile] = winners[-1]
            writes += [(tile, stream) for stream in winners]
            self.covers["four writes to one queue"] += len(winners) == STREAMS
        return writes

    # Spill links and memory

    def move_spills(self, cycle: int) -> list[bool]:
        stats = self.stats

        # Send the oldest request to memory
        request = self.request.head
        sent = request is not None and not self.link_held and self.rng.random() < self.link_ready
        if sent:
            index, spill = request
            self.memories[index].accept(cycle, spill)
            if spill.read:
                stats.refill_reads += 1
            else:
                stats.spill_writes += 1

        # Serve the links in turn, each outer hub alternating between its two tiles
        chosen = None
        if self.choice.ready:
            for step in range(1, len(SPILL_LINKS) + 1):
                link = (self.link_last + step) % len(SPILL_LINKS)
                tiles = SPILL_LINKS[link]
                for turn in range(1, len(tiles) + 1):
                    position = (self.merge_last[link] + turn) % len(tiles)
                    if self.relay_spill[tiles[position]].head is not None:
                        chosen = tiles[position]
                        self.merge_last[link] = position
                        break
                if chosen is not None:
                    self.link_last = link
                    break

        # Move every stage from the state at the start of the cycle
        moved_choice = self.choice.head is not None and self.request.ready
        self.request.step(self.choice.head if moved_choice else None, sent)
        self.choice.step(None if chosen is None else self.relay_spill[chosen].head, moved_choice)
        spl_ready = []
        for index in range(TILES):
            notch = self.notch_spill[index]
            relay = self.relay_spill[index]
            moved_relay = notch.head is not None and relay.ready
            relay.step(notch.head if moved_relay else None, chosen == index)
            spl_ready.append(notch.ready)
            notch_push = self.tiles[index].outputs().spl
            notch.step((index, notch_push) if notch_push is not None and notch.ready else None, moved_relay)
        return spl_ready

    # Clock edge

    def clock(self, offers: list[Optional[tuple[int, int]]], sinks: list[bool]) -> list[bool]:
        cycle = self.cycle
        stats = self.stats
        view = [path[0] for path in self.status_path]
        seen = [path[0] for path in self.response_path]
        heads = [skid[0] if skid else None for skid in self.skid]
        counts = [len(queue) for queue in self.queue]

        # Note the tiles that the dispatcher sees unable to take an insert
        for tile in range(TILES):
            if not (view[tile].sts_ins_ok and view[tile].op_ready):
                self.last_low[tile] = cycle
                stats.status_low += 1
            stats.fewest_count = min(stats.fewest_count, view[tile].sts_count)

        # Follow ready and stall runs at the ports
        accepted = [offers[stream] is not None and self.ready[stream] for stream in range(STREAMS)]
        for stream in range(STREAMS):
            if self.ready[stream]:
                self._close_ready_run(stream)
            else:
                # Excuse a run in which the dispatcher saw the head's tile unable to take inserts, or in the
                # two cycles before it, because one such cycle just before the run can hold back a free entry;
                # with the two status registers that is from four cycles before the run at the tile's ports
                self.ready_run[stream] += 1
                if self.last_low[heads[stream].tile] > cycle - self.ready_run[stream] - self.ready_lookback:
                    self.run_excused[stream] = True
            if offers[stream] is not None and not accepted[stream]:
                stats.insert_stalls += 1
                self.stall_run[stream] += 1
                stats.longest_stall[stream] = max(stats.longest_stall[stream], self.stall_run[stream])
            else:
                self.stall_run[stream] = 0

        # Choose this cycle's ops
        popped = [False] * STREAMS
        ops: list[Optional[tuple[Op, Optional[QueuedInsert]]]] = [None] * TILES
        if self.queued:
            insert_take, extract_stream = self.choose(view)
            for tile in range(TILES):
                if insert_take[tile]:
                    entry = self.take_entry(tile)
                    wait = cycle - entry.written
                    if self.last_low[tile] > entry.written:
                        stats.waits_excused += 1
                    else:
                        stats.longest_wait = max(stats.longest_wait, wait)
                    ops[tile] = (Op(False, entry.key, entry.handle), entry)

            # Write the skid heads that fit the room at the start of the cycle
            for tile, stream in self.write_queues(heads, counts):
                self.queue[tile].append(heads[stream]._replace(written=cycle))
                popped[stream] = True
                if len(self.queue[tile]) > QUEUE_DEPTH:
                    raise ModelError(f"queue of u_tile_{tile} written beyond {QUEUE_DEPTH} entries")
        else:
            granted, extract_stream = self.choose_present(view, heads)
            for tile in range(TILES):
                if granted[tile] is not None:
                    entry = heads[granted[tile]]
                    popped[granted[tile]] = True
                    ops[tile] = (Op(False, entry.key, entry.handle), entry)

        # Take credits for the extracts
        dispatched = [0] * STREAMS
        for tile in range(TILES):
            stream = extract_stream[tile]
            if stream is not None:
                ops[tile] = (Op(True, tag=stream), None)
                dispatched[stream] = 1
                self.in_flight[stream] += 1
                stats.extracts += 1

        # Sort the responses seen at the relay registers by stream
        written: list[Optional[tuple[int, int]]] = [None] * STREAMS
        returned = [0] * STREAMS
        hit = [False] * STREAMS
        for tile in range(TILES):
            response = seen[tile]
            if response is None:
                continue
            stream = response.tag
            if hit[stream]:
                raise ModelError(f"two responses for ext{stream} in one cycle")
            hit[stream] = True
            self.in_flight[stream] -= 1
            if response.none:
                returned[stream] = 1
                stats.none_responses += 1
            else:
                written[stream] = (response.key, rebuild_vertex(tile, response.handle))

        # Move the extract FIFOs and return credits
        for stream in range(STREAMS):
            valid = self.out[stream] is not None
            taken = valid and sinks[stream]
            if taken:
                self.delivered[self.out[stream]] += 1
                stats.delivered += 1
            elif sinks[stream]:
                stats.extract_gaps += 1
            if self.ring[stream] and (sinks[stream] or not valid):
                self.out[stream] = self.ring[stream].popleft()
            elif taken:
                self.out[stream] = None
            if written[stream] is not None:
                self.ring[stream].append(written[stream])
            self.credit[stream] += returned[stream] + int(taken) - dispatched[stream]
            held = len(self.ring[stream]) + int(self.out[stream] is not None) + self.in_flight[stream]
            if self.credit[stream] < 0 or self.credit[stream] + held != EXTRACT_CREDITS:
                raise ModelError(f"ext{stream} credits {self.credit[stream]} do not cover {held} entries")

        # Clock the tiles and their memory
        spl_ready = self.move_spills(cycle)
        for index, tile in enumerate(self.tiles):
            memory = self.memories[index]
            arriving = self.op_path[index][0]
            op = arriving[0] if arriving is not None else None
            refill = memory.response(cycle)
            driven = tile.outputs()
            events = tile.clock(op=op, spl_ready=spl_ready[index], refill=refill)
            if op is not None and not events.accepted:
                raise ModelError(f"op reached u_tile_{index} with op_ready low")

            # Check each stream's order into the tile
            if op is not None and not op.extract:
                entry = arriving[1]
                if entry.sequence <= self.arrived[entry.stream][index]:
                    raise ModelError(f"ins{entry.stream} insert {entry.sequence} reached u_tile_{index} out of order")
                self.arrived[entry.stream][index] = entry.sequence

            if refill is not None and events.refill_taken:
                memory.retire()

            stats.worst_waiting = max(stats.worst_waiting, tile.waiting_inserts())

            self.status_path[index].popleft()
            self.status_path[index].append(driven)
            self.response_path[index].popleft()
            self.response_path[index].append(driven.rsp)

        # Load the dispatch registers and shift the op paths
        for tile in range(TILES):
            self.op_path[tile].popleft()
            self.op_path[tile].append(ops[tile])

        # Decide room a cycle ahead, for either outcome of this cycle's dispatch
        for tile in range(TILES):
            owed = self.outstanding[tile] - int(seen[tile] is not None)
            given = int(extract_stream[tile] is not None)
            self.outstanding[tile] = owed + given
            self.room[tile] = view[tile].sts_count > owed + given
            if not 0 <= self.outstanding[tile] < 16:
                raise ModelError(f"u_tile_{tile} has {self.outstanding[tile]} extracts outstanding")

        # Move the skid buffers and register ready
        for stream in range(STREAMS):
            if popped[stream]:
                self.skid[stream].popleft()
            if accepted[stream]:
                vertex, key = offers[stream]
                tile, handle = steer(vertex)
                self.skid[stream].append(QueuedInsert(key, handle, tile, stream, self.sequence[stream]))
                self.sequence[stream] += 1
                self.inserted[(key, vertex)] += 1
                stats.inserts += 1
                stats.stream_inserts[stream] += 1
            self.ready[stream] = len(self.skid[stream]) < SKID_DEPTH

        self.tile_pointer = (self.tile_pointer + 1) % TILES
        self.stream_pointer = (self.stream_pointer + 1) % STREAMS
        stats.cycles += 1
        self.cycle += 1
        return accepted

    def _close_ready_run(self, stream: int) -> None:
        if self.ready_run[stream] == 0:
            return
        self.stats.longest_ready_low_any = max(self.stats.longest_ready_low_any, self.ready_run[stream])
        if self.run_excused[stream]:
            self.stats.ready_runs_excused += 1
        else:
            self.stats.longest_ready_low = max(self.stats.longest_ready_low, self.ready_run[stream])
        self.ready_run[stream] = 0
        self.run_excused[stream] = False


# Steering workloads

class VertexSource:
    def __init__(self, traffic: str, rng: random.Random, hot_tile: int = 0, offer_share: float = 1.0) -> None:
        if traffic not in ("random", "shaped", "hot"):
            raise ValueError(f"unknown traffic {traffic}")
        self.traffic = traffic
        self.rng = rng
        self.hot_tile = hot_tile
        self.offer_share = offer_share
        self.offers: list[Optional[tuple[int, int]]] = [None] * STREAMS

    def present(self) -> list[Optional[tuple[int, int]]]:
        order = list(range(STREAMS))
        if self.traffic == "shaped":
            self.rng.shuffle(order)
        used = {steer(offer[0])[0] for offer in self.offers if offer is not None}
        for stream in order:
            if self.offers[stream] is not None or self.rng.random() >= self.offer_share:
                continue
            if self.traffic == "random":
                vertex = self.rng.randrange(1 << VERTEX_BITS)
            elif self.traffic == "hot":
                vertex = vertex_for_tile(self.hot_tile, self.rng)
            else:
                # Send the four streams to four different tiles, as the workload run does
                tile = self.rng.choice([tile for tile in range(TILES) if tile not in used])
                used.add(tile)
                vertex = vertex_for_tile(tile, self.rng)
            self.offers[stream] = (vertex, self.rng.randrange(1 << 16))
        return list(self.offers)

    def taken(self, accepted: list[bool]) -> None:
        for stream in range(STREAMS):
            if accepted[stream]:
                self.offers[stream] = None


def run_steering(
    traffic: str = "random",
    queued: bool = True,
    seed: int = 1,
    warmup: int = 500,
    cycles: int = 4000,
    prefill: int = 260,
    filled: Optional[list[int]] = None,
    hot_prefill: Optional[int] = None,
    status_registers: int = STATUS_REGISTERS,
    memory_latency: int = 24,
    link_ready: float = 0.95,
    mark: int = QUEUE_MARK,
    model_class: type = TopSteering,
) -> TopSteering:
    rng = random.Random(seed)
    model = model_class(
        queued=queued,
        status_registers=status_registers,
        memory_latency=memory_latency,
        link_ready=link_ready,
        mark=mark,
        seed=seed,
    )
    tiles = list(range(TILES)) if filled is None else filled
    if hot_prefill is not None:
        tiles = [tile for tile in tiles if tile != 0]
        model.prefill(hot_prefill, rng, [0])
    model.prefill(prefill, rng, tiles)
    source = VertexSource(traffic, rng)
    sinks = [True] * STREAMS
    for cycle in range(warmup + cycles):
        if cycle == warmup:
            model.start_window()
        source.taken(model.clock(source.present(), sinks))
    model.finish_window()
    return model


def drain_steering(model: TopSteering, limit: int = 20000) -> int:
    sinks = [True] * STREAMS
    for cycle in range(limit):
        if model.empty():
            return cycle
        model.clock([None] * STREAMS, sinks)
    raise ModelError(f"block not empty after {limit} cycles of drain")


# Steering figures

def steering_main(argv: Optional[list[str]] = None) -> int:
    global QUEUE_DEPTH
    parser = argparse.ArgumentParser(description="Top steering figures from the reference model")
    parser.add_argument("--traffic", nargs="+", choices=["random", "shaped", "hot"], default=["random", "shaped"])
    parser.add_argument("--design", nargs="+", choices=["plan", "present"], default=["plan", "present"])
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4, 5])
    parser.add_argument("--warmup", type=int, default=500)
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--prefill", type=int, default=260)
    parser.add_argument("--filled", type=int, default=TILES, help="tiles, from u_tile_0, that hold the prefill")
    parser.add_argument("--hot-prefill", type=int, default=None, help="entries in u_tile_0 at the start")
    parser.add_argument("--latency", type=int, default=24, help="memory read latency in cycles")
    parser.add_argument("--link-ready", type=float, default=0.95, help="share of cycles with mem_req_ready high")
    parser.add_argument("--status-registers", type=int, default=STATUS_REGISTERS)
    parser.add_argument("--mark", type=int, default=QUEUE_MARK, help="queued inserts that rank a tile last")
    parser.add_argument("--depth", type=int, default=QUEUE_DEPTH,
                        help="entries of each tile's insert queue (8 in the RTL; others only as a probe)")
    arguments = parser.parse_args(argv)
    QUEUE_DEPTH = arguments.depth

    print(f"steering: {arguments.cycles} cycles after {arguments.warmup} of warm-up, seeds "
          f"{' '.join(map(str, arguments.seeds))}, {arguments.prefill} entries in u_tile_0 to "
          f"u_tile_{arguments.filled - 1}, memory latency {arguments.latency}, link ready "
          f"{100 * arguments.link_ready:.0f}%, {arguments.status_registers} status registers, mark "
          f"{arguments.mark}, queues of {QUEUE_DEPTH}", flush=True)
    if arguments.hot_prefill is not None:
        print(f"steering: {arguments.hot_prefill} entries in u_tile_0", flush=True)
    start = time.time()
    for traffic in arguments.traffic:
        print(f"\n{traffic} vertices")
        print(f"{'design':8s} {'Mops':>7s} {'min':>7s} {'max':>7s} {'ins/cy':>6s} {'ext/cy':>6s} {'least':>6s} "
              f"{'stalls':>6s} {'gaps':>6s} {'none':>5s} {'wait':>4s} {'low':>4s} {'any':>4s} {'tile':>4s} {'ok low':>6s} "
              f"{'spills':>6s} {'reads':>6s} {'fewest':>6s}")
        for design in arguments.design:
            results = []
            for seed in arguments.seeds:
                model = run_steering(
                    traffic=traffic,
                    queued=design == "plan",
                    seed=seed,
                    warmup=arguments.warmup,
                    cycles=arguments.cycles,
                    prefill=arguments.prefill,
                    filled=list(range(arguments.filled)),
                    hot_prefill=arguments.hot_prefill,
                    status_registers=arguments.status_registers,
                    memory_latency=arguments.latency,
                    link_ready=arguments.link_ready,
                    mark=arguments.mark,
                )
                results.append(model.stats)

            # Print one row of means over the seeds
            mops = [result.mops for result in results]
            cycles = sum(result.cycles for result in results)
            least = min(min(result.stream_inserts) / result.cycles for result in results)
            print(f"{design:8s} {statistics.mean(mops):7.1f} {min(mops):7.1f} {max(mops):7.1f} "
                  f"{sum(result.inserts for result in results) / cycles:6.3f} "
                  f"{sum(result.delivered for result in results) / cycles:6.3f} {least:6.3f} "
                  f"{statistics.mean(result.insert_stalls for result in results):6.0f} "
                  f"{statistics.mean(result.extract_gaps for result in results):6.0f} "
                  f"{statistics.mean(result.none_responses for result in results):5.0f} "
                  f"{max(result.longest_wait for result in results):4d} "
                  f"{max(result.longest_ready_low for result in results):4d} "
                  f"{max(result.longest_ready_low_any for result in results):4d} "
                  f"{max(result.worst_waiting for result in results):4d} "
                  f"{statistics.mean(result.status_low for result in results):6.0f} "
                  f"{statistics.mean(result.spill_writes for result in results):6.0f} "
                  f"{statistics.mean(result.refill_reads for result in results):6.0f} "
                  f"{min(result.fewest_count for result in results):6d}", flush=True)
    print(f"\nsteering: done in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(steering_main())
