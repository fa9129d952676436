#!/usr/bin/env python3
"""Judge the top bench's runs of insN_ready low against the specification's condition.

The Sapele-PQS Interface (section Insert streams) and Specification (section Dispatcher and
credits) bound a run of insN_ready low to 7 cycles while the sts_ins_ok and op_ready of the tile
that the stream's oldest insert targets stay high at the tile's ports, from four cycles before
the first cycle of the run: the dispatcher sees the flags two cycles late, and a cycle that it
sees low in the two cycles before the run clears the deferral flag. The locked bench checks the
7 cycles without that condition. A probe copy of the bench (tests/probes/ready_low.patch) prints
every cycle in which some tile's sts_ins_ok or op_ready is low, and every cycle of a run past 7
cycles with the tile that the stream's oldest insert targets:

    TRACE cycle N sts_ins_ok BBBBBBBB op_ready BBBBBBBB      (tile 7 first, tile 0 last)
    TRACE cycle N insS_ready low run R tile T

A run past 7 cycles is explained when tile T's sts_ins_ok or op_ready was low in it or in the
four cycles before it, and the run ends at most 11 cycles after the last such cycle (4 cycles
for the condition, then 7). Another tile's low flag explains nothing.

Exit status 1 if any run past 7 cycles is unexplained, if a run's lines name two tiles, or if
the bench reports a run past 7 cycles that the log does not trace (the probe was not applied).
"""

import argparse
import re
import sys

FLAGS = re.compile(r"^TRACE cycle (\d+) sts_ins_ok ([01]{8}) op_ready ([01]{8})")
RUN = re.compile(r"^TRACE cycle (\d+) ins(\d)_ready low run (\d+) tile ([0-7])$")
LOOKBACK = 4
BOUND = 7
LONGEST = re.compile(r"longest runs of ready low by stream from the start of steady traffic: ([\d ]+) cycles")


def judge(path):
    low_tiles = {}
    runs = {}
    tiles = {}
    reported = []
    problems = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = FLAGS.match(line)
            if match:
                cycle = int(match.group(1))
                ins_ok, op_ready = match.group(2), match.group(3)
                low_tiles[cycle] = {7 - bit for bit in range(8) if ins_ok[bit] != "1" or op_ready[bit] != "1"}
                continue
            if line.startswith("TRACE"):
                match = RUN.match(line)
                if not match:
                    raise ValueError(f"{path}: unparsed trace line: {line}")
                cycle, stream, length, tile = (int(value) for value in match.groups())
                start = cycle - length + 1
                runs[(stream, start)] = max(runs.get((stream, start), 0), length)
                tiles.setdefault((stream, start), set()).add(tile)
                continue
            match = LONGEST.search(line)
            if match:
                reported.append(max(int(value) for value in match.group(1).split()))
    if not reported:
        raise ValueError(f"{path}: no line of longest ready-low runs; not a steady window's log")
    if reported[0] > BOUND and not runs:
        problems.append(f"the bench reports a run of {reported[0]} cycles, and the log traces none: "
                        "was the probe applied?")
    rows = []
    for (stream, start), length in sorted(runs.items(), key=lambda item: (item[0][1], item[0][0])):
        end = start + length - 1
        if len(tiles[(stream, start)]) != 1:
            problems.append(f"ins{stream}_ready low from cycle {start}: the run's lines name tiles "
                            f"{sorted(tiles[(stream, start)])}")
            continue
        tile = next(iter(tiles[(stream, start)]))
        window = [cycle for cycle in low_tiles if start - LOOKBACK <= cycle <= end]
        lows = [cycle for cycle in window if tile in low_tiles[cycle]]
        others = [cycle for cycle in window if low_tiles[cycle] - {tile}]
        last = max(lows) if lows else None
        explained = last is not None and end - last <= LOOKBACK + BOUND
        rows.append((stream, start, end, length, tile, len(lows), len(others), last, explained))
        if not explained:
            problems.append(f"ins{stream}_ready low from cycle {start} to {end} ({length} cycles), head at tile {tile}, "
                            + (f"with that tile's sts_ins_ok and op_ready high from {LOOKBACK} cycles before"
                               if last is None else f"{end - last} cycles after its last low flag at cycle {last}"))
    return rows, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()
    failed = False
    for path in args.logs:
        try:
            rows, problems = judge(path)
        except (OSError, ValueError) as error:
            print(f"ready-low trace: {error}")
            failed = True
            continue
        print(f"{path}: {len(rows)} runs past 7 cycles")
        for stream, start, end, length, tile, lows, others, last, explained in rows:
            print(f"  ins{stream}_ready low cycles {start} to {end} ({length}), head at tile {tile}: {lows} cycles "
                  f"with its flag low from {LOOKBACK} before, last at {last}; {others} cycles with another tile's "
                  f"low; {'explained' if explained else 'NOT explained'}")
        for problem in problems:
            print(f"  FAIL: {problem}")
        failed = failed or bool(problems)
    print("ready-low trace: " + ("FAIL" if failed else
          "every run past 7 cycles follows a low sts_ins_ok or op_ready at the tile that its head targets"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
