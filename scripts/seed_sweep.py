#!/usr/bin/env python3
"""Run one run of the top testbench at many seeds and tabulate its steady window.

The top bench's steady_workload task prints, for the random_vertices and workload runs, the
window's transfers and lost slots, where the slots were lost, the longest runs of insN_ready low,
and FIGURE mops_random (or mops). This script runs the bench once for each seed, reads those
lines from each log and writes one CSV row a seed, then prints the spread of the figure and how
many seeds fall under the goal.

The bench runs either in the simulator, from a design description's RTL and bench files
(--simulate, the SIMULATE template of the tool include, with {files} and {top}), or as a built
bench binary (--binary, the one that 'signoff run --only lock,design,bench' builds). Each run's
command line and output go to a log of its own.

A run whose log lacks the window line or the figure, or that ends in neither BENCH PASS nor
BENCH FAIL, stops the script with an error: the sweep is not a figure until every seed ran.
"""

import argparse
import concurrent.futures
import csv
import json
import os
import re
import shlex
import statistics
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODELS = os.path.join(ROOT, "tb", "cells", "asap7_cells.sv")

WINDOW = re.compile(r"steady window: (\d+) transfers in (\d+) cycles, (\d+) slots lost")
STALLS = re.compile(r"insert stalls: (\d+) that another stream can share the tile of, (\d+) that no other")
GAPS = re.compile(r"extract gaps: (\d+) cycles")
READY_LOW = re.compile(r"longest runs of ready low by stream from the start of steady traffic: ([\d ]+) cycles")
FEWEST = re.compile(r"fewest entries outside memory by tile: ([\d ]+)$")


class SweepError(Exception):
    pass


def parse_seeds(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-")
            seeds.extend(range(int(first), int(last) + 1))
        else:
            seeds.append(int(part))
    if not seeds:
        raise SweepError(f"no seeds in '{text}'")
    return seeds


def first_period(design):
    clocks = design.get("clocks") or []
    if not clocks or clocks[0].get("period_ns") is None:
        raise SweepError("the design description names no period for its first clock")
    return float(clocks[0]["period_ns"])


def kind_of(error):
    """Sort a bench error line into the few kinds that the steady window reports."""
    if "under the goal" in error:
        return "goal"
    if "_ready low for" in error:
        return "ready_low"
    if "prefill" in error:
        return "prefill"
    return "other"


def read_log(path, figure):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    row = {}
    for line in lines:
        for pattern, names in ((WINDOW, ("transfers", "cycles", "lost")),
                               (STALLS, ("stalls_shared", "stalls_alone")),
                               (GAPS, ("extract_gaps",))):
            match = pattern.search(line)
            if match and names[0] not in row:
                row.update(zip(names, (int(value) for value in match.groups())))
        match = READY_LOW.search(line)
        if match and "ready_low" not in row:
            row["ready_low"] = max(int(value) for value in match.group(1).split())
        match = FEWEST.search(line)
        if match and "fewest" not in row:
            row["fewest"] = min(int(value) for value in match.group(1).split())
        if line.startswith(f"FIGURE {figure} "):
            row["mops"] = float(line.split()[2])
    missing = [name for name in ("transfers", "lost", "stalls_shared", "extract_gaps", "ready_low", "mops")
               if name not in row]
    if missing:
        raise SweepError(f"{path}: no {', '.join(missing)} in the log")
    ending = [line.strip() for line in lines if line.strip()]
    verdicts = [line for line in ending if line in ("BENCH PASS", "BENCH FAIL")]
    if not verdicts:
        raise SweepError(f"{path}: the run printed neither BENCH PASS nor BENCH FAIL")
    errors = [line for line in lines if line.startswith("ERROR")]
    row["verdict"] = "PASS" if verdicts[-1] == "BENCH PASS" and not errors else "FAIL"
    kinds = sorted({kind_of(line) for line in errors})
    row["errors"] = " ".join(kinds)
    return row


def patched_copy(files, patch, folder):
    """Copy the bench files into folder and apply the patch there, which must change them."""
    os.makedirs(folder, exist_ok=True)
    copies = []
    for path in files:
        copy = os.path.join(folder, os.path.basename(path))
        with open(path) as source, open(copy, "w") as target:
            target.write(source.read())
        copies.append(copy)
    before = [open(copy).read() for copy in copies]
    result = subprocess.run(["patch", "-s", "-p0", "-d", folder, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SweepError(f"{patch} does not apply: {result.stdout}{result.stderr}")
    if before == [open(copy).read() for copy in copies]:
        raise SweepError(f"{patch} changed no bench file")
    return copies


def run_one(command, log_path, seconds):
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(part) for part in command) + "\n")
        log.flush()
        try:
            subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            raise SweepError(f"{log_path}: stopped after {seconds} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--design", required=True, help="design description (designs/NAME.json)")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--simulate", help="simulator command template with {files} and {top}")
    source.add_argument("--binary", help="built bench binary")
    parser.add_argument("--test", default="random_vertices")
    parser.add_argument("--figure", default="mops_random")
    parser.add_argument("--seeds", default="1-16")
    parser.add_argument("--period", type=float, help="clk period in ns (default: the design's first clock)")
    parser.add_argument("--goal", type=float, required=True, help="Mops under which a seed counts as under the goal")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--seconds", type=int, default=600, help="time-out of one run")
    parser.add_argument("--out", required=True, help="folder for the logs and the CSV")
    parser.add_argument("--bench-patch", help="patch applied to a copy of the bench files (simulator only), for a probe")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        period = args.period if args.period is not None else first_period(design)
        seeds = parse_seeds(args.seeds)
        os.makedirs(args.out, exist_ok=True)
        plusargs = lambda seed: [f"+test={args.test}", f"+seed={seed}", f"+period_ns={period}"]
        if args.simulate:
            bench_files = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
            if args.bench_patch:
                bench_files = patched_copy(bench_files, args.bench_patch, os.path.join(args.out, "bench"))
            files = [os.path.join(ROOT, path) for path in design["files"]] + bench_files
            files.append(CELL_MODELS)
            file_list = os.path.join(args.out, "files.f")
            with open(file_list, "w") as handle:
                handle.write("\n".join(files) + "\n")
            base = shlex.split(args.simulate.format(files=file_list, top=design["bench"]["top"]))
            command = lambda seed: base + plusargs(seed)
        else:
            if args.bench_patch:
                raise SweepError("--bench-patch needs --simulate")
            if not os.access(args.binary, os.X_OK):
                raise SweepError(f"no bench binary at {args.binary}: build it with signoff run --only lock,design,bench")
            command = lambda seed: ["prlimit", "--stack=1000000000", args.binary,
                                    f"+verilator+seed+{seed}"] + plusargs(seed)

        logs = {seed: os.path.join(args.out, f"seed_{seed}.log") for seed in seeds}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run_one, command(seed), logs[seed], args.seconds) for seed in seeds]
            for future in futures:
                future.result()
        rows = []
        for seed in seeds:
            row = read_log(logs[seed], args.figure)
            row["seed"] = seed
            # The bench compares the unrounded figure with its goal
            row["exact"] = row["transfers"] * 1000.0 / (row["cycles"] * period)
            rows.append(row)
    except (SweepError, OSError, KeyError, ValueError) as error:
        print(f"seed sweep: {error}", file=sys.stderr)
        return 1

    fields = ["seed", "mops", "transfers", "cycles", "lost", "stalls_shared", "stalls_alone", "extract_gaps",
              "ready_low", "fewest", "verdict", "errors"]
    with open(os.path.join(args.out, "sweep.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            writer.writerow({field: row.get(field, "") for field in fields})

    figures = [row["mops"] for row in rows]
    under = [row["seed"] for row in rows if row["exact"] < args.goal]
    failed = [row["seed"] for row in rows if row["verdict"] == "FAIL"]
    by_kind = {}
    for row in rows:
        for kind in row["errors"].split():
            by_kind.setdefault(kind, []).append(row["seed"])
    print(f"{args.test} at {period} ns, {len(rows)} seeds ({args.seeds}), window of {rows[0]['cycles']} cycles")
    print(f"{args.figure}: min {min(figures):.1f}, median {statistics.median(figures):.1f}, "
          f"mean {statistics.mean(figures):.1f}, max {max(figures):.1f}")
    print(f"lost slots: min {min(row['lost'] for row in rows)}, median {statistics.median(row['lost'] for row in rows):.0f}, "
          f"max {max(row['lost'] for row in rows)}")
    print(f"under {args.goal}: {len(under)} of {len(rows)} seeds {under}")
    print(f"bench verdict FAIL: {len(failed)} of {len(rows)} seeds {failed}")
    for kind in sorted(by_kind):
        print(f"  errors of kind {kind}: seeds {by_kind[kind]}")
    print(f"table: {os.path.join(args.out, 'sweep.csv')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
