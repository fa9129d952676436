#!/usr/bin/env python3
"""Added cells of the top by class and stage."""

import argparse
import os
import re
import sys

# Cells the layout adds, by the name of the step that adds them, in table order
ADDED = [
    ("hold repair", r"hold\d+"),
    ("hold pad", r"hold_pad\d+"),
    ("rebuffer", r"rebuffer\d+"),
    ("load slew", r"load_slew\d+"),
    ("max cap", r"max_cap\d+"),
    ("wire", r"wire\d+"),
    ("split", r"split\d+"),
    ("remap", r"remap\d+"),
    ("clock tree", r"clkbuf_.+"),
    ("clock balance", r"clock_balance\d*"),
    ("clock trunk", r"clock_.+"),
    ("input buffer", r"input\d+"),
    ("output buffer", r"output\d+"),
    ("port buffer", r"port_buffer\d*"),
    ("clamp enable buffer", r"clamp_enable_buffer_\d+"),
    ("clamped output", r"clamped_output_\d+"),
    ("scan in buffer", r"scan_in_buffer_\d+"),
    ("scan out buffer", r"scan_out_buffer_\d+"),
    ("scan enable tree", r"scan_enable_(leaf|branch)_\d+"),
    ("spare", r"spare_[a-z]+\d+_[a-z0-9]+"),
]
PHYSICAL = [("tap", "TAPCELL"), ("fill", "FILLER"), ("decap", "DECAP")]
HOLD_NAMES = {"hold repair", "hold pad"}
REPAIR_NAMES = {"rebuffer", "load slew", "max cap", "wire", "split", "input buffer", "output buffer", "port buffer"}

HOLD_CLASSES = ["scan shift neighbour", "scan port", "top register to tile pin", "tile pin to top register", "port",
                "functional top to top"]
REPAIR_CLASSES = ["high fanout", "long net", "port", "tile pin", "clock-gate enable", "scan enable", "reset", "test_mode",
                  "functional"]
HOLD_COLUMNS = ["class", "buffers", "endpoint", "startpoint", "launch_ps", "capture_ps", "skew_ps", "slack_ps", "crpr_ps",
                "launch_net", "capture_net", "same_leaf", "first_buffer", "driver", "sinks", "source"]
REPAIR_COLUMNS = ["name", "master", "net", "sinks", "hpwl_um", "class", "rule", "tree_driver", "control"]


class InputError(Exception):
    pass


def read_lines(path, trailer):
    """Lines of a file that ends in '# <count> <trailer>', checked against that count."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    with open(path) as source:
        lines = source.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    match = re.fullmatch(rf"# (\d+) {trailer}", lines[-1]) if lines else None
    if not match:
        raise InputError(f"{path}: no closing '# <count> {trailer}' line, so the file is cut short")
    body = lines[:-1]
    return body, int(match.group(1))


def read_cells(path):
    lines, count = read_lines(path, "cells")
    cells = {}
    for number, line in enumerate(lines, 1):
        fields = line.split(" ")
        if len(fields) != 2 or not all(fields):
            raise InputError(f"{path} line {number}: expected 'name master', got {line!r}")
        cells[fields[0]] = fields[1]
    if len(cells) != count or len(lines) != count:
        raise InputError(f"{path}: {len(lines)} lines and {len(cells)} names for {count} cells")
    return cells


def number(value, path, row, kind=float):
    if value == "none":
        return None
    try:
        return kind(value)
    except ValueError:
        raise InputError(f"{path} line {row}: {value!r} is not a number") from None


def read_table(path, columns, trailer, numeric, integers):
    lines, count = read_lines(path, trailer)
    if not lines or lines[0].split("\t") != columns:
        raise InputError(f"{path}: header is not {' '.join(columns)}")
    rows = []
    for row, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise InputError(f"{path} line {row}: {len(fields)} fields, expected {len(columns)}")
        entry = dict(zip(columns, fields))
        for column in numeric:
            entry[column] = number(entry[column], path, row)
        for column in integers:
            entry[column] = number(entry[column], path, row, int)
        rows.append(entry)
    if len(rows) != count:
        raise InputError(f"{path}: {len(rows)} rows for {count} {trailer}")
    return rows


def cell_class(name, master, first_stage, synthesized_stage):
    for label, prefix in PHYSICAL:
        if master.startswith(prefix):
            return label
    if master == "pqs_tile":
        return "tile"
    if first_stage == synthesized_stage:
        return "synthesized"
    base = name.rsplit("/", 1)[-1]
    for label, pattern in ADDED:
        if re.fullmatch(pattern, base):
            return label
    return None


def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def table(header, rows):
    """A reStructuredText simple table."""
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(text[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in text[1:]]
    lines.append(rule)
    return "\n".join(lines)


def heading(title, mark):
    return f"{title}\n{mark * len(title)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", nargs="+", required=True,
                        help="cell lists of the stage databases in flow order, from the synthesized to the final")
    parser.add_argument("--holds", required=True, help="hold chains of the final database")
    parser.add_argument("--repairs", required=True, help="repair buffers of the final database")
    parser.add_argument("output", help="summary in reStructuredText")
    args = parser.parse_args()

    # Read every input
    stages = [os.path.splitext(os.path.basename(path))[0] for path in args.cells]
    lists = {}
    for stage, path in zip(stages, args.cells):
        print(f"Reading {path}")
        lists[stage] = read_cells(path)
    print(f"Reading {args.holds}")
    holds = read_table(args.holds, HOLD_COLUMNS, "chains",
                       ["launch_ps", "capture_ps", "skew_ps", "slack_ps", "crpr_ps"], ["buffers", "sinks"])
    print(f"Reading {args.repairs}")
    repairs = read_table(args.repairs, REPAIR_COLUMNS, "buffers", ["hpwl_um"], ["sinks"])

    # Date every final cell by the first stage that holds its name
    final = lists[stages[-1]]
    first = {}
    classes = {}
    unclassified = []
    for name, master in final.items():
        first[name] = next(stage for stage in stages if name in lists[stage])
        classes[name] = cell_class(name, master, first[name], stages[0])
        if classes[name] is None:
            unclassified.append(name)

    # Check the chains and buffers against the cell lists
    unclassified += [chain["first_buffer"] for chain in holds if chain["class"] not in HOLD_CLASSES]
    unclassified += [buffer["name"] for buffer in repairs if buffer["class"] not in REPAIR_CLASSES]
    if unclassified:
        print(f"{len(unclassified)} cells, chains or buffers have no class:", file=sys.stderr)
        for name in unclassified:
            print(f"  {name}", file=sys.stderr)
        sys.exit(1)
    hold_cells = sum(1 for name in final if classes[name] in HOLD_NAMES)
    chain_buffers = sum(chain["buffers"] for chain in holds)
    if chain_buffers != hold_cells:
        raise InputError(f"{args.holds}: chains hold {chain_buffers} buffers, the final database {hold_cells}")
    repair_cells = {name for name in final if classes[name] in REPAIR_NAMES}
    listed = {buffer["name"] for buffer in repairs}
    if listed != repair_cells:
        raise InputError(f"{args.repairs}: {len(listed - repair_cells)} names not added by repair in the final database, "
                         f"{len(repair_cells - listed)} repair buffers not listed")

    # Count final cells by class and stage
    order = ["synthesized", "tile"] + [label for label, _ in ADDED] + [label for label, _ in PHYSICAL]
    counts = {label: {stage: 0 for stage in stages} for label in order}
    for name in final:
        counts[classes[name]][first[name]] += 1
    used = [stage for stage in stages if any(counts[label][stage] for label in order)]
    rows = []
    for label in order:
        total = sum(counts[label].values())
        if total:
            rows.append([label] + [counts[label][stage] or "" for stage in used] + [total])
    physical = {label for label, _ in PHYSICAL}
    logic = [name for name in final if classes[name] not in physical]
    tiles = sum(1 for name in logic if classes[name] == "tile")
    output = [heading("Cells of the final top", "="), "",
              f"Each cell of {stages[-1]} is counted at the first stage whose database holds its name. "
              f"Taps, fill and decap cells stand in the last rows.", "",
              table(["class"] + used + ["total"], rows), "",
              f"Without taps, fill and decap the final database holds {len(logic):,} cells, "
              f"{len(logic) - tiles:,} standard cells and {tiles} tile instances.", ""]

    # Sum the hold chains by class
    rows = []
    for label in HOLD_CLASSES:
        chains = [chain for chain in holds if chain["class"] == label]
        if not chains:
            rows.append([label, 0, 0, "", "", "", "", "", ""])
            continue
        skews = [chain["skew_ps"] for chain in chains if chain["skew_ps"] is not None]
        crpr = [chain["skew_ps"] + chain["crpr_ps"] for chain in chains if chain["skew_ps"] is not None]
        slacks = [chain["slack_ps"] for chain in chains if chain["slack_ps"] is not None]
        shared = sum(1 for chain in chains if chain["same_leaf"] == "yes")
        rows.append([label, len(chains), sum(chain["buffers"] for chain in chains),
                     f"{percentile(skews, 0.5):.1f}", f"{percentile(skews, 0.1):.1f}", f"{percentile(skews, 0.9):.1f}",
                     f"{percentile(crpr, 0.5):.1f}", f"{min(slacks):.1f}", shared])
    untimed = sum(1 for chain in holds if chain["source"] != "path")
    output += [heading("Hold buffers", "="), "",
               "A chain is the hold buffers behind the one nearest its driver. Skew is the capture clock arrival "
               "less the launch clock arrival on the chain's worst hold path at FF, a tile's arrival taken at its "
               "clock pin plus its insertion delay. The column less CRPR adds each path's reconvergence "
               "pessimism credit.", "",
               table(["class", "chains", "buffers", "skew median ps", "skew p10 ps", "skew p90 ps",
                      "median less CRPR ps", "worst slack ps", "shared leaf"], rows), "",
               f"{len(holds):,} chains hold {chain_buffers:,} buffers. {untimed} chains have no hold path "
               f"and are classified by their ends alone.", ""]

    # List the worst chains
    timed = sorted((chain for chain in holds if chain["slack_ps"] is not None), key=lambda chain: chain["slack_ps"])
    rows = [[f"{chain['slack_ps']:.2f}", chain["class"], chain["buffers"], chain["startpoint"], chain["endpoint"],
             f"{chain['skew_ps']:.1f}"] for chain in timed[:10]]
    output += [heading("Worst hold chains", "-"), "",
               table(["slack ps", "class", "buffers", "startpoint", "endpoint", "skew ps"], rows), ""]

    # Count the repair buffers by class and stage
    stage_of = {buffer["name"]: first[buffer["name"]] for buffer in repairs}
    repair_stages = [stage for stage in stages if stage in stage_of.values()]
    rows = []
    for label in REPAIR_CLASSES:
        members = [buffer for buffer in repairs if buffer["class"] == label]
        per_stage = [sum(1 for buffer in members if stage_of[buffer["name"]] == stage) or "" for stage in repair_stages]
        rows.append([label] + per_stage + [len(members)])
    controls = {}
    for buffer in repairs:
        if buffer["control"] != "none":
            controls[(buffer["control"], buffer["class"])] = controls.get((buffer["control"], buffer["class"]), 0) + 1
    output += [heading("Repair buffers", "="), "",
               "Each buffer is classified by the buffer tree it stands in, from the tree's driver to every pin "
               "behind it, by the first rule that holds: at least 32 sinks, a half-perimeter over 60 um, "
               "a port, a tile pin, a control pin or net, and otherwise functional.", "",
               table(["class"] + repair_stages + ["total"], rows), "",
               "Buffers on the trees of control signals, whatever rule classified them:", "",
               table(["control", "class", "buffers"], [[control, label, count]
                                                       for (control, label), count in sorted(controls.items())]), ""]

    with open(args.output, "w") as target:
        target.write("\n".join(output))
    print(f"Wrote {args.output}: {len(final):,} final cells, {len(holds):,} hold chains, {len(repairs):,} repair buffers")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"buffer_classes.py: {error}", file=sys.stderr)
        sys.exit(1)
