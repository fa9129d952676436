#!/usr/bin/env python3
"""Cell flavour, tile outline and top channel targets."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (PHYSICAL_CELLS, UTILIZATION_ABOVE, UTILIZATION_BELOW, Report,  # noqa: E402
                             cell_box, overlaps, read_def, read_lef_sizes)

SLVT_LIMIT = 28.0
UTILIZATION_TARGET = 58.0
CHANNEL_LIMIT = 12.0
ASPECT = 1.5

# Tile rows and orientations of the top, west to east
LOWER_ROW = ["u_tile_0", "u_tile_1", "u_tile_2", "u_tile_3"]
UPPER_ROW = ["u_tile_4", "u_tile_5", "u_tile_6", "u_tile_7"]
ORIENTATIONS = {"u_tile_0": "N", "u_tile_1": "N", "u_tile_2": "FN", "u_tile_3": "FN",
                "u_tile_4": "FS", "u_tile_5": "FS", "u_tile_6": "S", "u_tile_7": "S"}

SLVT = re.compile(r"_SL$")


def logic_cells(design, cells):
    return [component["cell"] for component in design["components"].values()
            if not PHYSICAL_CELLS.match(component["cell"])
            and not cells.get(component["cell"], {}).get("class", "").startswith("BLOCK")]


def slvt_share(report, level, names):
    slvt = sum(1 for name in names if SLVT.search(name))
    share = 100.0 * slvt / len(names) if names else float("nan")
    report.check(bool(names) and share <= SLVT_LIMIT,
                 "%s: %d SLVT of %d cells, %.2f%% (at most %.0f%%)" % (level, slvt, len(names), share, SLVT_LIMIT))
    return slvt, len(names)


def read_sites(paths):
    """Return the width and height of each site of the LEF files."""
    sites = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["SITE"] and len(words) == 2:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sites[name] = (float(words[1]), float(words[3]))
                name = None
    return sites


def row_site(design, sites):
    """Return the site width and row height of a design's rows, in microns."""
    names = {row[0] for row in design["rows"]}
    if len(names) != 1 or not names <= set(sites):
        raise ValueError("rows on sites %s, of which the LEF defines %s" % (sorted(names), sorted(names & set(sites))))
    return sites[names.pop()]


def check_tile(report, path, cells, sites):
    print("Reading %s" % path, flush=True)
    design = read_def(path)
    step, row_height = row_site(design, sites)
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1

    # Check the bounding box
    slack = step + ASPECT * 2 * row_height
    report.check(abs(width - ASPECT * height) <= slack,
                 "tile box %.3f x %.3f um, aspect %.4f, %.3f um off 3:2 (snap allows %.3f um)"
                 % (width, height, width / height, abs(width - ASPECT * height), slack))

    # Check the notch and the rows of the L
    notch = (x1 + width / 2, y1 + height / 2, x2, y2)
    rows = [(x, y, x + length, y + row_height) for _, x, y, length in design["rows"]]
    margin = min(row[0] for row in rows) - x1 if rows else 0.0
    in_notch = [row for row in rows if overlaps(row, notch)]
    report.check(not in_notch, "%d of %d rows in the notch (%.3f, %.3f) to (%.3f, %.3f)"
                 % (len(in_notch), len(rows), *notch))
    upper = [row for row in rows if row[1] >= notch[1]]
    lower = [row for row in rows if row[3] <= notch[1]]
    upper_reach = max((row[2] for row in upper), default=x1)
    lower_reach = max((row[2] for row in lower), default=x1)
    lower_top = max((row[3] for row in lower if row[2] > notch[0]), default=y1)
    report.check(upper and abs(notch[0] - margin - upper_reach) <= step + 1e-6,
                 "upper arm: %d rows reaching x %.3f um, notch edge %.3f less %.3f margin"
                 % (len(upper), upper_reach, notch[0], margin))
    report.check(lower and abs(x2 - margin - lower_reach) <= step + 1e-6
                 and abs(notch[1] - margin - lower_top) <= row_height + 1e-6,
                 "lower arm: %d rows reaching x %.3f um, up to y %.3f um, notch edge %.3f less %.3f margin"
                 % (len(lower), lower_reach, lower_top, notch[1], margin))

    # Check that no cell is in the notch
    missing = sorted({component["cell"] for component in design["components"].values() if component["cell"] not in cells})
    report.check(not missing, "%d cell types without a LEF%s" % (len(missing), (": " + ", ".join(missing[:5])) if missing else ""))
    placed = [(name, component) for name, component in design["components"].items()
              if component["placed"] and component["cell"] in cells]
    inside = [name for name, component in placed if overlaps(cell_box(component, cells), notch)]
    report.check(not inside, "%d of %d cells in the notch%s" % (len(inside), len(placed),
                                                               (": " + ", ".join(inside[:5])) if inside else ""))

    # Check the utilization of the L
    area = sum(cells[component["cell"]]["size"][0] * cells[component["cell"]]["size"][1]
               for _, component in placed if not PHYSICAL_CELLS.match(component["cell"]))
    l_area = width * height - (notch[2] - notch[0]) * (notch[3] - notch[1])
    utilization = 100.0 * area / l_area
    low, high = UTILIZATION_TARGET - UTILIZATION_BELOW, UTILIZATION_TARGET + UTILIZATION_ABOVE
    report.check(low <= utilization <= high,
                 "utilization of the L %.2f%% (%.1f um2 of cells over %.1f um2), allowed %.1f%% to %.1f%%"
                 % (utilization, area, l_area, low, high))

    # Check that every signal pin is on an inner edge of the notch
    tolerance = 1.0 / design["units"]
    off_edge = []
    counts = {"horizontal": 0, "vertical": 0}
    signal = [(name, pin) for name, pin in sorted(design["pins"].items()) if pin["use"] not in ("POWER", "GROUND")]
    for name, pin in signal:
        edges = set()
        for _, box, _ in pin["shapes"]:
            if (box[1] - tolerance <= notch[1] <= box[3] + tolerance
                    and box[0] >= notch[0] - tolerance and box[2] <= notch[2] + tolerance):
                edges.add("horizontal")
            elif (box[0] - tolerance <= notch[0] <= box[2] + tolerance
                    and box[1] >= notch[1] - tolerance and box[3] <= notch[3] + tolerance):
                edges.add("vertical")
            else:
                edges.add(None)
        if not pin["shapes"] or None in edges or len(edges) != 1:
            off_edge.append(name)
        else:
            counts[edges.pop()] += 1
    report.check(signal and not off_edge,
                 "%d signal pins: %d on the horizontal inner edge, %d on the vertical, %d elsewhere%s"
                 % (len(signal), counts["horizontal"], counts["vertical"], len(off_edge),
                    (": " + ", ".join(off_edge[:5])) if off_edge else ""))
    return logic_cells(design, cells)


def check_top(report, path, cells, tile):
    print("Reading %s" % path, flush=True)
    design = read_def(path)
    components = design["components"]
    tiles = {name: component for name, component in components.items() if component["cell"] == tile}
    report.check(sorted(tiles) == sorted(LOWER_ROW + UPPER_ROW), "tile instances: %s" % " ".join(sorted(tiles)))
    if sorted(tiles) != sorted(LOWER_ROW + UPPER_ROW) or tile not in cells:
        return logic_cells(design, cells), len(tiles)

    # Check rows and orientations
    boxes = {name: cell_box(component, cells) for name, component in tiles.items()}
    wrong = ["%s %s" % (name, tiles[name]["orient"]) for name in ORIENTATIONS if tiles[name]["orient"] != ORIENTATIONS[name]]
    report.check(not wrong, "tile orientations %s%s" % (" ".join(tiles[name]["orient"] for name in LOWER_ROW + UPPER_ROW),
                                                         ("; wrong: " + ", ".join(wrong)) if wrong else ""))
    aligned = (len({boxes[name][1] for name in LOWER_ROW}) == 1 and len({boxes[name][1] for name in UPPER_ROW}) == 1
               and all(boxes[low][0] == boxes[high][0] for low, high in zip(LOWER_ROW, UPPER_ROW)))
    report.check(aligned, "tiles in two rows of four, upper above lower in columns")

    # Check the channels and the spine
    widths = []
    for row in (LOWER_ROW, UPPER_ROW):
        for west, east in zip(row, row[1:]):
            widths.append(("channel %s-%s" % (west, east), boxes[east][0] - boxes[west][2]))
    for low, high in zip(LOWER_ROW, UPPER_ROW):
        widths.append(("spine %s-%s" % (low, high), boxes[high][1] - boxes[low][3]))
    for name, width in widths:
        report.check(0.0 < width <= CHANNEL_LIMIT + 1e-6, "%s %.3f um (at most %.0f um)" % (name, width, CHANNEL_LIMIT))
    return logic_cells(design, cells), len(tiles)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-lef", required=True, help="the tile's abstract")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, repeatable")
    parser.add_argument("--tile", default="pqs_tile")
    arguments = parser.parse_args()

    report = Report()
    lefs = arguments.lef
    if not lefs:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
    for path in [arguments.tile_def, arguments.top_def, arguments.tile_lef] + lefs:
        if not os.path.exists(path):
            report.check(False, "missing input %s" % path)
    if report.failures:
        print("Target check failed: %d" % report.failures)
        sys.exit(1)
    cells = read_lef_sizes(lefs + [arguments.tile_lef])
    sites = read_sites(lefs)

    print("Checking the tile", flush=True)
    tile_cells = check_tile(report, arguments.tile_def, cells, sites)
    tile_slvt = slvt_share(report, "tile", tile_cells)

    print("Checking the top", flush=True)
    top_cells, copies = check_top(report, arguments.top_def, cells, arguments.tile)
    top_slvt = slvt_share(report, "top", top_cells)

    # Check the block as built, the tile counted once for each copy
    slvt = copies * tile_slvt[0] + top_slvt[0]
    total = copies * tile_slvt[1] + top_slvt[1]
    share = 100.0 * slvt / total if total else float("nan")
    report.check(total > 0 and share <= SLVT_LIMIT, "block: %d SLVT of %d cells with %d tiles, %.2f%% (at most %.0f%%)"
                 % (slvt, total, copies, share, SLVT_LIMIT))

    if report.failures:
        print("Target check failed: %d" % report.failures)
        sys.exit(1)
    print("Target check passed")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, KeyError, IndexError, AttributeError) as error:
        print("FAIL the check could not run: %s: %s" % (type(error).__name__, error))
        sys.exit(1)
