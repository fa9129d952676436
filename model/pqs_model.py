"""Sapele-PQS reference model"""

from __future__ import annotations

from collections import deque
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
    def __init__(self, banks: int = 2, bucket_shift: int = 12, refill_low: int = 96) -> None:
        if banks not in (1, 2):
            raise ValueError("banks must be 1 or 2")
        self.banks = banks
        self.bucket_shift = bucket_shift
        self.refill_low = refill_low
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
