#!/usr/bin/env python3
"""Hand-off list of a level's spare cells."""

import argparse
import csv
import glob
import gzip
import os
import re
import sys
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_notch import Faults, microns  # noqa: E402
from check_spares import parse_spare, read_def, read_settings, spare_plan, supply_nets  # noqa: E402

COLUMNS = ["instance", "cell", "cluster", "x_um", "y_um", "orientation", "supply", "tie_net"]
POWER_UNITS_IN_PW = {"fW": 1e-3, "pW": 1.0, "nW": 1e3, "uW": 1e6, "mW": 1e9, "W": 1e12}
NUMBER = r"([-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?)"


class ListError(Exception):
    pass


# Liberty reading

def cell_block(text, name):
    """Return the text of one cell group of a Liberty file, or None."""
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
    if not match:
        return None
    depth = 1
    for brace in re.finditer(r"[{}]", text[match.end():]):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[match.end():match.end() + brace.start()]
    raise ListError("cell %s has no closing brace" % name)


def cell_leakage(block, scale):
    """Return the cell's leakage in pW.

    Without cell_leakage_power, the kit gives one leakage_power group per supply pin and input
    state, with one more per pin without a state. Those without a state are taken, summed over
    the pins, and the states' mean stands in for a pin that has none.
    """
    match = re.search(r"\bcell_leakage_power\s*:\s*%s" % NUMBER, block)
    if match:
        return float(match.group(1)) * scale
    unconditional = defaultdict(list)
    conditional = defaultdict(list)
    for group in re.finditer(r"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}", block):
        body = group.group(1)
        value = re.search(r"\bvalue\s*:\s*\"?%s" % NUMBER, body)
        if not value:
            raise ListError("leakage_power group without a value")
        pin = re.search(r"\brelated_pg_pin\s*:\s*\"?(\w+)", body)
        pin = pin.group(1) if pin else ""
        (conditional if re.search(r"\bwhen\s*:", body) else unconditional)[pin].append(float(value.group(1)))
    if not unconditional and not conditional:
        return None
    total = 0.0
    for pin in set(unconditional) | set(conditional):
        values = unconditional.get(pin) or conditional[pin]
        total += sum(values) / len(values)
    return total * scale


def read_liberty(paths, cells):
    """Return the area, leakage in pW and power pin of each cell, from the first file that holds it."""
    views = {}
    for path in paths:
        if len(views) == len(cells):
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        unit = re.search(r"\bleakage_power_unit\s*:\s*\"?\s*([0-9.]+)\s*([fpnum]?W)\b", text)
        wanted = [cell for cell in cells if cell not in views]
        found = 0
        for cell in wanted:
            block = cell_block(text, cell)
            if block is None:
                continue
            if not unit:
                raise ListError("%s holds %s but no leakage_power_unit" % (path, cell))
            scale = float(unit.group(1)) * POWER_UNITS_IN_PW[unit.group(2)]
            area = re.search(r"\barea\s*:\s*%s" % NUMBER, block)
            power = re.search(r"\bpg_pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*\bpg_type\s*:\s*\"?primary_power", block)
            leakage = cell_leakage(block, scale)
            if not area or not power or leakage is None:
                raise ListError("%s in %s lacks its area, power pin or leakage" % (cell, path))
            views[cell] = {"area": float(area.group(1)), "leakage": leakage, "power": power.group(1), "file": path,
                           "unit": unit.group(1) + unit.group(2)}
            found += 1
        print("Read %s: found %d of the %d cells sought" % (os.path.basename(path), found, len(wanted)), flush=True)
    missing = sorted(set(cells) - set(views))
    if missing:
        raise ListError("no TT Liberty file holds %s" % ", ".join(missing))
    return views


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the level")
    parser.add_argument("--config", required=True, help="the level's layout configuration, with the SPARE_ settings")
    parser.add_argument("--out", required=True, help="CSV file to write")
    parser.add_argument("--note", action="append", default=[], help="a comment line for the list's head")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"),
                        help="folder of the kit's NLDM Liberty files")
    args = parser.parse_args()
    start = time.time()
    faults = Faults()

    # Remove the last list, so that a failed run leaves none
    if os.path.exists(args.out):
        os.remove(args.out)

    # Read the plan and the layout
    print("Reading the spare plan of %s" % args.config, flush=True)
    plan = spare_plan(read_settings(args.config, faults), args.config, faults)
    design = read_def(args.def_path, faults)
    if faults.total() or plan is None:
        raise ListError("%d faults in reading the plan and the layout" % faults.total())
    units = design["units"]

    # Collect the spares and ties
    spares = []
    for component in design["components"]:
        parsed = parse_spare(component["name"], plan["kinds"], plan["tie_kind"])
        if parsed:
            spares.append(dict(component, cluster=parsed[0], kind=parsed[1]))
        elif component["name"].startswith("spare_"):
            raise ListError("%s is not spare_<cluster>_<kind> with a planned kind" % component["name"])
    if not spares:
        raise ListError("%s holds no spare" % args.def_path)
    unplaced = [spare["name"] for spare in spares if spare["status"] not in ("PLACED", "FIXED", "COVER")]
    if unplaced:
        raise ListError("unplaced spares: %s" % ", ".join(unplaced[:10]))

    # Read each cell's view at TT
    paths = sorted(glob.glob(os.path.join(args.lib_dir, "*_TT_nldm_*")))
    if not paths:
        raise ListError("no *_TT_nldm_* Liberty file in %s" % args.lib_dir)
    views = read_liberty(paths, sorted({spare["master"] for spare in spares}))

    # Find each cell's supply
    lookup = supply_nets(design)
    for spare in spares:
        nets = lookup(spare["name"], views[spare["master"]]["power"])
        if len(nets) != 1:
            raise ListError("%s %s is on %s, not on one supply" % (
                spare["name"], views[spare["master"]]["power"], " and ".join(sorted(nets)) or "no net"))
        spare["supply"] = nets.pop()

    # Write the list
    spares.sort(key=lambda spare: (spare["cluster"], spare["kind"] == plan["tie_kind"], spare["name"]))
    with open(args.out, "w", newline="") as target:
        target.write("# Spare cells of %s, generated by scripts/spare_list.py from the final layout %s\n" % (
            design["name"], os.path.basename(args.def_path)))
        target.write("# Do not edit this file. Generate it again from the final layout. "
                     "x_um and y_um are each cell's placement point as the DEF gives it.\n")
        target.write("# Every spare input is on its cluster's tie net, every output is open.\n")
        for note in args.note:
            target.write("# %s\n" % note)
        writer = csv.writer(target, lineterminator="\n")
        writer.writerow(COLUMNS)
        for spare in spares:
            writer.writerow([spare["name"], spare["master"], spare["cluster"], microns(spare["x"], units),
                             microns(spare["y"], units), spare["orient"], spare["supply"],
                             "spare_%s_tie" % spare["cluster"]])
    print("Wrote %s: %d cells" % (args.out, len(spares)), flush=True)

    # Sum the area and leakage
    ties = [spare for spare in spares if spare["kind"] == plan["tie_kind"] or spare["master"].startswith("TIE")]
    logic = [spare for spare in spares if spare not in ties]
    clusters = {spare["cluster"] for spare in spares}
    supplies = sorted({spare["supply"] for spare in spares})
    print("Clusters: %d" % len(clusters))
    print("Spares: %d, ties: %d, on %s" % (len(logic), len(ties), " and ".join(supplies)))
    print("Area: %.3f um2, of which ties %.3f um2" % (
        sum(views[spare["master"]]["area"] for spare in spares), sum(views[spare["master"]]["area"] for spare in ties)))
    spare_leakage = sum(views[spare["master"]]["leakage"] for spare in logic)
    tie_leakage = sum(views[spare["master"]]["leakage"] for spare in ties)
    print("Leakage at TT: %.3f nW for the spares and %.3f nW for the ties, %.3f nW in all (Liberty unit %s)" % (
        spare_leakage / 1e3, tie_leakage / 1e3, (spare_leakage + tie_leakage) / 1e3,
        " and ".join(sorted({view["unit"] for view in views.values()}))))
    print("Spare list written in %.1f s" % (time.time() - start))


if __name__ == "__main__":
    try:
        main()
    except Exception as error:  # a list that cannot be made whole is not written as if it were
        print("FAIL the spare list could not be made: %s: %s" % (type(error).__name__, error))
        sys.exit(1)
