#!/usr/bin/env python3
"""Clock insertion delay of the tile and port register arrival of the top."""

import argparse
import glob
import os
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Report  # noqa: E402

INSERTION_LIMIT = 250.0
PORT_WINDOW = 30.0
TIMEOUT = 1800


def run_timer(report, arguments, libraries):
    """Write the arrival report with the timer, or fail naming what it could not read."""
    inputs = [("netlist", arguments.netlist), ("SPEF", arguments.spef), ("SDC", arguments.sdc)]
    inputs += [("Liberty", path) for path in libraries]
    missing = [(kind, path) for kind, path in inputs if not os.path.exists(path)]
    for kind, path in missing:
        report.check(False, "%s: missing %s %s" % (arguments.level, kind, path))
    if not libraries:
        report.check(False, "%s: no Liberty file given" % arguments.level)
    if missing or not libraries or report.failures:
        return False

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    if os.path.exists(arguments.report):
        os.remove(arguments.report)
    environment = dict(os.environ, CLOCK_NETLIST=arguments.netlist, CLOCK_DESIGN=arguments.design,
                       CLOCK_REPORT=arguments.report, CLOCK_LIBS=" ".join(libraries),
                       CLOCK_SDC=arguments.sdc, CLOCK_SPEF=arguments.spef)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_clock.tcl")
    log = arguments.report + ".log"
    print("Timing %s at SS, log in %s" % (arguments.netlist, log), flush=True)
    try:
        with open(log, "w") as output:
            result = subprocess.run([arguments.timer, "-no_init", "-exit", script], env=environment,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    except FileNotFoundError:
        report.check(False, "%s: timer %s not found" % (arguments.level, arguments.timer))
        return False
    except subprocess.TimeoutExpired:
        report.check(False, "%s: timer passed %d s" % (arguments.level, TIMEOUT))
        return False
    errors = [line.strip() for line in open(log) if line.startswith("Error")]
    report.check(result.returncode == 0 and not errors,
                 "%s: timer exit %d, %d errors%s" % (arguments.level, result.returncode, len(errors),
                                                     (": " + errors[0]) if errors else ""))
    return result.returncode == 0 and not errors


def read_report(report, path, level):
    """Return the registers of an arrival report, each as a dict, or None when it can't be read."""
    if not os.path.exists(path):
        report.check(False, "%s: missing report %s" % (level, path))
        return None
    print("Reading %s" % path, flush=True)
    registers = []
    unclocked = []
    held = []
    unannotated = []
    header = {}
    ended = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("design", "netlist", "spef", "time_unit") and len(words) == 2:
            header[words[0]] = words[1]
        elif words[0] == "unannotated" and len(words) == 3:
            unannotated.append((words[1], int(words[2])))
        elif words[0] == "register" and len(words) >= 7:
            pin = " ".join(words[1:-5])
            registers.append({"pin": pin, "cell": pin.rsplit("/", 1)[0], "reference": words[-5], "clock": words[-4],
                              "early": float(words[-3]), "late": float(words[-2]), "port": words[-1] == "1"})
        elif words[0] == "unclocked" and len(words) >= 4:
            unclocked.append(" ".join(words[1:-2]))
        elif words[0] == "held" and len(words) >= 4:
            held.append(" ".join(words[1:-2]))
        elif words[0] == "end" and len(words) == 2:
            ended = int(words[1])
        else:
            report.check(False, "%s: unread line %d of %s: %s" % (level, number, path, line.strip()))
            return None
    pins = len({register["pin"] for register in registers}) + len(unclocked) + len(held)
    report.check(ended is not None and ended == pins and header.get("time_unit") == "1ps",
                 "%s: report of %s, %s register clock pins of %s listed, time in %s"
                 % (level, header.get("design"), pins, ended, header.get("time_unit")))
    loaded = [name for name, loads in unannotated if loads > 0]
    report.check(not loaded, "%s: %d drivers without parasitics, %d of them with loads%s"
                 % (level, len(unannotated), len(loaded), (": " + ", ".join(loaded[:5])) if loaded else ""))
    report.check(not unclocked, "%s: %d register clock pins without a clock arrival%s"
                 % (level, len(unclocked), (": " + ", ".join(unclocked[:5])) if unclocked else ""))

    # Spare flops hold their clock pins low through their cluster's tie cell, and only they may
    not_spares = [pin for pin in held if not pin.startswith("spare_")]
    report.check(not not_spares, "%s: %d register clock pins held by a tie cell, %d of them off a spare flop%s"
                 % (level, len(held), len(not_spares), (": " + ", ".join(not_spares[:5])) if not_spares else ""))
    if ended is None or ended != pins:
        return None
    return registers


def summary(registers):
    late = [register["late"] for register in registers]
    return min(late), sum(late) / len(late), max(late)


def check_tile(report, registers, limit):
    clocks = sorted({register["clock"] for register in registers})
    report.check(bool(registers), "tile: %d register clock arrivals on %s" % (len(registers), "/".join(clocks) or "no clock"))
    for clock in clocks:
        own = [register for register in registers if register["clock"] == clock]
        low, mean, high = summary(own)
        latest = max(own, key=lambda register: register["late"])
        report.check(high <= limit,
                     "tile %s insertion delay %.1f ps late at %s (at most %.0f ps); late arrivals %.1f to %.1f, mean %.1f ps"
                     % (clock, high, latest["pin"], limit, low, high, mean))
        ports = [register for register in own if register["port"]]
        if ports:
            furthest = max(abs(register["late"] - mean) for register in ports)
            print("  tile %s: %d port registers, furthest %.1f ps from the mean (not judged at this level)"
                  % (clock, len(ports), furthest))


def check_top(report, registers, macro, window):
    own = [register for register in registers if register["reference"] != macro]
    macros = [register for register in registers if register["reference"] == macro]
    clocks = sorted({register["clock"] for register in own})
    report.check(bool(own), "top: %d register clock arrivals on %s, %d on %s clock pins"
                 % (len(own), "/".join(clocks) or "no clock", len(macros), macro))
    for clock in clocks:
        members = [register for register in own if register["clock"] == clock]
        low, mean, high = summary(members)
        ports = [register for register in members if register["port"]]
        if not ports:
            print("  top %s: no register on a port path" % clock)
            continue
        worst = max(ports, key=lambda register: abs(register["late"] - mean))
        offset = worst["late"] - mean
        report.check(abs(offset) <= window,
                     "top %s: %d port registers of %d, furthest %+.1f ps from the mean %.1f ps at %s (within %.0f ps)"
                     % (clock, len(ports), len(members), offset, mean, worst["pin"], window))
        print("  top %s: late arrivals %.1f to %.1f ps" % (clock, low, high))
    by_clock = defaultdict(list)
    for register in macros:
        by_clock[register["clock"]].append(register["late"])
    for clock, late in sorted(by_clock.items()):
        print("  top %s at the %s clock pins: %.1f to %.1f ps" % (clock, macro, min(late), max(late)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--sdc")
    parser.add_argument("--lib-glob", action="append", default=[], help="Liberty files, repeatable pattern")
    parser.add_argument("--report", required=True, help="arrival report, written unless --read is given")
    parser.add_argument("--read", action="store_true", help="read an existing report without timing")
    parser.add_argument("--macro", default="pqs_tile", help="hardened block at the top, left out of its registers")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--insertion-limit", type=float, default=INSERTION_LIMIT, help="tile insertion delay bound, ps")
    parser.add_argument("--port-window", type=float, default=PORT_WINDOW, help="port registers' bound from the mean, ps")
    arguments = parser.parse_args()

    report = Report()
    if not arguments.read:
        # Skip links, which would load a library a second time
        libraries = []
        for pattern in arguments.lib_glob:
            matches = sorted(glob.glob(pattern)) if glob.has_magic(pattern) else [pattern]
            if not matches:
                report.check(False, "%s: no Liberty file matches %s" % (arguments.level, pattern))
            libraries.extend(path for path in matches if not os.path.islink(path) and path not in libraries)
        if not all([arguments.netlist, arguments.spef, arguments.sdc]):
            parser.error("--netlist, --spef and --sdc are needed unless --read is given")
        run_timer(report, arguments, libraries)
    registers = None if report.failures else read_report(report, arguments.report, arguments.level)
    if registers is not None:
        if arguments.level == "tile":
            check_tile(report, registers, arguments.insertion_limit)
        else:
            check_top(report, registers, arguments.macro, arguments.port_window)

    if report.failures:
        print("Clock check of the %s failed: %d" % (arguments.level, report.failures))
        sys.exit(1)
    print("Clock check of the %s passed" % arguments.level)


if __name__ == "__main__":
    try:
        main()
    except (ValueError, KeyError, IndexError) as error:
        print("FAIL the check could not run: %s: %s" % (type(error).__name__, error))
        sys.exit(1)
