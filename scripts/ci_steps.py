#!/usr/bin/env python3
"""CI steps"""

import subprocess
import sys
import time
from pathlib import Path

LOGS = Path("build/ci")

# Each stage is a list of steps that run side by side
# The first stage's jobs add up to 16 on the 15 cores of the CI machine, as before the ECO bench
# came in. The top's mutants take longest, so the top keeps its 8 jobs and the tile gives up two.
STAGES = [
    [
        ("reference model and trace cases", "python3 -m pytest -q model/ && make probe-ready-low-case"),
        ("unit testbenches", "make unit-bench UNIT_CPUS=0-1"),
        ("tile bench, coverage and mutants",
         "signoff run signoff/pqs_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_tile"),
        ("top bench, coverage and mutants",
         "signoff run signoff/pqs_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_top"),
        ("ECO top bench on the patched RTL",
         "make eco-src && signoff run signoff/pqs_top_eco.toml --only lock,design,bench -j 2 --out build/signoff/ci_eco"),
    ],
    [("tile flow through global placement", "make tile-ci-place")],
    [("tile equivalence after global placement", "make tile-equiv")],
    [("floorplan check fails on a bad input", "make tile-check-floorplan-case")],
    [("tile early sign-off", "make tile-early")],
    [("top early sign-off", "make tile-views && make top-early")],
    [
        ("1 GHz grade lock check",
         "signoff run signoff/pqs_tile_1000.toml --only lock --out build/signoff/ci_tile_1000 && "
         "signoff run signoff/pqs_top_1000.toml --only lock --out build/signoff/ci_top_1000"),
        ("1 GHz grade tile early sign-off and spares",
         "make GRADE=_1000 tile-early && make GRADE=_1000 tile-ci-spares && make check-spares-case"),
    ],
]


def run_stage(stage):
    """Start every step of a stage, wait for all, and return the names that failed."""
    running = []
    for name, command in stage:
        print(f"=== {name}: {command}", flush=True)
        if len(stage) == 1:
            log = None
        else:
            log = open(LOGS / (name.replace(" ", "_").replace(",", "") + ".log"), "w")
        process = subprocess.Popen(command, shell=True, stdout=log, stderr=subprocess.STDOUT if log else None)
        running.append((name, process, log, time.time()))
    failed = []
    for name, process, log, start in running:
        status = process.wait()
        seconds = time.time() - start
        if log:
            log.close()
            lines = Path(log.name).read_text(errors="replace").splitlines()
            print(f"--- last lines of {name} ({log.name})")
            print("\n".join(lines[-15:]), flush=True)
        if status == 0:
            print(f"=== PASS {name} ({seconds:.0f} s)", flush=True)
        else:
            failed.append(name)
            print(f"=== FAIL {name} (exit {status}, {seconds:.0f} s)", flush=True)
    return failed


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    total = sum(len(stage) for stage in STAGES)
    failed = []
    for stage in STAGES:
        failed += run_stage(stage)
    for name in failed:
        print(f"failed: {name}")
    print(f"{total - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
