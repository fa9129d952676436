"""Top steering checks"""

import random
from collections import Counter, deque

import pytest

from pqs_model import (
    BANK_ENTRIES,
    QUEUE_DEPTH,
    QUEUE_MARK,
    STATUS_REGISTERS,
    STREAMS,
    TILES,
    ModelError,
    QueuedInsert,
    TileOutputs,
    TopSteering,
    VertexSource,
    drain_steering,
    run_steering,
)

WAIT_BOUND = 16
READY_LOW_BOUND = 7
SPILL_BOUND = 8 + 5

# Plan figures for a 4,000-cycle window with 260 entries a tile (run window of the abstract model)
ABSTRACT_MOPS = {"random": 6801.4, "shaped": 6802.7}
MOPS_TOLERANCE = 0.005

# Hot phases of the plan, each short enough that the tiles giving the extracts keep entries
HOT = dict(traffic="hot", warmup=30, cycles=100, hot_prefill=0)
HOT_FOUR = dict(traffic="hot", warmup=30, cycles=100, filled=[0, 1, 2, 3])


def report(name, model):
    stats = model.stats
    print(f"{name}: {stats.mops:.1f} Mops, {stats.inserts / stats.cycles:.3f} inserts and "
          f"{stats.delivered / stats.cycles:.3f} extracts a cycle, {stats.insert_stalls} stalls, "
          f"wait {stats.longest_wait} ({stats.waits_excused} excused), ready low {stats.longest_ready_low} "
          f"({stats.ready_runs_excused} excused, {stats.longest_ready_low_any} in all), "
          f"{stats.worst_waiting} waiting at a tile, {stats.spill_writes} spills, {stats.refill_reads} refills")


def status(**changes):
    values = dict(op_ready=True, rsp=None, spl=None, rfl_ready=True, sts_count=100, sts_ins_ok=True, sts_idle=False)
    values.update(changes)
    return TileOutputs(**values)


def queue_entries(tile, count, stream=0):
    return [QueuedInsert(index, index, tile, stream, index) for index in range(count)]


# Queue writes and the choice

def test_writes_in_round_robin_within_the_room():
    model = TopSteering()
    heads = [QueuedInsert(stream, stream, 0, stream, 0) for stream in range(STREAMS)]
    model.write_last[0] = 1
    writes = model.write_queues(heads, [QUEUE_DEPTH - 2] + [0] * (TILES - 1))
    assert writes == [(0, 2), (0, 3)]
    assert model.write_last[0] == 3

    # Check that every head fits an empty queue
    writes = model.write_queues(heads, [0] * TILES)
    assert writes == [(0, 0), (0, 1), (0, 2), (0, 3)]


def test_room_is_counted_at_the_start_of_the_cycle():
    model = TopSteering()
    model.extract_open = False
    model.queue[0].extend(queue_entries(0, QUEUE_DEPTH))
    for stream in range(STREAMS):
        sequence = QUEUE_DEPTH if stream == 0 else 0
        model.skid[stream].append(QueuedInsert(100 + stream, stream, 0, stream, sequence))
    model.sequence = [QUEUE_DEPTH + 1, 1, 1, 1]

    # Check that the entry taken in a cycle is written again only in the next one
    lengths = []
    skids = []
    for _ in range(5):
        model.clock([None] * STREAMS, [True] * STREAMS)
        lengths.append(len(model.queue[0]))
        skids.append(sum(len(skid) for skid in model.skid))
    assert lengths == [7, 7, 7, 7, 7]
    assert skids == [4, 3, 2, 1, 0]


def test_choice_ranks_groups_and_forces_deferred_insert():
    model = TopSteering()
    model.queue[0].extend(queue_entries(0, QUEUE_MARK + 1))
    model.queue[1].extend(queue_entries(1, QUEUE_MARK - 2))
    model.queue[2].extend(queue_entries(2, 3))
    model.room = [True] * 7 + [False]
    view = [status() for _ in range(TILES)]
    view[2] = status(sts_ins_ok=False)
    view[6] = status(op_ready=False)

    # Give extracts first to the tiles that cannot take an insert
    inserts, extracts = model.choose(view)
    assert extracts == [None, None, 0, 1, 2, 3, None, None]
    assert inserts == [True, True] + [False] * 6

    # Let the tile below the mark yield before the one at it
    model.room = [True, True, True, False, False, False, False, False]
    model.credit = [16, 16, 0, 0]
    inserts, extracts = model.choose(view)
    assert extracts == [None, 1, 0, None, None, None, None, None]
    assert inserts == [True] + [False] * 7

    # Let both yield, then force both to insert
    model.credit = [16] * STREAMS
    model.deferred = [False] * TILES
    inserts, extracts = model.choose(view)
    assert extracts[:3] == [2, 1, 0]
    assert inserts == [False] * TILES
    assert model.deferred[:2] == [True, True]
    inserts, extracts = model.choose(view)
    assert extracts == [None, None, 0] + [None] * 5
    assert inserts == [True, True] + [False] * 6


def test_room_rule_closes_a_tile():
    model = TopSteering()
    view = [status(sts_count=0) for _ in range(TILES)]
    view[3] = status(sts_count=1)
    model.status_path = [deque([entry] * STATUS_REGISTERS) for entry in view]

    # Check that a tile holding one entry takes one extract and then closes
    given = []
    for _ in range(3):
        model.clock([None] * STREAMS, [False] * STREAMS)
        given.append([index for index, path in enumerate(model.op_path) if path[-1] is not None])
    assert given == [[], [3], []]


# Order and conservation

def test_stream_order_and_conservation_under_link_stalls():
    rng = random.Random(11)
    model = TopSteering(seed=11)
    model.prefill(160, rng)
    source = VertexSource("random", rng)
    for cycle in range(3000):
        model.link_held = cycle % 500 >= 350
        source.taken(model.clock(source.present(), [rng.random() < 0.9 for _ in range(STREAMS)]))
    arrived = sum(1 for stream in model.arrived for sequence in stream if sequence >= 0)
    print(f"{sum(model.sequence)} inserts accepted, {model.stats.status_low} tile cycles with sts_ins_ok low seen")
    assert model.stats.status_low > 0
    assert arrived == STREAMS * TILES

    # Check that every entry comes out once
    model.link_held = False
    cycles = drain_steering(model)
    assert model.delivered == model.inserted
    print(f"drained {sum(model.delivered.values())} entries in {cycles} cycles")


def test_stream_order_hot_tile():
    model = run_steering(**HOT)
    report("hot", model)
    assert model.arrived[0][0] > 0


class NewestFirst(TopSteering):
    def take_entry(self, tile):
        return self.queue[tile].pop()


def test_order_check_fails_when_the_newest_entry_goes_first():
    with pytest.raises(ModelError, match="out of order"):
        run_steering(model_class=NewestFirst, traffic="random", warmup=100, cycles=1000)


# Bounds while sts_ins_ok and op_ready stay high

def bounds_held(model):
    return model.stats.longest_wait <= WAIT_BOUND and model.stats.longest_ready_low <= READY_LOW_BOUND


@pytest.mark.parametrize("name, settings", [
    ("random", dict(traffic="random", warmup=500, cycles=1500)),
    ("hot", HOT),
    ("hot_four", HOT_FOUR),
])
def test_bounds(name, settings):
    model = run_steering(**settings)
    report(name, model)
    assert bounds_held(model)
    if name != "random":
        assert model.stats.waits_excused == 0 and model.stats.ready_runs_excused == 0
        assert model.stats.longest_ready_low_any == model.stats.longest_ready_low


class WithoutDeferral(TopSteering):
    def is_open(self, tile, status, can_insert):
        return self.extract_open and status.op_ready and self.room[tile]


def hot_phases_match(model_class=TopSteering):
    hot_model = run_steering(model_class=model_class, **HOT)
    four_model = run_steering(model_class=model_class, **HOT_FOUR)
    report(f"hot, {model_class.__name__}", hot_model)
    report(f"hot_four, {model_class.__name__}", four_model)
    hot = hot_model.stats
    four = four_model.stats
    return (
        hot.inserts == hot.cycles
        and hot.delivered == 4 * hot.cycles
        and max(hot.longest_stall) <= 3
        and four.inserts == four.cycles // 2
        and four.delivered == 7 * four.cycles // 2
        and max(four.longest_stall) <= 7
    )


def test_hot_phases_match_the_plan():
    assert hot_phases_match()


def test_hot_phase_check_fails_without_the_deferral_flag():
    assert not hot_phases_match(WithoutDeferral)


class WithoutLookback(TopSteering):
    def __init__(self, **settings):
        super().__init__(**settings)
        self.ready_lookback = 0


def test_ready_bound_needs_the_status_high_before_the_run():
    settings = dict(traffic="hot", warmup=30, cycles=400, hot_prefill=0)
    model = run_steering(**settings)
    bare = run_steering(model_class=WithoutLookback, **settings)
    report("hot over 400 cycles", model)
    report("hot over 400 cycles, runs judged on their own cycles", bare)
    assert model.stats.longest_ready_low <= READY_LOW_BOUND
    assert bare.stats.longest_ready_low > READY_LOW_BOUND


def test_bounds_fail_without_the_deferral_flag():
    model = run_steering(model_class=WithoutDeferral, **HOT_FOUR)
    report("hot_four without the deferral flag", model)
    assert not bounds_held(model)


# Spill margin

def spill_stall(status_registers, queued=True):
    rng = random.Random(5)
    model = TopSteering(queued=queued, status_registers=status_registers, seed=5)
    model.prefill(2 * BANK_ENTRIES, rng, [0])
    model.extract_open = False
    model.link_held = True
    source = VertexSource("hot", rng)
    for _ in range(80):
        source.taken(model.clock(source.present(), [True] * STREAMS))
    return model


def spill_margin_held(model):
    return model.stats.worst_waiting <= SPILL_BOUND


@pytest.mark.parametrize("queued", [True, False])
def test_spill_margin_holds(queued):
    model = spill_stall(STATUS_REGISTERS, queued)
    print(f"{'queues' if queued else 'skid buffers only'}: at most {model.stats.worst_waiting} inserts waiting")
    assert spill_margin_held(model)
    assert model.stats.worst_waiting == SPILL_BOUND


def test_spill_margin_holds_with_traffic_and_link_stalls():
    rng = random.Random(3)
    model = TopSteering(seed=3)
    model.prefill(2 * BANK_ENTRIES, rng)
    source = VertexSource("random", rng)
    for cycle in range(2000):
        model.link_held = cycle % 400 >= 200
        source.taken(model.clock(source.present(), [True] * STREAMS))
    print(f"at most {model.stats.worst_waiting} inserts waiting, {model.stats.status_low} tile cycles with "
          f"sts_ins_ok low seen")
    assert model.stats.status_low > 0
    assert spill_margin_held(model)


def test_spill_margin_fails_with_a_third_status_register():
    model = spill_stall(STATUS_REGISTERS + 1)
    print(f"three status registers: at most {model.stats.worst_waiting} inserts waiting")
    assert not spill_margin_held(model)


# Throughput with refills

def throughput_close(model, traffic):
    return abs(model.stats.mops - ABSTRACT_MOPS[traffic]) <= MOPS_TOLERANCE * ABSTRACT_MOPS[traffic]


def throughput(traffic, queued=True):
    models = [run_steering(traffic=traffic, queued=queued, seed=seed, warmup=500, cycles=2000) for seed in (1, 2, 3)]
    for seed, model in enumerate(models, 1):
        report(f"{traffic}, {'plan' if queued else 'present design'}, seed {seed}", model)
        assert model.stats.spill_writes > 0 and model.stats.refill_reads > 0
    return sum(model.stats.mops for model in models) / len(models)


def throughput_close(mops, traffic):
    return abs(mops - ABSTRACT_MOPS[traffic]) <= MOPS_TOLERANCE * ABSTRACT_MOPS[traffic]


@pytest.mark.parametrize("traffic", ["random", "shaped"])
def test_throughput_against_the_abstract_model(traffic):
    mops = throughput(traffic)
    print(f"{traffic}: {mops:.1f} Mops against {ABSTRACT_MOPS[traffic]} from the abstract model")
    assert throughput_close(mops, traffic)


def test_throughput_check_fails_for_the_present_design():
    mops = throughput("random", queued=False)
    print(f"present design, random: {mops:.1f} Mops")
    assert not throughput_close(mops, "random")


# Cover

def test_cases_are_reached():
    covers = Counter()
    for settings in (HOT, HOT_FOUR, dict(traffic="random", warmup=100, cycles=600)):
        covers += run_steering(**settings).covers
    covers += spill_stall(STATUS_REGISTERS).covers
    for name in sorted(covers):
        print(f"{name}: {covers[name]}")
    expected = {
        "four writes to one queue",
        "full queue",
        "queue at the mark",
        "deferred insert",
        "insert forced by the deferral flag",
        "yield at the mark",
        "fewer open tiles than streams with credit",
        "queued insert held by sts_ins_ok low",
    }
    assert {name for name, count in covers.items() if count > 0} >= expected
