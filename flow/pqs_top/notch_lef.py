#!/usr/bin/env python3
"""Run-time LEF copies that give the tile its L-shaped outline.

An OVERLAP obstruction gives the tile its L in the top's database, so that the notch's rows
and routing are free for the top's cells. The placers still take the tile's whole box, which
the placement hooks work round. The kit's technology LEF has the OVERLAP layer commented out,
and the tile's abstract may block every layer over its whole box.
"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"notch_lef.py: {message}")


def enable_overlap(text):
    commented = re.compile(r"^#LAYER OVERLAP\n#\s*TYPE OVERLAP ;\n#END OVERLAP\n", re.M)
    if re.search(r"^LAYER OVERLAP\b", text, re.M):
        return text
    text, count = commented.subn("LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n", text)
    if count != 1:
        fail("no commented OVERLAP layer in the technology LEF")
    return text


def rects(body):
    return [tuple(float(v) for v in match)
            for match in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)]


def inner_corner(macro, supplies):
    """The notch's inner corner, from the pins on its two edges."""
    edge_x = set()
    edge_y = set()
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", macro, re.S | re.M):
        if name in supplies:
            continue
        for x1, y1, x2, y2 in rects(body):
            if x2 - x1 > y2 - y1:
                edge_x.add(round(x2, 4))
            else:
                edge_y.add(round(y2, 4))
    if len(edge_x) != 1 or len(edge_y) != 1:
        fail(f"signal pins do not lie on two notch edges (x {sorted(edge_x)}, y {sorted(edge_y)})")
    return edge_x.pop(), edge_y.pop()


def clip(rect, pieces):
    x1, y1, x2, y2 = rect
    for px1, py1, px2, py2 in pieces:
        cx1, cy1, cx2, cy2 = max(x1, px1), max(y1, py1), min(x2, px2), min(y2, py2)
        if cx2 > cx1 and cy2 > cy1:
            yield cx1, cy1, cx2, cy2


def fmt(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def l_shape(text, macro_name, supplies):
    block = re.search(rf"^MACRO {re.escape(macro_name)}\n(.*?)^END {re.escape(macro_name)}\n", text, re.S | re.M)
    if block is None:
        fail(f"no macro {macro_name}")
    macro = block.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro)
    width, height = float(size.group(1)), float(size.group(2))
    corner_x, corner_y = inner_corner(macro, supplies)
    if not (0 < corner_x < width and 0 < corner_y < height):
        fail(f"inner corner {corner_x} {corner_y} lies outside the {width} x {height} box")
    pieces = [(0.0, 0.0, width, corner_y), (0.0, corner_y, corner_x, height)]
    print(f"{macro_name}: {width} x {height} um, notch {fmt(width - corner_x)} x {fmt(height - corner_y)} um "
          f"from the inner corner at {fmt(corner_x)} {fmt(corner_y)}")

    # Clip every obstruction to the L, then add the L on OVERLAP
    obstruction = re.search(r"^(\s*)OBS\n(.*?)^\s*END\n", macro, re.S | re.M)
    layers = []
    if obstruction is not None:
        for layer, body in re.findall(r"LAYER\s+(\S+)\s*;\n((?:\s*RECT[^;]*;\n)*)", obstruction.group(2)):
            if layer == "OVERLAP":
                continue
            kept = [piece for rect in rects(body) for piece in clip(rect, pieces)]
            if kept:
                layers.append((layer, kept))
    layers.append(("OVERLAP", pieces))
    lines = ["  OBS"]
    for layer, kept in layers:
        lines.append(f"    LAYER {layer} ;")
        lines.extend(f"     RECT  {fmt(x1)} {fmt(y1)} {fmt(x2)} {fmt(y2)} ;" for x1, y1, x2, y2 in kept)
    lines.append("  END")
    new_obs = "\n".join(lines) + "\n"
    if obstruction is None:
        macro = macro.replace(f"END {macro_name}", "") + new_obs
    else:
        macro = macro[:obstruction.start()] + new_obs + macro[obstruction.end():]
    print(f"{macro_name}: obstructions on {', '.join(layer for layer, _ in layers)}")
    return text[:block.start(1)] + macro + text[block.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tech", nargs=2, metavar=("IN", "OUT"), required=True)
    parser.add_argument("--macro", nargs=2, metavar=("IN", "OUT"), required=True)
    parser.add_argument("--name", default="pqs_tile")
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    print(f"Writing {args.tech[1]} with the OVERLAP layer")
    with open(args.tech[0]) as source:
        tech = enable_overlap(source.read())
    with open(args.tech[1], "w") as target:
        target.write(tech)

    print(f"Writing {args.macro[1]} with an L-shaped outline")
    with open(args.macro[0]) as source:
        macro = l_shape(source.read(), args.name, set(args.supplies))
    with open(args.macro[1], "w") as target:
        target.write(macro)


if __name__ == "__main__":
    main()
