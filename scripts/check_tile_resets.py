#!/usr/bin/env python3
"""Timed paths from the core reset synchronizer into every tile's reset pin."""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_flat_timing as flat  # noqa: E402
from check_floorplan import Report  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "tile_reset_paths.tcl")


def run_timer(arguments, corners, corner, libraries):
    """Time one corner, and return its folder, the exit code or failure, and the log."""
    folder = os.path.join(arguments.out, "%s_%s" % (arguments.mode, corner))
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        os.remove(os.path.join(folder, name))
    environment = dict(os.environ, FLAT_OUT=folder, FLAT_DESIGN=arguments.design, FLAT_MODE=arguments.mode,
                       FLAT_LIBS=" ".join(libraries),
                       FLAT_NETLISTS=" ".join([arguments.netlist, arguments.block_netlist]),
                       FLAT_SPEF=corners["spef"][corner], FLAT_BLOCK_SPEF=corners["block_spef"][corner],
                       FLAT_SDC=arguments.sdc, FLAT_INSTANCES=" ".join(arguments.instances),
                       RESET_PIN=arguments.pin, RESET_SOURCE=arguments.source)
    log = os.path.join(folder, "timer.log")
    print("Timing %s at %s, log in %s" % (arguments.mode, corner, log), flush=True)
    start = time.time()
    command = shlex.split(arguments.timer) + [SCRIPT]
    try:
        with open(log, "w") as output:
            code = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=flat.TIMEOUT).returncode
    except FileNotFoundError:
        code = "timer %s not found" % command[0]
    except subprocess.TimeoutExpired:
        code = "timer passed %d s" % flat.TIMEOUT
    print("Timed %s at %s in %.0f s" % (arguments.mode, corner, time.time() - start), flush=True)
    return folder, code, log


def read_summary(report, label, folder, code, log):
    """Return each copy's pin value and synchronizer registers, or None where the run failed."""
    errors = [line.strip() for line in open(log, errors="replace")
              if line.startswith("Error") or line.startswith("[ERROR")] if os.path.exists(log) else []
    if code != 0 or errors:
        report.check(False, "%s: timer %s, %d errors%s" % (
            label, ("exit %d" % code) if isinstance(code, int) else code, len(errors),
            (": " + errors[0]) if errors else ""))
        return None
    path = os.path.join(folder, "summary.txt")
    if not os.path.exists(path):
        report.check(False, "%s: missing summary %s" % (label, path))
        return None
    summary = {"pins": {}, "sources": {}}
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("design", "mode") and len(words) == 2:
            summary[words[0]] = words[1]
        elif words[0] == "pin" and len(words) == 3:
            summary["pins"][words[1]] = words[2]
        elif words[0] == "source" and len(words) == 3:
            summary["sources"].setdefault(words[1], []).append(words[2])
        elif words[0] == "end" and len(words) == 1:
            ended = True
        else:
            report.check(False, "%s: unread line %d of %s: %s" % (label, number, path, line.strip()))
            return None
    if not ended:
        report.check(False, "%s: summary %s ends early" % (label, path))
        return None
    return summary


def worst_path(report, label, path):
    """Return the worst path of a JSON path report, an empty tuple where it lists none, or None."""
    if os.path.exists(path) and '{"checks"' not in open(path).read() and "No paths found" in open(path).read():
        return ()
    paths = flat.read_paths(report, label, path)
    if paths is None:
        return None
    return paths[0] if paths else ()


def check_copy(report, arguments, label, folder, summary, instance):
    """Judge one copy's reset pin, and return its figures for the table."""
    name = "%s/%s" % (instance, arguments.pin)
    value = summary["pins"].get(instance)
    if value != "X":
        if value in (None, "missing"):
            problem = "not found"
        elif value == "unread":
            problem = "its logic value could not be read"
        else:
            problem = "held at %s by the mode" % value
        report.check(False, "%s %s: %s" % (label, name, problem))
        return {}
    sources = summary["sources"].get(instance, [])
    report.check(bool(sources), "%s %s: %d registers of %s behind it%s" % (
        label, name, len(sources), arguments.source, (", " + ", ".join(sources)) if sources else ""))
    figures = {}
    for kind in ("source", "any"):
        if kind == "source" and not sources:
            continue
        for delay, side in (("max", "setup"), ("min", "hold")):
            path = worst_path(report, label, os.path.join(folder, "%s_%s_%s.json" % (instance, kind, delay)))
            if path is None:
                continue
            where = "from %s" % arguments.source if kind == "source" else "from any start"
            if not path:
                report.check(False, "%s %s %s %s: no constrained path" % (label, name, side, where))
                continue
            slack, group, start, end = path[:4]
            figures["%s %s" % (kind, side)] = slack
            if kind == "source" and not re.search(arguments.source, start):
                report.check(False, "%s %s %s %s: the path starts at %s" % (label, name, side, where, start))
                continue
            report.check(slack >= 0, "%s %s %s %s: worst slack %+.1f ps, %s -> %s (%s)"
                         % (label, name, side, where, slack, start, end, group))
    return figures


def print_table(results, arguments):
    columns = ["source setup", "source hold", "any setup", "any hold"]
    print("\nWorst slack in ps through each %s pin in %s, from %s and from any start"
          % (arguments.pin, arguments.mode, arguments.source))
    print("%-10s %-6s " % ("copy", "corner") + " ".join("%12s" % column for column in columns))
    for (instance, corner), figures in results:
        cells = ["%+12.1f" % figures[column] if column in figures else "%12s" % "-" for column in columns]
        print("%-10s %-6s " % (instance, corner) + " ".join(cells))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", help="final netlist of the level")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=PATH, the level's parasitics")
    parser.add_argument("--block", default="pqs_tile", help="module of the hardened block")
    parser.add_argument("--block-netlist", help="final netlist of the block")
    parser.add_argument("--block-spef", action="append", default=[], help="CORNER=PATH, the block's parasitics")
    parser.add_argument("--instances", nargs="+", required=True, help="copies of the block")
    parser.add_argument("--sdc", help="constraints of the level")
    parser.add_argument("--mode", default="shift")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--lib-glob", action="append", default=[], help="Liberty pattern, {corner} for the corner")
    parser.add_argument("--timer", required=True, help="timer command, to which the script is added")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", default="rst_n", help="reset pin of the block")
    parser.add_argument("--source", default=r"^u_core_reset_sync\.",
                        help="regular expression of the register names that must start the paths")
    arguments = parser.parse_args()
    corners = {"spef": flat.corner_files(parser, arguments.spef, "--spef"),
               "block_spef": flat.corner_files(parser, arguments.block_spef, "--block-spef")}

    report = Report()
    libraries = flat.check_inputs(report, arguments, corners)
    if libraries is None:
        print("Tile reset paths of %s failed: %d, inputs missing" % (arguments.design, report.failures))
        sys.exit(1)

    os.makedirs(arguments.out, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = {corner: pool.submit(run_timer, arguments, corners, corner, libraries[corner])
                   for corner in arguments.corners}
    results = []
    for corner in arguments.corners:
        label = "%s/%s" % (arguments.mode, corner)
        folder, code, log = futures[corner].result()
        print("Judging %s" % label, flush=True)
        summary = read_summary(report, label, folder, code, log)
        if summary is None:
            continue
        report.check(summary.get("design") == arguments.design and summary.get("mode") == arguments.mode,
                     "%s: %s timed in mode %s" % (label, summary.get("design"), summary.get("mode")))
        for instance in arguments.instances:
            results.append(((instance, corner), check_copy(report, arguments, label, folder, summary, instance)))
    print_table(sorted(results), arguments)

    if report.failures:
        print("Tile reset paths of %s failed: %d" % (arguments.design, report.failures))
        sys.exit(1)
    print("Tile reset paths of %s passed" % arguments.design)


if __name__ == "__main__":
    try:
        main()
    except (ValueError, KeyError, IndexError, OSError) as error:
        print("FAIL the check could not run: %s: %s" % (type(error).__name__, error))
        sys.exit(1)
