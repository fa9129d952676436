#!/usr/bin/env python3
"""Judge the top bench's runs of insN_ready low against the specification's condition.

The Sapele-PQS Specification (section Dispatcher and credits) bounds a run of insN_ready low to
7 cycles while sts_ins_ok and op_ready stay high at the tiles, from two cycles before the first
cycle counted. The locked bench checks the 7 cycles without that condition. A probe copy of the
bench (tests/probes/ready_low.patch) prints every cycle in which some tile's sts_ins_ok or
op_ready is low, and every cycle of a run past 7 cycles:

    TRACE cycle N sts_ins_ok BBBBBBBB op_ready BBBBBBBB
    TRACE cycle N insS_ready low run R

A run past 7 cycles is explained when some tile's sts_ins_ok or op_ready was low in it or in the
two cycles before it, and the run ends at most 9 cycles after the last such cycle (2 cycles for
the condition, then 7). This reads any tile's flags, not only the tile that the stalled stream's
head targets, so an explained run is consistent with the bound but not proven to follow it.

Exit status 1 if any run past 7 cycles is unexplained, or if the bench reports a run past 7
cycles that the log does not trace (the probe was not applied).
"""

import argparse
import re
import sys

FLAGS = re.compile(r"^TRACE cycle (\d+) sts_ins_ok ([01]{8}) op_ready ([01]{8})")
RUN = re.compile(r"^TRACE cycle (\d+) ins(\d)_ready low run (\d+)")
LONGEST = re.compile(r"longest runs of ready low by stream from the start of steady traffic: ([\d ]+) cycles")


def judge(path):
    low_cycles = set()
    runs = {}
    reported = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = FLAGS.match(line)
            if match:
                low_cycles.add(int(match.group(1)))
                continue
            match = RUN.match(line)
            if match:
                cycle, stream, length = (int(value) for value in match.groups())
                start = cycle - length + 1
                runs[(stream, start)] = max(runs.get((stream, start), 0), length)
                continue
            match = LONGEST.search(line)
            if match:
                reported.append(max(int(value) for value in match.group(1).split()))
    if not reported:
        raise ValueError(f"{path}: no line of longest ready-low runs; not a steady window's log")
    problems = []
    if reported[0] > 7 and not runs:
        problems.append(f"the bench reports a run of {reported[0]} cycles, and the log traces none: "
                        "was the probe applied?")
    rows = []
    for (stream, start), length in sorted(runs.items(), key=lambda item: (item[0][1], item[0][0])):
        end = start + length - 1
        lows = [cycle for cycle in low_cycles if start - 2 <= cycle <= end]
        last = max(lows) if lows else None
        explained = last is not None and end - last <= 9
        rows.append((stream, start, end, length, len(lows), last, explained))
        if not explained:
            problems.append(f"ins{stream}_ready low from cycle {start} to {end} ({length} cycles) "
                            + ("with every tile's sts_ins_ok and op_ready high" if last is None
                               else f"{end - last} cycles after the last low flag at cycle {last}"))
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
        for stream, start, end, length, lows, last, explained in rows:
            print(f"  ins{stream}_ready low cycles {start} to {end} ({length}): {lows} cycles with a low flag "
                  f"from 2 before, last at {last}, {'explained' if explained else 'NOT explained'}")
        for problem in problems:
            print(f"  FAIL: {problem}")
        failed = failed or bool(problems)
    print("ready-low trace: " + ("FAIL" if failed else "every run past 7 cycles follows a low sts_ins_ok or op_ready"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
