#!/usr/bin/env python3
"""Static IR drop per rail, shared between the tile and the top."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_clamps import read_upf  # noqa: E402
from check_floorplan import Report  # noqa: E402

# Shares of the 2.4% that the rail may drop at the peak workload's power
TILE_LIMIT = 0.6
TOP_LIMIT = 1.8
BLOCK_LIMIT = 2.4

DROP = re.compile(r"^\s*(\d+(?:\.\d+)?)\s*%")


def read_drops(report, path, level, design):
    """Return the drop in percent of each net that sign-off's IR check reports."""
    if not os.path.exists(path):
        report.check(False, "%s: missing report %s" % (level, path))
        return {}
    print("Reading %s" % path, flush=True)
    data = json.load(open(path))
    if data.get("name") != design:
        report.check(False, "%s: %s is a report of %s, not %s" % (level, path, data.get("name"), design))
        return {}
    section = data.get("checks", {}).get("ir")
    if not section or not section.get("items"):
        report.check(False, "%s: %s has no IR results (verdict %s)" % (level, path, data.get("verdict")))
        return {}
    drops = {}
    for item in section["items"]:
        name = item.get("name", "")
        match = DROP.match(item.get("text", ""))
        if not name.startswith("drop/") or not match:
            report.check(False, "%s: unread IR item %s: %s" % (level, name, item.get("text")))
            continue
        drops[name[len("drop/"):]] = float(match.group(1))
    print("  %s design %s, IR %s: %s" % (level, data.get("name"), section.get("status"),
                                          ", ".join("%s %.4f%%" % item for item in sorted(drops.items()))), flush=True)
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-report", required=True, help="sign-off report.json of the tile")
    parser.add_argument("--top-report", required=True, help="sign-off report.json of the top")
    parser.add_argument("--upf", required=True)
    parser.add_argument("--tile-domain", default="PD_TILE")
    parser.add_argument("--top-name", default="pqs_top", help="configuration name in the top's sign-off report")
    parser.add_argument("--tile-name", default="pqs_tile", help="configuration name in the tile's sign-off report")
    arguments = parser.parse_args()

    report = Report()
    upf = read_upf(arguments.upf)
    domain = upf["domains"].get(arguments.tile_domain)
    if not domain:
        report.check(False, "%s has no domain %s" % (arguments.upf, arguments.tile_domain))
        sys.exit(1)

    # Name the tile's own supply pins by the top's rails
    rails = {"VDD": domain["power"], "VSS": domain["ground"]}
    pins = {rail: pin for pin, rail in rails.items()}
    tile = {rails.get(net, net): drop for net, drop in read_drops(report, arguments.tile_report, "tile", arguments.tile_name).items()}
    top = read_drops(report, arguments.top_report, "top", arguments.top_name)

    # Check each level's share and the sum of both on every rail
    for rail in sorted({domain["power"], domain["ground"]}):
        if rail in tile:
            report.check(tile[rail] <= TILE_LIMIT, "tile %s (the tile's %s pin): %.4f%% (at most %.1f%%)"
                         % (rail, pins[rail], tile[rail], TILE_LIMIT))
        else:
            report.check(False, "tile %s: no figure" % rail)
    top_rails = sorted(set(top) | {domain["power"], domain["ground"]} | {"VDD"})
    for rail in top_rails:
        if rail in top:
            report.check(top[rail] <= TOP_LIMIT, "top %s: %.4f%% (at most %.1f%%)" % (rail, top[rail], TOP_LIMIT))
        else:
            report.check(False, "top %s: no figure" % rail)
    for rail in top_rails:
        if rail in top and (rail in tile or rail not in rails.values()):
            total = top[rail] + tile.get(rail, 0.0)
            share = "%.4f%% top + %.4f%% tile" % (top[rail], tile[rail]) if rail in tile else "top alone"
            report.check(total <= BLOCK_LIMIT, "block %s: %s = %.4f%% (at most %.1f%%)" % (rail, share, total, BLOCK_LIMIT))
        else:
            report.check(False, "block %s: no sum without both figures" % rail)

    if report.failures:
        print("IR check failed: %d" % report.failures)
        sys.exit(1)
    print("IR check passed")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, KeyError, json.JSONDecodeError) as error:
        print("FAIL the check could not run: %s: %s" % (type(error).__name__, error))
        sys.exit(1)
