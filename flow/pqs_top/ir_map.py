#!/usr/bin/env python3
"""Supply drop map of the top, from the same inputs as sign-off's IR analysis."""

import argparse
import math
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_map import write_png  # noqa: E402

# Colours from no drop to the top's share and over it
RAMP = [(0.0, (20, 40, 140)), (0.35, (0, 150, 200)), (0.6, (60, 200, 80)), (0.8, (250, 220, 0)), (1.0, (230, 30, 20))]
OVER = (255, 255, 255)
BACKGROUND = (25, 25, 25)
TILE = (60, 60, 60)


def quoted_list(text, name, path):
    match = re.search(r"set ::so::%s \[list (.*)\]" % name, text)
    if not match:
        sys.exit("No %s in %s" % (name, path))
    return re.findall(r'"([^"]*)"', match.group(1))


def write_inputs(args):
    """Write the solver's inputs as Tcl: sign-off's resistances, supply and powers, and the feed points."""
    text = open(args.signoff_script).read()
    ohms = quoted_list(text, "ohms", args.signoff_script)
    watts = quoted_list(text, "watts", args.signoff_script)
    volts = re.search(r'set ::so::volts "([0-9.]+)"', text)
    net = re.search(r'set ::so::net "([^"]+)"', text)
    if not volts or not net or net.group(1) != args.net:
        sys.exit("%s is no analysis of %s" % (args.signoff_script, args.net))

    data = tomllib.load(open(args.sources, "rb"))
    sources = data.get("power", data).get("sources", {}).get(args.net)
    if not sources:
        sys.exit("No sources.%s in %s" % (args.net, args.sources))

    with open(args.output, "w") as target:
        target.write("set ir_ohms {%s}\n" % " ".join(ohms))
        target.write("set ir_watts {%s}\n" % " ".join(watts))
        target.write("set ir_volts %s\n" % volts.group(1))
        target.write("set ir_sources {%s}\n" % " ".join("{%s %.3f %.3f}" % tuple(point) for point in sources))
    print("%s: %d layer resistances, %d block powers (%.2f mW), %d feed points from %s" % (
        args.net, len(ohms) // 2, len(watts) // 2, 1000 * sum(float(value) for value in watts[1::2]),
        len(sources), args.sources))


def read_bins(path):
    """Return the drop in mV of each bin of one layer, keyed by its lower left corner."""
    bins = {}
    with open(path) as source:
        header = source.readline()
        if not header.startswith("x0,y0,x1,y1"):
            sys.exit("%s is no heat map dump" % path)
        for line in source:
            x0, y0, x1, y1, value = (float(field) for field in line.split(","))
            bins[(x0, y0)] = value
    return bins


def note_generator(path, text):
    """Add a tEXt chunk after the PNG header, so that the picture names its generator."""
    data = open(path, "rb").read()
    header_end = 8 + 8 + 13 + 4
    body = b"Comment\x00" + text.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xFFFFFFFF)
    open(path, "wb").write(data[:header_end] + chunk + data[header_end:])


def colour(drop, limit):
    share = drop / limit
    if share > 1.0:
        return OVER
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if share <= high:
            blend = (share - low) / (high - low)
            return tuple(int(round(a + (b - a) * blend)) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def fill_along(values, mask):
    """Spread each bin's drop over the neighbouring bins of the same shapes that hold no node."""
    rows, columns = values.shape
    while True:
        grown = values.copy()
        padded = numpy.pad(values, 1, constant_values=numpy.nan)
        for shift_y, shift_x in ((0, 1), (0, -1), (1, 0), (-1, 0)):
            neighbour = padded[1 + shift_y:1 + shift_y + rows, 1 + shift_x:1 + shift_x + columns]
            take = mask & numpy.isnan(grown) & ~numpy.isnan(neighbour)
            grown[take] = neighbour[take]
        if numpy.array_equal(numpy.isnan(grown), numpy.isnan(values)):
            return values
        values = grown


def draw_picture(args):
    """Draw one panel a layer, top layer first, with the tiles' outlines and the feed points."""
    stem = os.path.join(args.maps, args.net)
    boxes = {"die": [], "tile": []}
    for line in open(os.path.join(args.maps, "outline.txt")):
        kind, *values = line.split()
        if kind == "tile":
            values = values[1:]
        boxes[kind].append([float(value) for value in values])
    die_x1, die_y1, die_x2, die_y2 = boxes["die"][0]
    shapes = {}
    for line in open(stem + ".shapes.txt"):
        layer, *values = line.split()
        shapes.setdefault(layer, []).append([float(value) for value in values])
    feeds = [line.split() for line in open(stem + ".feeds.txt")]

    step = args.bin
    columns = int(math.ceil((die_x2 - die_x1) / step))
    rows = int(math.ceil((die_y2 - die_y1) / step))
    scale = args.pixels
    gap = 4 * scale
    panel_height = rows * scale
    image = numpy.zeros(((panel_height + gap) * len(args.layers) + 3 * gap, columns * scale, 3), dtype=numpy.uint8)
    image[:] = BACKGROUND

    # Fill each layer's shapes with the drop of their nearest nodes
    for index, layer in enumerate(args.layers):
        bins = read_bins("%s.%s.csv" % (stem, layer))
        if not bins:
            sys.exit("No %s nodes on %s" % (args.net, layer))
        values = numpy.full((rows, columns), numpy.nan)
        for (x0, y0), value in bins.items():
            column = int(round((x0 - die_x1) / step))
            row = int(round((y0 - die_y1) / step))
            if 0 <= row < rows and 0 <= column < columns:
                values[row, column] = value
        mask = ~numpy.isnan(values)
        for x1, y1, x2, y2 in shapes.get(layer, []):
            mask[max(0, int((y1 - die_y1) / step)):int(math.ceil((y2 - die_y1) / step)),
                 max(0, int((x1 - die_x1) / step)):int(math.ceil((x2 - die_x1) / step))] = True
        values = fill_along(values, mask)
        worst_bin = max(bins.items(), key=lambda item: item[1])
        print("%s: %d bins with nodes, worst %.3f mV at %.0f %.0f um" % (
            layer, len(bins), worst_bin[1], worst_bin[0][0], worst_bin[0][1]))

        # Paint the tiles, then the net's shapes by their drop
        panel = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
        panel[:] = BACKGROUND
        for x1, y1, x2, y2 in boxes["tile"]:
            panel[int((y1 - die_y1) / step):int(math.ceil((y2 - die_y1) / step)),
                  int((x1 - die_x1) / step):int(math.ceil((x2 - die_x1) / step))] = TILE
        for row, column in zip(*numpy.nonzero(~numpy.isnan(values))):
            panel[row, column] = colour(values[row, column], args.limit)
        for _, x, y in feeds:
            column = int((float(x) - die_x1) / step)
            row = int((float(y) - die_y1) / step)
            panel[max(0, row - 1):row + 2, max(0, column - 1):column + 2] = OVER
        panel = numpy.repeat(numpy.repeat(panel[::-1], scale, axis=0), scale, axis=1)
        top = index * (panel_height + gap)
        image[top:top + panel_height] = panel

    # Draw the colour scale under the panels, in tenths of the share
    top = len(args.layers) * (panel_height + gap)
    width = image.shape[1]
    for column in range(width):
        image[top:top + 2 * gap, column] = colour(args.limit * column / (width - 1), args.limit)
    for tenth in range(11):
        column = min(width - 1, int(round(tenth * (width - 1) / 10)))
        image[top + 2 * gap:top + 3 * gap, max(0, column - 1):column + 1] = OVER
    write_png(args.output, image)
    note_generator(args.output, "Generated by make top-ir-map (flow/pqs_top/ir_map.py); %s drop, panels %s from the top, "
                   "colour scale 0 to %.2f mV" % (args.net, " ".join(args.layers), args.limit))
    print("Wrote %s: panels %s from the top, scale 0 to %.2f mV" % (args.output, " ".join(args.layers), args.limit))

    # Report each tile's drop, as the solver gives it for the tile's supply pin
    with open(stem + ".voltage.csv") as source:
        source.readline()
        tiles = [line.strip().split(",") for line in source if line.strip()]
    for name, _, _, _, _, volts in sorted(tiles, key=lambda fields: float(fields[5])):
        drop = 1000 * (args.supply - float(volts))
        print("%s: %.3f mV, %.3f%% of %.2f V" % (name, drop, 100 * drop / (1000 * args.supply), args.supply))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    inputs = commands.add_parser("inputs", help="write the solver's inputs as Tcl")
    inputs.add_argument("--signoff-script", required=True, help="sign-off's analysis script of the net, ir/NET.tcl")
    inputs.add_argument("--sources", required=True, help="a TOML file with sources.NET, under [power] or bare")
    inputs.add_argument("--net", default="VDD_PQ")
    inputs.add_argument("output")
    picture = commands.add_parser("picture", help="draw the drop map")
    picture.add_argument("--maps", required=True, help="the solver's output folder")
    picture.add_argument("--net", default="VDD_PQ")
    picture.add_argument("--layers", nargs="+", default=["M9", "M8", "M7", "M6"])
    picture.add_argument("--bin", type=float, default=1.0, help="heat map bin in um")
    picture.add_argument("--pixels", type=int, default=2, help="pixels a bin")
    picture.add_argument("--limit", type=float, default=12.6, help="drop in mV at the scale's end")
    picture.add_argument("--supply", type=float, default=0.7)
    picture.add_argument("output")
    args = parser.parse_args()
    if args.command == "inputs":
        write_inputs(args)
    else:
        draw_picture(args)


if __name__ == "__main__":
    main()
