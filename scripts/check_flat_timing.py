#!/usr/bin/env python3
"""Flat timing of a level with every block copy in place."""

import argparse
import concurrent.futures
import glob
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Report  # noqa: E402

TIMEOUT = 1800
LISTED_PATHS = 3
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")


def corner_files(parser, values, what):
    """Turn CORNER=PATH arguments into a dict."""
    files = {}
    for value in values:
        corner, separator, path = value.partition("=")
        if not separator or not corner or not path:
            parser.error("%s takes CORNER=PATH, not %s" % (what, value))
        files[corner] = path
    return files


def find_libraries(report, patterns, corner):
    """Return the Liberty files of one corner, skipping links, which would load a library twice."""
    libraries = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern.format(corner=corner)))
        matches = [path for path in matches if not os.path.islink(path)]
        if not matches:
            report.check(False, "%s: no Liberty file matches %s" % (corner, pattern.format(corner=corner)))
        libraries.extend(path for path in matches if path not in libraries)
    return libraries


def check_inputs(report, arguments, corners):
    """Fail on every input that is missing, so that one run names them all."""
    inputs = [("netlist", arguments.netlist), ("SDC", arguments.sdc)]
    # The tile reset check shares this function and takes no set-up script
    setup = getattr(arguments, "timer_setup", None)
    if setup is not None:
        inputs.append(("timer set-up script", setup))
    if arguments.block_netlist:
        inputs.append(("block netlist", arguments.block_netlist))
    for corner in arguments.corners:
        inputs.append(("%s SPEF" % corner, corners["spef"].get(corner)))
        if arguments.instances:
            inputs.append(("%s block SPEF" % corner, corners["block_spef"].get(corner)))
    complete = True
    for kind, path in inputs:
        if not path:
            report.check(False, "%s: missing, no file given" % kind)
            complete = False
        elif not os.path.isfile(path):
            report.check(False, "%s: missing %s" % (kind, path))
            complete = False
    if arguments.instances and not arguments.block_netlist:
        report.check(False, "block copies given without a block netlist")
        complete = False
    libraries = {}
    for corner in arguments.corners:
        libraries[corner] = find_libraries(report, arguments.lib_glob, corner)
        if not libraries[corner]:
            complete = False
    if not arguments.lib_glob:
        report.check(False, "no Liberty pattern given")
        complete = False
    if complete:
        report.check(True, "inputs: %s, %d block copies, %s" % (
            arguments.netlist, len(arguments.instances),
            ", ".join("%d Liberty files at %s" % (len(libraries[corner]), corner) for corner in arguments.corners)))
    return libraries if complete else None


def run_timer(arguments, corners, mode, corner, libraries):
    """Time one mode at one corner, and return its folder, the exit code or failure, and the log."""
    folder = os.path.join(arguments.out, "%s_%s" % (mode, corner))
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        os.remove(os.path.join(folder, name))
    netlists = [arguments.netlist] + ([arguments.block_netlist] if arguments.block_netlist else [])
    environment = dict(os.environ, FLAT_OUT=folder, FLAT_DESIGN=arguments.design, FLAT_MODE=mode,
                       FLAT_LIBS=" ".join(libraries), FLAT_NETLISTS=" ".join(netlists),
                       FLAT_SPEF=corners["spef"][corner], FLAT_SDC=arguments.sdc,
                       FLAT_BLOCK=arguments.block if arguments.instances else "",
                       FLAT_BLOCK_SPEF=corners["block_spef"].get(corner, ""),
                       FLAT_INSTANCES=" ".join(arguments.instances),
                       FLAT_FROM=" ".join(arguments.from_ports),
                       FLAT_SETUP=os.path.abspath(arguments.timer_setup) if arguments.timer_setup else "")
    log = os.path.join(folder, "timer.log")
    print("Timing %s at %s, log in %s" % (mode, corner, log), flush=True)
    start = time.time()
    command = shlex.split(arguments.timer) + [SCRIPT]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT)
        code = result.returncode
    except FileNotFoundError:
        code = "timer %s not found" % command[0]
    except subprocess.TimeoutExpired:
        code = "timer passed %d s" % TIMEOUT
    print("Timed %s at %s in %.0f s" % (mode, corner, time.time() - start), flush=True)
    return folder, code, log


def read_summary(report, label, folder, code, log):
    """Return the summary of one run as a dict, or None where the run or its summary failed."""
    errors = []
    spef_warnings = []
    if os.path.exists(log):
        for line in open(log, errors="replace"):
            if line.startswith("Error") or line.startswith("[ERROR"):
                errors.append(line.strip())
            elif "warning" in line.lower() and ".spef" in line:
                spef_warnings.append(line.strip())
    if code != 0 or errors:
        report.check(False, "%s: timer %s, %d errors%s" % (
            label, ("exit %d" % code) if isinstance(code, int) else code, len(errors),
            (": " + errors[0]) if errors else ""))
        return None
    path = os.path.join(folder, "summary.txt")
    if not os.path.exists(path):
        report.check(False, "%s: missing summary %s" % (label, path))
        return None
    summary = {"instances": {}, "worst": {}, "warnings": [], "unannotated": [], "edge_pins": {},
               "spef_warnings": spef_warnings, "slacks": {}}
    warning = None
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key in ("design", "mode", "time_unit") and len(words) == 2:
            summary[key] = words[1]
        elif key == "block_copies" and len(words) == 2:
            summary["block_copies"] = int(words[1])
        elif key == "instance" and len(words) == 3:
            summary["instances"][words[1]] = words[2]
        elif key == "worst" and len(words) == 3 and words[1] in ("max", "min"):
            summary["worst"][words[1]] = float(words[2])
        elif key == "setup_warning":
            warning = {"text": line.split(None, 1)[1].strip(), "items": [], "text_lines": []}
            summary["warnings"].append(warning)
        elif key == "setup_item" and len(words) == 5 and warning is not None:
            warning["items"].append((words[1], words[2], int(words[3]), words[4], []))
        elif key == "setup_source" and len(words) == 2 and warning is not None and warning["items"]:
            warning["items"][-1][4].append(words[1])
        elif key == "setup_text" and warning is not None:
            warning["text_lines"].append(line.split(None, 1)[1].strip() if len(words) > 1 else "")
        elif key == "unannotated" and len(words) == 3:
            summary["unannotated"].append((words[1], int(words[2])))
        elif key == "edge_pins" and len(words) == 3:
            summary["edge_pins"][words[1]] = int(words[2])
        elif key == "slack" and len(words) >= 5 and words[2] in ("max", "min"):
            summary["slacks"].setdefault((words[1], words[2]), []).append(float(words[3]))
        elif key in ("focus", "own_registers") and len(words) == 2:
            summary[key] = int(words[1])
        elif key == "registers" and len(words) == 3:
            summary["registers"] = (int(words[1]), int(words[2]))
        elif key == "inside_registers" and len(words) == 3:
            summary["inside_registers"] = (int(words[1]), int(words[2]))
        elif key == "end" and len(words) == 1:
            ended = True
        else:
            report.check(False, "%s: unread line %d of %s: %s" % (label, number, path, line.strip()))
            return None
    if not ended:
        report.check(False, "%s: summary %s ends early" % (label, path))
        return None
    return summary


def read_paths(report, label, path):
    """Return the paths of a JSON path report as (slack, group, start, end), worst first, or None."""
    if not os.path.exists(path):
        report.check(False, "%s: missing path report %s" % (label, path))
        return None
    text = open(path).read()
    start = text.find('{"checks"')
    # Some timers write their warnings into the redirected report ahead of it
    ahead = [line for line in text[:max(start, 0)].splitlines() if line.strip() and not line.startswith("Warning")]
    try:
        if start < 0 or ahead:
            raise ValueError("no path list%s" % ((", it begins with " + ahead[0]) if ahead else ""))
        checks = json.loads(text[start:])["checks"]
        paths = [(check["slack"] * 1e12, check["path_group"], check["startpoint"], check["endpoint"],
                  check["data_arrival_time"] * 1e12, check["required_time"] * 1e12)
                 for check in checks]
    except (ValueError, KeyError, TypeError) as error:
        report.check(False, "%s: unreadable path report %s: %s" % (label, path, error))
        return None
    return sorted(paths)


def check_slack(report, label, summary, folder, delay, side):
    slack = summary["worst"].get(delay)
    if slack is None or not math.isfinite(slack):
        report.check(False, "%s %s: no worst slack reported (%s)" % (label, side, slack))
        return None
    paths = read_paths(report, label, os.path.join(folder, "worst_%s.json" % delay))
    where = ""
    if paths:
        worst = paths[0]
        where = ", %s to %s (%s)" % (worst[2], worst[3], worst[1])
    report.check(slack >= 0, "%s %s: worst slack %+.1f ps%s" % (label, side, slack, where))
    return slack


def check_constraints(report, label, summary):
    """Fail on every gap that check_setup finds, listing apart the pins that have nothing to time."""
    unread = []
    held = []
    # Registers whose clock pin the mode holds at one value
    stopped = set()
    for warning in summary["warnings"]:
        if "unclocked" in warning["text"]:
            stopped.update(name.rsplit("/", 1)[0] for name, kind, loads, value, sources in warning["items"]
                           if kind == "pin" and value in ("0", "1"))
    for warning in summary["warnings"]:
        text = warning["text"]
        items = warning["items"]
        words = text.split()
        kind = next((kind for kind in ("unconstrained endpoints", "unclocked register/latch pins") if kind in text), None)
        if kind is None or len(words) < 4 or not words[3].isdigit() or warning["text_lines"]:
            report.check(False, "%s: check_setup: %s" % (label, text))
            for line in warning["text_lines"][:12]:
                print("    " + line)
            continue
        if int(words[3]) != len(items):
            report.check(False, "%s: check_setup counts %s %s and lists %d" % (label, words[3], kind, len(items)))
        left = []
        for name, what, loads, value, sources in items:
            if what == "input_port" and loads == 0:
                # Some timers list an input port that drives nothing as an endpoint, and others don't.
                unread.append(name)
            elif value in ("0", "1") or (what == "pin" and name.rsplit("/", 1)[0] in stopped):
                held.append(name)
            elif what != "input_port" and sources and all(source.rsplit("/", 1)[0] in stopped for source in sources):
                held.append(name)
            else:
                left.append(name)
        report.check(not left, "%s: %d %s%s" % (label, len(left), kind, (": " + ", ".join(left[:5])) if left else ""))
    if not summary["warnings"]:
        report.check(True, "%s: 0 unconstrained endpoints, check_setup clean" % label)
    if unread:
        print("  %s: %d input ports that drive nothing, not counted as endpoints: %s%s"
              % (label, len(unread), ", ".join(unread[:4]), ", ..." if len(unread) > 4 else ""))
    if held:
        print("  %s: %d pins that the mode holds at one value, or that only the %d registers with a held clock reach,"
              " not counted: %s%s" % (label, len(held), len(stopped), ", ".join(held[:3]), ", ..." if len(held) > 3 else ""))


def read_set(report, label, summary, folder, name, delay):
    """Return the paths of one report, worst first, with the exact worst slack in place of the JSON's, or None."""
    paths = read_paths(report, label, os.path.join(folder, "%s_%s.json" % (name, delay)))
    if paths is None:
        return None
    slacks = summary["slacks"].get((name, delay), [])
    if bool(paths) != bool(slacks):
        report.check(False, "%s: %s %s lists %d paths and %d group slacks" % (label, name, delay, len(paths), len(slacks)))
        return None
    if not paths:
        return paths
    worst = min(slacks)
    if abs(worst - paths[0][0]) > 0.001 * abs(worst) + 0.01:
        report.check(False, "%s: %s %s reads %.3f ps in the path list and %.3f ps as the worst slack"
                     % (label, name, delay, paths[0][0], worst))
        return None
    return [(worst,) + paths[0][1:]] + paths[1:]


def read_references(report, label, path):
    """Return the reference pin of each clock's port delays in a written SDC, as {clock: [pins]}, or None."""
    if not os.path.exists(path):
        report.check(False, "%s: missing constraints %s" % (label, path))
        return None
    references = {}
    for number, line in enumerate(open(path), 1):
        if "-reference_pin" not in line:
            continue
        clock = re.search(r"-clock \[get_clocks \{?([^\s{}\]]+)\}?\]", line)
        pin = re.search(r"-reference_pin \[get_pins (?:\{([^}]+)\}|([^\s\]]+))\]", line)
        if not clock or not pin:
            report.check(False, "%s: unread line %d of %s: %s" % (label, number, path, line.strip()[:120]))
            return None
        pins = references.setdefault(clock.group(1), [])
        # Some timers escape the divider inside a flat instance name
        name = (pin.group(1) or pin.group(2)).replace("\\/", "/")
        if name not in pins:
            pins.append(name)
    return references


def check_focus(report, arguments, label, folder, summary):
    """Judge the paths from the focus ports alone: all of them, those to the level's own registers and those into each copy."""
    ports = " ".join(arguments.from_ports)
    count = summary.get("focus", 0)
    report.check(count == len(arguments.from_ports), "%s: %d ports found of %s" % (label, count, ports))
    sets = [("", "worst", "from " + ports)]
    if arguments.instances:
        owned = summary.get("own_registers", 0)
        report.check(owned > 0, "%s: %d data pins of the level's own registers" % (label, owned))
        sets.append(("own ", "own", "to the level's own registers"))
        sets += [(instance + " ", "copy_" + instance, "into " + instance) for instance in arguments.instances]
    figures = {}
    for prefix, name, where in sets:
        for delay, side in (("max", "setup"), ("min", "hold")):
            paths = read_set(report, label, summary, folder, name, delay)
            if paths is None:
                continue
            if not paths:
                report.check(False, "%s %s %s: no constrained path" % (label, side, where))
                continue
            slack, group, start, end, arrival, required = paths[0]
            figures[prefix + side] = slack
            report.check(slack >= 0, "%s %s %s: worst slack %+.1f ps, arrival %.1f ps, required %.1f ps, %s -> %s (%s)"
                         % (label, side, where, slack, arrival, required, start, end, group))
            if not prefix:
                for slack, group, start, end, arrival, required in paths[1:LISTED_PATHS]:
                    print("  %s %s next: %+.1f ps  %s -> %s (%s)" % (label, side, slack, start, end, group))
    for side in ("setup", "hold"):
        values = [figures.get(instance + " " + side) for instance in arguments.instances]
        if values and None not in values:
            figures["copies " + side] = min(values)
    return figures


def check_level(report, label, folder, summary, figures):
    """Add the worst paths between registers and at the ports of a level without copies."""
    clocks, data = summary.get("registers", (0, 0))
    report.check(clocks > 0 and data > 0, "%s: %d register clock pins and %d data pins" % (label, clocks, data))
    for name in ("registers", "inputs", "outputs"):
        for delay, side in (("max", "setup"), ("min", "hold")):
            paths = read_set(report, label, summary, folder, name, delay)
            if paths is None:
                continue
            key = "%s %s" % (name, side)
            figures[key] = paths[0][0] if paths else None
            if paths:
                print("  %s %-15s %+8.1f ps  %s -> %s (%s)" % (label, key, paths[0][0], paths[0][2], paths[0][3], paths[0][1]))
            else:
                print("  %s %s: no constrained path" % (label, key))
    return figures


def check_run(report, arguments, label, folder, summary):
    """Judge one mode and corner, and return its figures for the table."""
    report.check(summary.get("time_unit") == "1ps" and summary.get("design") == arguments.design,
                 "%s: %s timed in %s" % (label, summary.get("design"), summary.get("time_unit")))
    if arguments.instances:
        wrong = [name for name in arguments.instances if summary["instances"].get(name) != arguments.block]
        copies = summary.get("block_copies")
        report.check(not wrong and copies == len(arguments.instances),
                     "%s: %s copies of %s in the netlist, %d given with parasitics%s"
                     % (label, copies, arguments.block, len(arguments.instances),
                        (", not found as %s: %s" % (arguments.block, " ".join(wrong))) if wrong else ""))
    if arguments.from_ports:
        figures = check_focus(report, arguments, label, folder, summary)
    else:
        figures = {"setup": check_slack(report, label, summary, folder, "max", "setup"),
                   "hold": check_slack(report, label, summary, folder, "min", "hold")}
    check_constraints(report, label, summary)
    spef_warnings = summary["spef_warnings"]
    report.check(not spef_warnings, "%s: %d warnings reading the parasitics%s"
                 % (label, len(spef_warnings), (": " + spef_warnings[0]) if spef_warnings else ""))
    loaded = [name for name, loads in summary["unannotated"] if loads > 0]
    report.check(not loaded, "%s: %d drivers without parasitics, %d of them with loads%s"
                 % (label, len(summary["unannotated"]), len(loaded),
                    (": " + ", ".join(loaded[:5])) if loaded else ""))
    references = read_references(report, label, os.path.join(folder, "constraints.sdc"))
    if references is not None:
        figures["references"] = references
        for clock, pins in sorted(references.items()):
            print("  %s: port delays on %s count from %s" % (label, clock, ", ".join(pins)))
    if arguments.from_ports:
        return figures
    if not arguments.instances:
        return check_level(report, label, folder, summary, figures)
    clocks, data = summary.get("inside_registers", (0, 0))
    report.check(clocks > 0 and data > 0, "%s: %d register clock pins and %d data pins inside the copies"
                 % (label, clocks, data))
    sets = [("inside", "inside", "inside the copies")]
    for direction in ("into", "out"):
        pins = summary["edge_pins"].get(direction, 0)
        report.check(pins > 0, "%s: %d block pins %s the copies" % (
            label, pins, "into" if direction == "into" else "out of"))
        if pins:
            sets.append((direction, "edge_" + direction, "across the edge"))
    for name, report_name, where in sets:
        for delay, side in (("max", "setup"), ("min", "hold")):
            paths = read_set(report, label, summary, folder, report_name, delay)
            if paths is None:
                continue
            key = "%s %s" % (name, side)
            figures[key] = paths[0][0] if paths else None
            if not paths:
                print("  %s %s, %s: no constrained path" % (label, key, where))
            for slack, group, start, end, arrival, required in paths[:LISTED_PATHS]:
                print("  %s %-12s %+8.1f ps  %s -> %s (%s)" % (label, key, slack, start, end, group))
    return figures


def print_table(results, arguments):
    columns = ["setup", "hold"]
    if arguments.from_ports:
        columns += ["own setup", "own hold", "copies setup", "copies hold"] if arguments.instances else []
        title = ", from %s: all paths, to the level's own registers and into the copies" % " ".join(arguments.from_ports)
    elif arguments.instances:
        columns += ["inside setup", "inside hold", "into setup", "into hold", "out setup", "out hold"]
        title = ", overall, inside the block copies and across their edge"
    else:
        columns += ["registers setup", "registers hold", "inputs setup", "inputs hold", "outputs setup", "outputs hold"]
        title = ", overall, between registers, from the inputs and to the outputs"
    widths = [max(12, len(column)) for column in columns]
    print("\nWorst slack in ps" + title)
    print("%-10s %-6s " % ("mode", "corner") + " ".join("%*s" % (width, column) for width, column in zip(widths, columns)))
    for (mode, corner), figures in results:
        cells = []
        for width, column in zip(widths, columns):
            value = figures.get(column) if figures else None
            cells.append("%+*.1f" % (width, value) if isinstance(value, float) else "%*s" % (width, "-"))
        print("%-10s %-6s " % (mode, corner) + " ".join(cells))


def compare(report, results, path, tolerance):
    """Set the figures beside those of a sign-off report of the same level."""
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        report.check(False, "comparison: unreadable report %s: %s" % (path, error))
        return
    for (mode, corner), ours in results:
        for side in ("setup", "hold"):
            name = "%s_slack_%s_%s_ns" % (side, mode, corner)
            theirs = figures.get(name)
            mine = ours.get(side) if ours else None
            if not isinstance(theirs, (int, float)) or mine is None:
                report.check(False, "comparison %s/%s %s: %s in %s, %s here" % (mode, corner, side, theirs, path, mine))
                continue
            difference = round(mine - theirs * 1000, 3) + 0.0
            report.check(abs(difference) <= tolerance, "comparison %s/%s %s: %+.2f ps here, %+.2f ps at sign-off (%+.2f, within %g)"
                         % (mode, corner, side, mine, theirs * 1000, difference, tolerance))
        # Read sign-off's constraints as its timer held them, beside its report
        label = "sign-off %s/%s" % (mode, corner)
        theirs = read_references(report, label, os.path.join(os.path.dirname(path), "timing", mode, corner, "effective.sdc"))
        mine = ours.get("references") if ours else None
        if theirs is None or mine is None:
            continue
        for clock in sorted(set(theirs) | set(mine)):
            report.check(mine.get(clock) == theirs.get(clock), "comparison %s/%s reference of %s: %s here, %s at sign-off"
                         % (mode, corner, clock, ", ".join(mine.get(clock, ["none"])), ", ".join(theirs.get(clock, ["none"]))))


def compare_run(report, results, folder, tolerance, no_better=False):
    """Set the figures beside another reading of the same level, judging those between registers.

    With no_better, a slack here may lie below the other reading's by any amount, and above it by
    no more than the tolerance: this reading must be at least as pessimistic as the other."""
    path = os.path.join(folder, "figures.json")
    try:
        other = json.load(open(path))
    except (OSError, ValueError) as error:
        report.check(False, "comparison: unreadable figures %s: %s" % (path, error))
        return
    print("Paths at the ports are shown beside that reading but not judged: the timers count an output delay from"
          " opposite ends of its reference register's clock arrival, and may pick different reference registers"
          " among those at the mean arrival.")
    for (mode, corner), ours in results:
        label = "%s/%s" % (mode, corner)
        theirs = other.get(label)
        if not ours or not theirs:
            report.check(False, "comparison %s: figures missing %s" % (label, "here" if not ours else "in " + path))
            continue
        for key in ("registers setup", "registers hold", "setup", "hold", "inputs setup", "inputs hold",
                    "outputs setup", "outputs hold"):
            mine, value = ours.get(key), theirs.get(key)
            if not isinstance(mine, float) or not isinstance(value, (int, float)):
                report.check(False, "comparison %s %s: %s here, %s in %s" % (label, key, mine, value, folder))
                continue
            difference = round(mine - value, 3) + 0.0
            text = "comparison %s %s: %+.2f ps here, %+.2f ps in %s (%+.2f" % (label, key, mine, value, folder, difference)
            if key.startswith("registers") and no_better:
                text = text.replace(key + ":", key + ", no better:", 1)
                report.check(difference <= tolerance, text + ", at most %g above)" % tolerance)
            elif key.startswith("registers"):
                report.check(abs(difference) <= tolerance, text + ", within %g)" % tolerance)
            else:
                print("  " + text + ", not judged)")
        for clock, pins in sorted((ours.get("references") or {}).items()):
            print("  comparison %s reference of %s: %s here, %s in %s" % (
                label, clock, ", ".join(pins), ", ".join((theirs.get("references") or {}).get(clock, ["none"])), folder))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", help="final netlist of the level")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=PATH, the level's parasitics")
    parser.add_argument("--block", default="pqs_tile", help="module of the hardened block")
    parser.add_argument("--block-netlist", help="final netlist of the block")
    parser.add_argument("--block-spef", action="append", default=[], help="CORNER=PATH, the block's parasitics")
    parser.add_argument("--instances", nargs="*", default=[], help="copies of the block, each read with its own parasitics")
    parser.add_argument("--sdc", help="constraints of the level")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--lib-glob", action="append", default=[], help="Liberty pattern, {corner} for the corner")
    parser.add_argument("--timer", required=True, help="timer command, to which the script is added")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--compare", help="sign-off report.json of the same level, to set the figures beside")
    parser.add_argument("--compare-run", help="output folder of another reading of the same level, to set the figures beside")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps allowed against --compare and --compare-run")
    parser.add_argument("--no-better", action="store_true",
                        help="with --compare-run, judge only that no slack here lies above the other reading's by more than the tolerance")
    parser.add_argument("--timer-setup", help="Tcl script that the timer sources after the constraints")
    parser.add_argument("--from-ports", nargs="*", default=[], help="time only the paths from these ports")
    arguments = parser.parse_args()
    corners = {"spef": corner_files(parser, arguments.spef, "--spef"),
               "block_spef": corner_files(parser, arguments.block_spef, "--block-spef")}

    report = Report()
    libraries = check_inputs(report, arguments, corners)
    if libraries is None:
        print("Flat timing of %s failed: %d, inputs missing" % (arguments.design, report.failures))
        sys.exit(1)

    os.makedirs(arguments.out, exist_ok=True)
    runs = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = {run: pool.submit(run_timer, arguments, corners, run[0], run[1], libraries[run[1]])
                   for run in runs}
    results = []
    for mode, corner in runs:
        label = "%s/%s" % (mode, corner)
        folder, code, log = futures[(mode, corner)].result()
        print("Judging %s" % label, flush=True)
        summary = read_summary(report, label, folder, code, log)
        figures = check_run(report, arguments, label, folder, summary) if summary else None
        results.append(((mode, corner), figures))
    print_table(results, arguments)
    with open(os.path.join(arguments.out, "figures.json"), "w") as output:
        json.dump({"%s/%s" % run: figures for run, figures in results}, output, indent=1, sort_keys=True)
    if arguments.compare:
        compare(report, results, arguments.compare, arguments.tolerance)
    if arguments.compare_run:
        compare_run(report, results, arguments.compare_run, arguments.tolerance, arguments.no_better)

    if report.failures:
        print("Flat timing of %s failed: %d" % (arguments.design, report.failures))
        sys.exit(1)
    print("Flat timing of %s passed" % arguments.design)


if __name__ == "__main__":
    try:
        main()
    except (ValueError, KeyError, IndexError, OSError) as error:
        print("FAIL the check could not run: %s: %s" % (type(error).__name__, error))
        sys.exit(1)
