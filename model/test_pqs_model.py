"""Reference model checks"""

import random
from collections import Counter, deque

import pytest

from pqs_model import (
    BANK_ENTRIES,
    BUCKET_SLOTS,
    BUCKETS,
    Entry,
    ModelError,
    Op,
    Response,
    SpillMemory,
    SpillRequest,
    TileModel,
    VERTEX_BITS,
    bucket_of,
    decode_mem_request,
    encode_mem_request,
    rebuild_vertex,
    spill_address,
    steer,
)

STATUS_DELAY = 2
OP_DELAY = 3


def reset(tile, cycles=2):
    for _ in range(cycles):
        tile.clock(rst_n=False)
    tile.clock()


def test_steering_round_trip():
    tiles_per_handle = {}
    for vertex in range(1 << VERTEX_BITS):
        tile, handle = steer(vertex)
        assert 0 <= tile < 8
        assert rebuild_vertex(tile, handle) == vertex
        tiles_per_handle.setdefault(handle, set()).add(tile)

    # Check four tiles for every handle
    assert all(len(tiles) == 4 for tiles in tiles_per_handle.values())
    print(f"steered {1 << VERTEX_BITS} vertices")


def test_address_and_formats():
    assert spill_address(0, 0, 0, 0) == 0
    assert spill_address(0x1000, 7, 15, 1023) == 0x1000 + ((7 * 16 + 15) * 1024 + 1023) * 8
    word = encode_mem_request(True, 0x1238, 5, data=0xABCD1234)
    fields = decode_mem_request(word)
    assert fields == {"data": 0xABCD1234, "address": 0x1238, "tile": 5, "fence": False, "write": True}
    request = SpillRequest(False, 9, 700, 0xBEEF, 0x1234)
    assert SpillRequest.decode(request.encode()) == request
    assert SpillRequest(True, 3, 5).encode() == (1 << 63) | (3 << 42) | (5 << 32)


def test_bucket_choice():
    assert bucket_of(0, 12) == 0
    assert bucket_of(0x1FFF, 12) == 1
    assert bucket_of(0xFFFF, 12) == 15
    assert bucket_of(959, 6) == 14
    assert bucket_of(960, 6) == 15
    assert bucket_of(0xFFFF, 6) == 15
    for shift in range(16):
        for key in (0, 1, 0x7FF, 0x8000, 0xFFFF):
            assert bucket_of(key, shift) == min(15, key >> shift)


def test_nearest_bucket_spill():
    tile = TileModel(bucket_shift=6)
    tile.bucket_counts[15] = BUCKET_SLOTS
    tile.bucket_counts[14] = BUCKET_SLOTS
    assert tile.spill_bucket(1000) == 13
    tile.bucket_counts[5] = BUCKET_SLOTS
    assert tile.spill_bucket(5 << 6) == 6
    tile.bucket_counts = [BUCKET_SLOTS] * BUCKETS
    tile.bucket_counts[0] = BUCKET_SLOTS - 1
    assert tile.spill_bucket(0xFFFF) == 0
    tile.bucket_counts[0] = BUCKET_SLOTS
    assert tile.spill_bucket(0xFFFF) is None


def test_full_bucket_spills_downward():
    tile = TileModel(bucket_shift=6, refill_low=1)
    memory = SpillMemory()
    reset(tile)
    handle = 0
    writes = []
    while len(writes) < BUCKET_SLOTS + 4:
        out = tile.outputs()
        op = None
        if out.sts_ins_ok and handle < 2 * BANK_ENTRIES + BUCKET_SLOTS + 4:
            op = Op(False, 960 + handle % 64, handle)
        events = tile.clock(op=op, spl_ready=True)
        handle += events.accepted
        if events.spl_sent is not None:
            memory.accept(tile.cycle, events.spl_sent)
            writes.append(events.spl_sent)

    # Check the order of bucket use
    assert all(request.bucket == 15 for request in writes[:BUCKET_SLOTS])
    assert all(request.bucket == 14 for request in writes[BUCKET_SLOTS:])
    assert [request.slot for request in writes[BUCKET_SLOTS:]] == [0, 1, 2, 3]
    assert tile.stats["refills"] == 0
    print(f"spilled {len(writes)} entries")


def test_periodic_pattern_keeps_banks_balanced():
    tile = TileModel(refill_low=1)
    reset(tile)
    rng = random.Random(7)

    # Fill both banks to 32 with spaced inserts
    for handle in range(64):
        tile.clock(op=Op(False, rng.randrange(1 << 16), handle))
        tile.clock()
        tile.clock()
    for _ in range(8):
        tile.clock()
    assert [bank.size for bank in tile.heap] == [32, 32]

    # Run insert, extract at one op a cycle
    handle = 64
    answered = 0
    for cycle in range(4000):
        out = tile.outputs()
        assert out.op_ready
        if out.rsp is not None:
            assert not out.rsp.none
            answered += 1
        if cycle % 2 == 0:
            op = Op(False, rng.randrange(1 << 16), handle)
            handle += 1
        else:
            op = Op(True, tag=1)
        tile.clock(op=op)
        assert abs(tile.heap[0].size - tile.heap[1].size) <= 4
    assert tile.stats["spills"] == 0
    assert tile.stats["none_busy"] == 0
    print(f"answered {answered} extracts, bank sizes {[bank.size for bank in tile.heap]}")


def test_extract_with_one_bank_empty():
    tile = TileModel(refill_low=1)
    reset(tile)
    start = tile.cycle

    # Send insert, extract, insert, extract into an empty tile
    ops = [Op(False, 100, 1), Op(True, tag=1), Op(False, 200, 2), Op(True, tag=3)]
    responses = {}
    for step in range(12):
        rsp = tile.outputs().rsp
        if rsp is not None:
            responses[tile.cycle - start] = rsp
        tile.clock(op=ops[step] if step < len(ops) else None)

    # Check the second extract finds both banks empty and gets rsp_none
    assert responses == {
        5: Response(False, 100, 1, 1),
        7: Response(True, 0, 0, 3),
    }
    assert tile.stats["none_empty"] == 1
    assert tile.stats["none_busy"] == 0
    assert tile.outputs().sts_count == 1


def run_ops(tile, ops, refills=None, steps=16):
    refills = refills or {}
    start = tile.cycle
    responses = {}
    for step in range(steps):
        rsp = tile.outputs().rsp
        if rsp is not None:
            responses[tile.cycle - start] = rsp
        op = ops[step] if step < len(ops) else None
        tile.clock(op=op, spl_ready=True, refill=refills.get(step))
    return responses


def test_new_extract_takes_refill_while_older_insert_issues():
    tile = TileModel(refill_low=96)
    reset(tile)
    tile.bucket_counts[0] = 1
    ops = [Op(False, 100, 1), Op(True, tag=1), Op(False, 200, 2), Op(True, tag=3)]
    responses = run_ops(tile, ops, refills={3: Entry(50, 9)})
    assert responses == {
        5: Response(False, 100, 1, 1),
        7: Response(False, 50, 9, 3),
    }
    assert [bank.entries() for bank in tile.heap] == [[], [Entry(200, 2)]]
    assert tile.stats["none_empty"] == 0 and tile.stats["none_busy"] == 0
    print(f"responses {responses}")


def test_insert_issues_beside_extract_answered_with_none():
    tile = TileModel(refill_low=1)
    reset(tile)
    ops = [Op(False, 100, 1), Op(True, tag=1), Op(True, tag=2), Op(False, 200, 2), Op(True, tag=0)]
    responses = run_ops(tile, ops)
    assert responses == {
        5: Response(False, 100, 1, 1),
        6: Response(True, 0, 0, 2),
        8: Response(False, 200, 2, 0),
    }
    assert tile.stats["none_empty"] == 1
    print(f"responses {responses}")


def test_extract_at_limit_with_busy_bank_gets_none():
    tile = TileModel(refill_low=1)
    reset(tile)
    ops = [
        Op(False, 100, 1),
        Op(False, 200, 2),
        Op(False, 300, 3),
        Op(True, tag=3),
        Op(False, 400, 4),
        Op(True, tag=1),
        Op(True, tag=2),
        Op(True, tag=3),
    ]
    responses = run_ops(tile, ops)
    assert responses == {
        7: Response(False, 100, 1, 3),
        9: Response(False, 300, 3, 1),
        10: Response(False, 200, 2, 2),
        11: Response(True, 0, 0, 3),
    }
    assert tile.stats["none_busy"] == 1
    assert tile.outputs().sts_count == 1
    print(f"responses {responses}")


def test_smaller_refill_leaves_bank_free():
    tile = TileModel(refill_low=96)
    reset(tile)
    tile.bucket_counts[0] = 1
    ops = [Op(False, 100, 1), Op(True, tag=1), Op(True, tag=2)]
    responses = run_ops(tile, ops, refills={1: Entry(5, 77)})

    # Check the second extract finds bank 0 free again
    assert responses == {
        5: Response(False, 5, 77, 1),
        6: Response(False, 100, 1, 2),
    }
    assert tile.stats["none_busy"] == 0


def test_reset_drops_work_and_holds_ready():
    tile = TileModel()
    reset(tile)
    assert tile.outputs().op_ready
    tile.clock(op=Op(False, 5, 1))
    tile.clock(op=Op(True, tag=2))
    tile.clock(rst_n=False)
    assert not tile.outputs().op_ready
    assert not tile.outputs().rfl_ready

    # Refuse ops in the first cycle after reset
    events = tile.clock(op=Op(False, 6, 2))
    assert not events.accepted
    out = tile.outputs()
    assert out.op_ready
    assert out.sts_count == 0 and out.sts_idle
    for _ in range(8):
        assert tile.outputs().rsp is None
        tile.clock()


def drive(seed, cycles, banks=2):
    rng = random.Random(seed)
    tile = TileModel(banks=banks, bucket_shift=rng.choice([8, 10, 12]), refill_low=rng.choice([40, 96, 127]))
    memory = SpillMemory(latency=rng.randint(2, 60))
    reset(tile)

    status = deque([tile.outputs()] * (STATUS_DELAY + 1), maxlen=STATUS_DELAY + 1)
    op_pipe = deque([None] * OP_DELAY)
    expected = {}
    inserted = Counter()
    returned = Counter()
    outstanding = 0
    handle = 0
    stall = 0
    insert_share = 0.6

    for cycle in range(cycles + 20000):
        out = tile.outputs()
        draining = cycle >= cycles
        if cycle % 500 == 0 and not draining:
            insert_share = rng.choice([0.2, 0.5, 0.6, 0.9])

        # Check the response against its due cycle
        due = expected.pop(tile.cycle, None)
        if due is None:
            assert out.rsp is None
        else:
            assert out.rsp is not None and out.rsp.tag == due
            outstanding -= 1
            if not out.rsp.none:
                returned[Entry(out.rsp.key, out.rsp.handle)] += 1

        # Dispatch as the top does, from a delayed status view
        seen = status[0]
        op = None
        if banks == 2 or cycle % 2 == 0:
            if not draining and seen.sts_ins_ok and rng.random() < insert_share:
                op = Op(False, rng.randrange(1 << 16), handle & 0xFFFF)
                handle += 1
            elif seen.sts_count > outstanding and rng.random() < 0.8:
                op = Op(True, tag=rng.randrange(4))
                outstanding += 1
        op_pipe.append(op)
        arriving = op_pipe.popleft()
        if arriving is not None:
            assert out.op_ready, "op_ready fell in correct use"
            if arriving.extract:
                expected[tile.cycle + 4] = arriving.tag
            else:
                inserted[Entry(arriving.key, arriving.handle)] += 1

        # Stall the memory now and then
        if stall == 0 and rng.random() < 0.01:
            stall = rng.randint(1, 80)
        spl_ready = stall == 0 and rng.random() < 0.9
        stall = max(0, stall - 1)
        refill = memory.response(tile.cycle)

        events = tile.clock(op=arriving, spl_ready=spl_ready, refill=refill)
        assert events.accepted == (arriving is not None)
        if events.spl_sent is not None:
            memory.accept(tile.cycle, events.spl_sent)
        if refill is not None and events.refill_taken:
            memory.retire()
        status.append(tile.outputs())

        final = tile.outputs()
        if draining and not expected and not any(op_pipe) and final.sts_idle and final.sts_count == 0:
            break
    else:
        pytest.fail("tile did not drain")

    for bank in tile.heap:
        bank.check()
    assert returned == inserted
    assert tile.stats["dropped_refills"] == 0
    return tile, sum(inserted.values())


@pytest.mark.parametrize("seed", range(6))
def test_conservation_random_traffic(seed):
    tile, count = drive(seed, 6000)
    print(f"seed {seed}: {count} entries conserved, stats {tile.stats}")


def test_conservation_single_bank():
    tile, count = drive(100, 4000, banks=1)
    print(f"one bank: {count} entries conserved, stats {tile.stats}")


def spill_stall(seed, op_delay):
    rng = random.Random(seed)
    tile = TileModel(refill_low=1)
    reset(tile)
    status = deque([tile.outputs()] * (STATUS_DELAY + 1), maxlen=STATUS_DELAY + 1)
    op_pipe = deque([None] * op_delay)
    handle = 0
    ready_fell = False
    worst = 0
    for cycle in range(3000):
        out = tile.outputs()
        op = None
        if status[0].sts_ins_ok:
            if rng.random() < 0.75:
                op = Op(False, rng.randrange(1 << 16), handle & 0xFFFF)
                handle += 1
            else:
                op = Op(True)
        op_pipe.append(op)
        arriving = op_pipe.popleft()
        if arriving is not None and not out.op_ready:
            ready_fell = True
            arriving = None

        # Hold the memory off for long stretches
        spl_ready = cycle < 300 or cycle % 400 > 350
        tile.clock(op=arriving, spl_ready=spl_ready)
        waiting_inserts = sum(1 for item in tile.window if not item.op.extract)
        worst = max(worst, len(tile.spill_queue) + waiting_inserts)
        status.append(tile.outputs())

    # A mark of 1 reads only into an empty heap, which this traffic never leaves
    assert tile.stats["refills"] == 0
    return worst, ready_fell


def test_spill_margin_holds_with_five_cycle_loop():
    for seed in range(8):
        worst, ready_fell = spill_stall(seed, OP_DELAY)
        assert not ready_fell
        assert worst <= 15
    print(f"worst queue plus waiting inserts {worst}")


def test_spill_margin_fails_with_eight_cycle_loop():
    results = [spill_stall(seed, OP_DELAY + 3) for seed in range(8)]
    assert any(ready_fell for _, ready_fell in results)


def test_refill_mark_of_zero_still_drains():
    tile = TileModel(refill_low=0)
    memory = SpillMemory(latency=10)
    reset(tile)
    returned = Counter()

    def step(op=None):
        refill = memory.response(tile.cycle)
        events = tile.clock(op=op, spl_ready=True, refill=refill)
        if events.spl_sent is not None:
            memory.accept(tile.cycle, events.spl_sent)
        if refill is not None and events.refill_taken:
            memory.retire()
        rsp = tile.outputs().rsp
        if rsp is not None and not rsp.none:
            returned[Entry(rsp.key, rsp.handle)] += 1
        return events

    # Fill the heaps and spill 20 entries to buckets 0 and 1
    entries = [Entry((index % 2) * 4096 + index, index) for index in range(2 * BANK_ENTRIES + 20)]
    for entry in entries:
        assert step(Op(False, entry.key, entry.handle)).accepted
        step()
        step()
    assert sum(tile.bucket_counts[:2]) == 20

    # Extract until every entry is back
    for cycle in range(5000):
        if len(returned) == len(entries):
            break
        step(Op(True) if cycle % 4 == 0 else None)
    assert returned == Counter(entries)
    assert tile.stats["refills"] == 20
    print(f"returned {sum(returned.values())} entries, {tile.stats['refills']} refills")


def test_heap_order_within_bank():
    rng = random.Random(3)
    tile = TileModel(refill_low=1)
    reset(tile)
    keys = [rng.randrange(1 << 16) for _ in range(40)]
    for handle, key in enumerate(keys):
        tile.clock(op=Op(False, key, handle))
        tile.clock()
        tile.clock()

    # Extract slowly so both banks are free each time
    results = []
    for _ in range(len(keys)):
        tile.clock(op=Op(True))
        for _ in range(5):
            rsp = tile.outputs().rsp
            if rsp is not None:
                results.append(rsp.key)
            tile.clock()
    assert results == sorted(keys)


def test_bank_rejects_overfill():
    tile = TileModel()
    bank = tile.heap[0]
    for key in range(BANK_ENTRIES):
        bank.insert(Entry(key, key))
    bank.check()
    with pytest.raises(ModelError):
        bank.insert(Entry(1, 1))


def tie_bank():
    tile = TileModel()
    bank = tile.heap[0]
    for entry in (Entry(1, 0), Entry(5, 1), Entry(5, 2)):
        bank.insert(entry)
    return bank


def test_insert_keeps_stored_entry_and_goes_left_on_ties():
    bank = tie_bank()
    assert bank.insert(Entry(1, 3)) == 2
    assert bank.insert(Entry(5, 4)) == 2
    assert bank.nodes[:7] == [Entry(1, 0), Entry(1, 3), Entry(5, 2), Entry(5, 1), None, Entry(5, 4), None]
    bank.check()


def test_extract_moves_right_child_up_on_equal_keys():
    bank = tie_bank()
    result, _ = bank.extract()
    assert result == Entry(1, 0)
    assert bank.nodes[:3] == [Entry(5, 2), Entry(5, 1), None]
    assert [bank.extract()[0] for _ in range(2)] == [Entry(5, 2), Entry(5, 1)]
    bank.check()


def test_replacement_moves_equal_child_up():
    bank = tie_bank()
    result, level = bank.extract_replace(Entry(5, 3))
    assert result == Entry(1, 0)
    assert level == 1
    assert bank.nodes[:3] == [Entry(5, 2), Entry(5, 1), Entry(5, 3)]
    bank.check()
