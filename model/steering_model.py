"""Insert steering throughput model"""

from __future__ import annotations

import argparse
import random
import statistics
import sys
import time
from collections import deque
from dataclasses import dataclass

STREAMS = 4
TILES = 8
SKID_DEPTH = 2
PERIOD_NS = 1.176
PREFILL = 260
WARMUP = 500
UNLIMITED = 1 << 40

# A tile is open to an extract while its entries of STATUS_DELAY cycles ago
# exceed the extracts sent to it in the last OUTSTANDING_CYCLES. This stands in
# for the status path and the room rule, which the model does not hold.
STATUS_DELAY = 8
OUTSTANDING_CYCLES = 9
COUNT_CEILING = 130


@dataclass(frozen=True)
class Config:
    name: str
    queued: bool = False
    depth: int = 0
    mark: int = 1
    yield_at_mark: bool = False


CONFIGS = [
    Config("present design, skid buffers only"),
    Config("queues of 8, mark 4, yield (plan)", True, 8, 4, True),
    Config("queues of 4, mark 2, yield", True, 4, 2, True),
    Config("queues of 8, mark 4, no yield", True, 8, 4, False),
]


@dataclass
class Result:
    cycles: int = 0
    inserts: int = 0
    extracts: int = 0
    stalls: int = 0
    idle_tiles: int = 0
    shared_cycles: int = 0
    longest_wait: int = 0
    longest_stall: int = 0
    fewest_entries: int = UNLIMITED
    stream_inserts: tuple = ()

    @property
    def mops(self) -> float:
        return (self.inserts + self.extracts) / self.cycles * 1000.0 / PERIOD_NS


class Block:
    def __init__(self, config: Config, traffic: str, seed: int, prefill: int, filled: int, offer_rate: float):
        self.config = config
        self.traffic = traffic
        self.offer_rate = offer_rate
        self.rng = random.Random(seed)
        self.skid = [deque() for _ in range(STREAMS)]
        self.offer: list[int | None] = [None] * STREAMS
        self.sequence = [0] * STREAMS
        self.queue = [deque() for _ in range(TILES)]
        self.deferred = [False] * TILES
        self.content = [prefill if tile < filled else 0 for tile in range(TILES)]
        self.history: deque[list[int]] = deque(maxlen=STATUS_DELAY)
        self.sent = [deque() for _ in range(TILES)]
        self.take_last = [STREAMS - 1] * TILES
        self.write_last = [STREAMS - 1] * TILES
        self.tile_pointer = 0
        self.stall_run = [0] * STREAMS
        self.last_taken = [[-1] * TILES for _ in range(STREAMS)]
        self.stream_inserts = [0] * STREAMS
        self.cycle = 0

    # Offer inserts at the ports, holding any that were not taken
    def draw_offers(self) -> None:
        if self.traffic == "hot":
            self.offer = [0] * STREAMS
            return

        if self.traffic == "random":
            for stream in range(STREAMS):
                if self.offer[stream] is None and (self.offer_rate >= 1.0 or self.rng.random() < self.offer_rate):
                    self.offer[stream] = self.rng.randrange(TILES)
            return

        # Send the four streams to four different tiles, as the workload run does
        used = {tile for tile in self.offer if tile is not None}
        order = list(range(STREAMS))
        self.rng.shuffle(order)
        for stream in order:
            if self.offer[stream] is None:
                tile = self.rng.choice([tile for tile in range(TILES) if tile not in used])
                self.offer[stream] = tile
                used.add(tile)

    @staticmethod
    def rotate(requests: list[bool], last: int, limit: int) -> list[int]:
        winners = []
        for step in range(1, len(requests) + 1):
            candidate = (last + step) % len(requests)
            if requests[candidate] and len(winners) < limit:
                winners.append(candidate)
        return winners

    def rotated(self, tiles: list[int]) -> list[int]:
        return sorted(tiles, key=lambda tile: (tile - self.tile_pointer) % TILES)

    def open_to_extract(self, tile: int) -> bool:
        seen = self.history[0][tile] if self.history else self.content[tile]
        return min(COUNT_CEILING, seen) > len(self.sent[tile])

    def step(self, result: Result | None) -> None:
        self.draw_offers()
        offered = [tile for tile in self.offer if tile is not None]
        if result is not None and len(set(offered)) < len(offered):
            result.shared_cycles += 1

        # Take the state at the start of the cycle
        ready = [len(self.skid[stream]) < SKID_DEPTH for stream in range(STREAMS)]
        heads = [self.skid[stream][0] if self.skid[stream] else None for stream in range(STREAMS)]
        counts = [len(self.queue[tile]) for tile in range(TILES)]
        open_tiles = [self.open_to_extract(tile) for tile in range(TILES)]
        insert_take = [False] * TILES
        pops: list[int] = []

        # Arbitrate per tile on the skid heads, as the present design does
        if not self.config.queued:
            for tile in range(TILES):
                requests = [head is not None and head[0] == tile for head in heads]
                winners = self.rotate(requests, self.take_last[tile], 1)
                if winners:
                    self.take_last[tile] = winners[0]
                    insert_take[tile] = True
                    pops.extend(winners)
            ranked = self.rotated([tile for tile in range(TILES) if not insert_take[tile] and open_tiles[tile]])

        # Rank tiles with nothing to insert, then those below the mark, then those at it
        else:
            holding = [count > 0 for count in counts]
            at_mark = [count >= self.config.mark for count in counts]
            first = [tile for tile in range(TILES) if not holding[tile]]
            second = [tile for tile in range(TILES)
                      if holding[tile] and not at_mark[tile] and not self.deferred[tile]]
            third = []
            if self.config.yield_at_mark:
                third = [tile for tile in range(TILES)
                         if holding[tile] and at_mark[tile] and not self.deferred[tile]]
            ranked = []
            for group in (first, second, third):
                ranked += self.rotated([tile for tile in group if open_tiles[tile]])

        # Pair the first four ranked tiles with the extract streams
        extract_tiles = ranked[:STREAMS]
        self.tile_pointer = (self.tile_pointer + 1) % TILES

        if self.config.queued:

            # Take the oldest queued insert at every tile given no extract
            for tile in range(TILES):
                took_extract = tile in extract_tiles
                if counts[tile] > 0 and not took_extract:
                    insert_take[tile] = True
                    stream, sequence, written = self.queue[tile].popleft()
                    if sequence < self.last_taken[stream][tile]:
                        raise AssertionError(f"tile {tile} took an insert of ins{stream} out of order")
                    self.last_taken[stream][tile] = sequence
                    if result is not None:
                        result.longest_wait = max(result.longest_wait, self.cycle - written)
                self.deferred[tile] = took_extract and counts[tile] > 0

            # Write skid heads into the queues, with room counted at the start of the cycle
            for tile in range(TILES):
                requests = [head is not None and head[0] == tile for head in heads]
                winners = self.rotate(requests, self.write_last[tile], self.config.depth - counts[tile])
                if winners:
                    self.write_last[tile] = winners[-1]
                for stream in winners:
                    self.queue[tile].append((stream, heads[stream][1], self.cycle))
                    pops.append(stream)

        for stream in pops:
            self.skid[stream].popleft()

        # Count entries per tile, refills ignored
        for tile in range(TILES):
            if insert_take[tile]:
                self.content[tile] += 1
        for tile in extract_tiles:
            self.content[tile] -= 1
            self.sent[tile].append(self.cycle)
        for tile in range(TILES):
            while self.sent[tile] and self.sent[tile][0] <= self.cycle - OUTSTANDING_CYCLES:
                self.sent[tile].popleft()
        self.history.append(list(self.content))

        # Accept the offers where ready was high
        accepted = 0
        for stream in range(STREAMS):
            if self.offer[stream] is None:
                self.stall_run[stream] = 0
            elif ready[stream]:
                self.skid[stream].append((self.offer[stream], self.sequence[stream]))
                self.sequence[stream] += 1
                self.offer[stream] = None
                self.stall_run[stream] = 0
                accepted += 1
                if result is not None:
                    self.stream_inserts[stream] += 1
            else:
                self.stall_run[stream] += 1

        if result is not None:
            result.cycles += 1
            result.inserts += accepted
            result.extracts += len(extract_tiles)
            result.stalls += sum(1 for stream in range(STREAMS) if self.offer[stream] is not None)
            result.idle_tiles += TILES - sum(insert_take) - len(extract_tiles)
            result.longest_stall = max(result.longest_stall, max(self.stall_run))
            result.fewest_entries = min(result.fewest_entries, min(self.content))
            result.stream_inserts = tuple(self.stream_inserts)
        self.cycle += 1


def run(config: Config, traffic: str, seed: int, cycles: int, prefill: int, filled: int, offer_rate: float) -> Result:
    block = Block(config, traffic, seed, prefill, filled, offer_rate)
    for _ in range(WARMUP):
        block.step(None)
    result = Result()
    for _ in range(cycles):
        block.step(result)
    return result


def main() -> int:
    parser = argparse.ArgumentParser(description="Insert steering throughput model")
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4, 5])
    parser.add_argument("--traffic", nargs="+", choices=["random", "shaped", "hot"], default=["random", "shaped"])
    parser.add_argument("--prefill", nargs="+", default=["unlimited", str(PREFILL)])
    parser.add_argument("--filled", type=int, default=TILES, help="tiles, from tile 0, that hold the prefill")
    parser.add_argument("--offer", type=float, nargs="+", default=[1.0], help="share of cycles with an insert offered")
    parser.add_argument("--only", default="", help="run only the configurations whose name holds this text")
    arguments = parser.parse_args()

    configs = [config for config in CONFIGS if arguments.only in config.name]
    if not configs:
        print(f"model: no configuration matches '{arguments.only}'")
        return 1

    print(f"model: {STREAMS} streams, {TILES} tiles, {arguments.cycles} cycles after {WARMUP} of warm-up, "
          f"seeds {' '.join(map(str, arguments.seeds))}, {PERIOD_NS} ns, status delay {STATUS_DELAY}")
    start = time.time()
    for offer_rate in arguments.offer:
        for prefill_name in arguments.prefill:
            prefill = UNLIMITED if prefill_name == "unlimited" else int(prefill_name)
            for traffic in arguments.traffic:

                # Print the heading of one table
                content = "unlimited entries" if prefill == UNLIMITED else f"{prefill} entries a tile at the start"
                tiles = "" if arguments.filled == TILES else f" in tiles 0 to {arguments.filled - 1} only"
                print(f"\n{traffic} vertices, inserts offered in {100 * offer_rate:.0f}% of cycles, {content}{tiles}")
                print(f"{'configuration':36s} {'Mops':>7s} {'min':>7s} {'max':>7s} {'ins/cy':>6s} {'ext/cy':>6s} "
                      f"{'least':>6s} {'stalls':>6s} {'idle':>6s} {'wait':>4s} {'run':>4s} {'fewest':>6s}")

                # Run every seed of one configuration and print its row
                for config in configs:
                    results = [run(config, traffic, seed, arguments.cycles, prefill, arguments.filled, offer_rate)
                               for seed in arguments.seeds]
                    mops = [result.mops for result in results]
                    cycles = sum(result.cycles for result in results)
                    least = min(min(result.stream_inserts) / result.cycles for result in results)
                    fewest = min(result.fewest_entries for result in results)
                    fewest_text = "-" if fewest >= UNLIMITED // 2 else str(fewest)
                    print(f"{config.name:36s} {statistics.mean(mops):7.1f} {min(mops):7.1f} {max(mops):7.1f} "
                          f"{sum(r.inserts for r in results) / cycles:6.3f} {sum(r.extracts for r in results) / cycles:6.3f} "
                          f"{least:6.3f} {statistics.mean(r.stalls for r in results):6.0f} "
                          f"{statistics.mean(r.idle_tiles for r in results):6.0f} "
                          f"{max(r.longest_wait for r in results):4d} {max(r.longest_stall for r in results):4d} "
                          f"{fewest_text:>6s}", flush=True)
                    if traffic == "random" and not config.queued:
                        shared = statistics.mean(result.shared_cycles / result.cycles for result in results)
                        print(f"{'':36s} two or more streams on one tile in {100 * shared:.1f}% of cycles")
    print(f"\nmodel: done in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
