#!/usr/bin/env python3
"""CI steps"""

import subprocess
import sys
import time

STEPS = [
    ("reference model", "python3 -m pytest -q model/"),
    ("tile bench and mutants", "signoff run signoff/pqs_tile.toml --only lock,design,bench,mutants -j 6 --out build/signoff/ci_tile"),
    ("top bench and mutants", "signoff run signoff/pqs_top.toml --only lock,design,bench,mutants -j 6 --out build/signoff/ci_top"),
    ("tile flow through global placement", "make tile-ci-place"),
    ("tile equivalence after global placement", "make tile-equiv"),
    ("floorplan check fails on a bad input", "make tile-check-floorplan-case"),
    ("tile early sign-off", "make tile-early"),
    ("top early sign-off", "make tile-views && make top-early"),
]


def main():
    passed = 0
    failed = []
    for name, command in STEPS:
        start = time.time()
        print(f"=== {name}: {command}", flush=True)
        result = subprocess.run(command, shell=True)
        seconds = time.time() - start
        if result.returncode == 0:
            passed += 1
            print(f"=== PASS {name} ({seconds:.0f} s)", flush=True)
        else:
            failed.append(name)
            print(f"=== FAIL {name} (exit {result.returncode}, {seconds:.0f} s)", flush=True)
    for name in failed:
        print(f"failed: {name}")
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
