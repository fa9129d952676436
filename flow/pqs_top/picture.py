#!/usr/bin/env python3
"""Top layout picture with the tiles' L outlines."""

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_notch import Faults, overlaps, place_tiles, read_def, read_lef, to_units  # noqa: E402

# The picture is drawn at twice its width and scaled down, which smooths lines and text
SUPERSAMPLE = 2
MARGIN = 10
LEGEND_HEIGHT = 64
FONT = "DejaVu-Sans"
FONT_SIZE = 12

# Cells shown, by hierarchy name, with their legend labels and colours
CENTRE_HUB = re.compile(r"(g_insert\[|g_extract\[|u_insert_queues/|u_dispatcher/|u_extract_merge/|u_relay_\d+/|u_mem_arbiter/"
                        r"|u_ahb_slave/|u_reg_block/|u_power_ctrl/|u_core_reset_sync|u_fabric_reset_sync)")
NOTCH = re.compile(r"(u_notch_\d+[/.]|u_clamp_\d+/|clamp_enable_buffer_\d+$|u_tile_\d+_\d+$)")
PHYSICAL = re.compile(r"(DECAP|FILLER|TAPCELL)")
CELL_CLASSES = [
    ("west", "west hub", (0, 114, 178)),
    ("centre", "centre hub", (213, 94, 0)),
    ("east", "east hub", (0, 158, 115)),
    ("notch", "notch registers, clamps and ties", (204, 121, 167)),
    ("channel", "buffers in channels and spine", (35, 35, 35)),
    ("repair", "buffers in notches", (150, 150, 150)),
]
BACKGROUND = (255, 255, 255)
TILE_FILL = (222, 222, 222)
TILE_LINE = "#2b2b2b"
CHANNEL_FILL = (255, 244, 200)
SPINE_FILL = (214, 236, 250)

# Cell coverage is scaled up by this much before it is blended, so that sparse groups still show
COVERAGE_GAIN = 1.6

# Spare clusters, drawn as rings, since a cluster is one row high
SPARE = re.compile(r"spare_([a-z]+[0-9]+)_")
SPARE_RING = (228, 26, 28)


def cell_class(name, box, tiles):
    name = name.replace("\\", "")
    if name.startswith("u_hub_west/"):
        return "west"
    if name.startswith("u_hub_east/"):
        return "east"
    if CENTRE_HUB.match(name):
        return "centre"
    if NOTCH.match(name):
        return "notch"
    return "repair" if any(overlaps(box, tile["box"]) for tile in tiles) else "channel"


def channels_and_spine(tiles, die):
    """Return the gaps between the tiles of each row, and the band between the rows."""
    rows = {}
    for tile in tiles:
        rows.setdefault(tile["box"][1], []).append(tile["box"])
    channels = []
    for boxes in rows.values():
        boxes.sort()
        for left, right in zip(boxes, boxes[1:]):
            if right[0] > left[2]:
                channels.append((left[2], min(left[1], right[1]), right[0], max(left[3], right[3])))
    bottoms = sorted(rows)
    spines = []
    for lower, upper in zip(bottoms, bottoms[1:]):
        top_of_lower = max(box[3] for box in rows[lower])
        if upper > top_of_lower:
            spines.append((die[0], top_of_lower, die[2], upper))
    return channels, spines


def l_polygon(tile):
    """Return the corners of a tile's L, walking its box and cutting the notch corner."""
    x1, y1, x2, y2 = tile["box"]
    nx1, ny1, nx2, ny2 = tile["notch"]
    corners = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    points = []
    for index, (cx, cy) in enumerate(corners):
        if cx not in (nx1, nx2) or cy not in (ny1, ny2):
            points.append((cx, cy))
            continue
        inner_x = nx2 if cx == nx1 else nx1
        inner_y = ny2 if cy == ny1 else ny1
        before = corners[index - 1]
        after = corners[(index + 1) % 4]
        points.append((cx, inner_y) if before[0] == cx else (inner_x, cy))
        points.append((inner_x, inner_y))
        points.append((cx, inner_y) if after[0] == cx else (inner_x, cy))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the layout
    faults = Faults()
    macros, sites = {}, {}
    for path in args.cell_lef + [args.tile_lef]:
        read_lef(path, macros, sites, faults)
    design = read_def(args.def_path, faults)
    tiles = place_tiles(design, macros, faults)
    if faults.total() or not tiles or "die" not in design:
        sys.exit("picture.py: the layout could not be read")
    units = design["units"]
    die = design["die"]

    # Set the scale, die at the top and legend below
    width = args.width * SUPERSAMPLE
    margin = MARGIN * SUPERSAMPLE
    scale = (width - 2 * margin) / (die[2] - die[0])
    die_height = int(math.ceil((die[3] - die[1]) * scale))
    height = die_height + 3 * margin + LEGEND_HEIGHT * SUPERSAMPLE

    def to_x(value):
        return margin + (value - die[0]) * scale

    def to_y(value):
        return margin + (die[3] - value) * scale

    # Paint the regions
    pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def fill(box, colour):
        left, right = int(round(to_x(box[0]))), int(round(to_x(box[2])))
        top, bottom = int(round(to_y(box[3]))), int(round(to_y(box[1])))
        row = bytes(colour) * (right - left)
        for y in range(max(top, 0), min(bottom, height)):
            start = (y * width + left) * 3
            pixels[start:start + len(row)] = row

    channels, spines = channels_and_spine(tiles, die)
    for box in channels:
        fill(box, CHANNEL_FILL)
    for box in spines:
        fill(box, SPINE_FILL)
    for tile in tiles:
        for piece in tile["pieces"]:
            fill(piece, TILE_FILL)

    # Sum each group's cell area over the pixels
    coverage = {key: [0.0] * (width * height) for key, _, _ in CELL_CLASSES}
    counts = dict.fromkeys(coverage, 0)
    centres = {key: [0.0, 0.0] for key in coverage}
    clusters = {}
    for component in design["components"]:
        macro = macros[component["master"]]
        if macro["class"].startswith("BLOCK") or PHYSICAL.match(component["master"]):
            continue
        cell_width, cell_height = to_units(macro["size"], units)
        box = (component["x"], component["y"], component["x"] + cell_width, component["y"] + cell_height)
        spare = SPARE.match(component["name"])
        if spare:
            clusters.setdefault(spare.group(1), []).append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
            continue
        key = cell_class(component["name"], box, tiles)
        counts[key] += 1
        centres[key][0] += (box[0] + box[2]) / 2
        centres[key][1] += (box[1] + box[3]) / 2
        left, right = to_x(box[0]), to_x(box[2])
        top, bottom = to_y(box[3]), to_y(box[1])
        target = coverage[key]
        for y in range(int(top), int(math.ceil(bottom))):
            share_y = min(bottom, y + 1) - max(top, y)
            for x in range(int(left), int(math.ceil(right))):
                target[y * width + x] += share_y * (min(right, x + 1) - max(left, x))
    for key, label, _ in CELL_CLASSES:
        print("%-30s %6d cells" % (label, counts[key]))
    if clusters:
        print("%-30s %6d clusters" % ("spare clusters", len(clusters)))

    # Blend the cells over the regions
    colours = [(coverage[key], colour) for key, _, colour in CELL_CLASSES]
    for index in range(width * height):
        total = 0.0
        red = green = blue = 0.0
        for shares, colour in colours:
            share = shares[index]
            if share:
                total += share
                red += share * colour[0]
                green += share * colour[1]
                blue += share * colour[2]
        if not total:
            continue
        alpha = min(1.0, total * COVERAGE_GAIN)
        base = index * 3
        pixels[base] = int(pixels[base] * (1 - alpha) + red / total * alpha)
        pixels[base + 1] = int(pixels[base + 1] * (1 - alpha) + green / total * alpha)
        pixels[base + 2] = int(pixels[base + 2] * (1 - alpha) + blue / total * alpha)

    # Draw the outlines, labels and legend
    text_size = FONT_SIZE * SUPERSAMPLE
    lines = ["font '%s'" % FONT, "font-size %d" % text_size, "stroke-antialias 1", "text-antialias 1"]
    lines += ["push graphic-context", "fill none", "stroke '#6f6f6f'", "stroke-width 1"]
    lines += ["rectangle %.1f,%.1f %.1f,%.1f" % (to_x(die[0]), to_y(die[3]), to_x(die[2]), to_y(die[1]))]
    lines += ["stroke '%s'" % TILE_LINE, "stroke-width %d" % SUPERSAMPLE]
    for tile in tiles:
        lines.append("polygon " + " ".join("%.1f,%.1f" % (to_x(x), to_y(y)) for x, y in l_polygon(tile)))
    lines.append("pop graphic-context")
    lines += ["fill '#303030'", "stroke none", "gravity NorthWest"]
    for tile in tiles:
        arm = max(tile["pieces"], key=lambda piece: (piece[2] - piece[0]) * (piece[3] - piece[1]))
        centre_x, centre_y = to_x((arm[0] + arm[2]) / 2), to_y((arm[1] + arm[3]) / 2)
        lines.append("text %.1f,%.1f '%s'" % (centre_x - 3.2 * text_size, centre_y - 0.6 * text_size, tile["name"]))
    lines.append("text-undercolor '#ffffffd0'")
    for key in ("west", "centre", "east"):
        if counts[key]:
            label = " %s " % dict((k, l) for k, l, _ in CELL_CLASSES)[key]
            centre_x = to_x(centres[key][0] / counts[key])
            centre_y = to_y(centres[key][1] / counts[key])
            lines.append("text %.1f,%.1f '%s'" % (centre_x - 0.3 * len(label) * text_size, centre_y - 0.6 * text_size,
                                                   label))
    for box in spines:
        lines.append("text %.1f,%.1f ' spine '" % (to_x(box[0]) + text_size, (to_y(box[1]) + to_y(box[3])) / 2
                                                  - 0.6 * text_size))
    lines.append("text-undercolor none")
    if clusters:
        ring = 2.2 * SUPERSAMPLE
        lines += ["push graphic-context", "fill none", "stroke 'rgb(%d,%d,%d)'" % SPARE_RING,
                  "stroke-width %d" % SUPERSAMPLE]
        for name, points in sorted(clusters.items()):
            centre_x = to_x(sum(point[0] for point in points) / len(points))
            centre_y = to_y(sum(point[1] for point in points) / len(points))
            lines.append("circle %.1f,%.1f %.1f,%.1f" % (centre_x, centre_y, centre_x + ring, centre_y))
        lines.append("pop graphic-context")

    swatch = text_size
    legend_top = die_height + 2 * margin
    regions = [("tile L", TILE_FILL), ("channel", CHANNEL_FILL), ("spine", SPINE_FILL)]
    size = "die %s x %s um, fill, decap and taps not drawn" % tuple(
        "%.3f" % ((die[index + 2] - die[index]) / units) for index in (0, 1))
    cells = [(label, colour) for _, label, colour in CELL_CLASSES]
    if clusters:
        cells.append(("spare cluster (%d)" % len(clusters), SPARE_RING))
    rows = [("Regions", regions + [(size, None)]), ("Cells", cells[:3]), ("", cells[3:])]
    for row_index, (title, entries) in enumerate(rows):
        y = legend_top + row_index * 1.6 * text_size
        x = margin
        if title:
            lines += ["fill '#303030'", "stroke none", "text %.1f,%.1f '%s:'" % (x, y, title)]
        x += 5 * text_size
        for label, colour in entries:
            if colour is not None:
                lines += ["fill 'rgb(%d,%d,%d)'" % colour, "stroke '#505050'", "stroke-width 1",
                          "rectangle %.1f,%.1f %.1f,%.1f" % (x, y + 0.15 * text_size, x + swatch,
                                                             y + 0.15 * text_size + swatch)]
                x += swatch + 0.4 * text_size
            lines += ["fill '#303030'", "stroke none", "text %.1f,%.1f '%s'" % (x, y, label)]
            x += (0.54 * len(label) + 1.2) * text_size

    comment = "Generated by flow/pqs_top/picture.py (make top-picture) from %s" % os.path.basename(args.def_path)

    # Write the raster, then let ImageMagick draw and scale
    # The drawing goes on the command line because the security policy refuses @file arguments.
    with tempfile.TemporaryDirectory() as work:
        raster = os.path.join(work, "cells.ppm")
        with open(raster, "wb") as target:
            target.write(b"P6\n%d %d\n255\n" % (width, height))
            target.write(pixels)
        subprocess.run(["convert", raster, "-draw", "\n".join(lines), "-resize", "%dx" % args.width,
                        "-define", "png:exclude-chunks=date,time", "-set", "comment", comment, "PNG24:" + args.out],
                       check=True)
    print("Wrote %s, %d px wide, %d bytes" % (args.out, args.width, os.path.getsize(args.out)))


if __name__ == "__main__":
    main()
