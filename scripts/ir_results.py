#!/usr/bin/env python3
"""IR drop tables and drop maps of one level."""

import argparse
import csv
import hashlib
import html
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_clamps import read_upf  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

ITEM = re.compile(r"^\s*(\d+(?:\.\d+)?)\s*%\s*\(at most (\d+(?:\.\d+)?)\),\s*(\d+(?:\.\d+)?)\s*mV"
                  r" at (\S+) \((-?\d+(?:\.\d+)?),\s*(-?\d+(?:\.\d+)?)\)\s*$")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Picture size and colour scale
MAP_WIDTH = 760
MAP_COLUMNS = 160
MARGIN = 40
TITLE_HEIGHT = 64
SCALE_HEIGHT = 56
COLOUR_STEPS = 64
COLOUR_STOPS = [(0.0, (68, 1, 84)), (0.25, (59, 82, 139)), (0.5, (33, 145, 140)),
                (0.75, (94, 201, 98)), (1.0, (253, 231, 37))]
OVER_LIMIT = (215, 25, 28)


class ResultError(Exception):
    pass


def say(message):
    print(message, flush=True)


def shown(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Sign-off report

def read_report(path, design, gds):
    if not os.path.exists(path):
        raise ResultError(f"missing sign-off report {shown(path)}")
    say(f"Reading {shown(path)}")
    with open(path) as handle:
        report = json.load(handle)
    if report.get("name") != design:
        raise ResultError(f"{shown(path)} is a report of {report.get('name')}, not {design}")

    # Match the run to the hand-off layout
    name = os.path.basename(gds)
    recorded = {key: value for key, value in report.get("inputs", {}).items() if os.path.basename(key) == name}
    if len(recorded) != 1:
        raise ResultError(f"{shown(path)} lists {len(recorded)} inputs named {name}, not one")
    (key, value), = recorded.items()
    if value != sha256(gds):
        raise ResultError(f"the sign-off run judged another {name} ({key}) than {shown(gds)}")
    say(f"  run of {key}, as in {shown(gds)}; sign-off {report.get('version')}, verdict {report.get('verdict')}")
    return report


def read_items(report, path, rails):
    section = report.get("checks", {}).get("ir")
    if not section or not section.get("items"):
        raise ResultError(f"{shown(path)} has no ir section with items")
    items = {}
    for item in section["items"]:
        name = item.get("name", "")
        match = ITEM.match(item.get("text", ""))
        if not name.startswith("drop/") or not match:
            raise ResultError(f"unread IR item {name}: {item.get('text')}")
        items[name[len("drop/"):]] = {
            "percent": float(match.group(1)), "limit": float(match.group(2)), "millivolts": float(match.group(3)),
            "instance": match.group(4), "x": float(match.group(5)), "y": float(match.group(6)),
            "status": item.get("status", "none")}
    if set(items) != set(rails):
        raise ResultError(f"{shown(path)} has IR items for {' '.join(sorted(items))}, not {' '.join(rails)}")
    return section, items


def read_share(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    share = limits.get("limits", {}).get("ir_drop_pct")
    if share is None:
        raise ResultError(f"{shown(path)} sets no [limits] ir_drop_pct")
    return float(share)


# Supplies

def supply_nets(upf, rails, domain_name):
    """Return each rail's net in the top, its voltage, the voltage its drop is counted against and its kind."""
    domains = upf["domains"]
    if domain_name:
        if domain_name not in domains:
            raise ResultError(f"the power intent has no domain {domain_name}")
        own = domains[domain_name]
        nets = {"VDD": own["power"], "VSS": own["ground"]}
    else:
        nets = {rail: rail for rail in rails}
    supplies = {}
    for rail in rails:
        net = nets.get(rail)
        if not net:
            raise ResultError(f"no supply net for the pin {rail}")
        powers = {domain["power"] for domain in domains.values() if domain["ground"] == net}
        ground = bool(powers)

        # Take a ground's drop as a share of the supply it returns
        reference = max(nominal(upf, power) for power in powers) if ground else nominal(upf, net)
        supplies[rail] = {"net": net, "nominal": nominal(upf, net), "reference": reference, "ground": ground}
    return supplies


def nominal(upf, net):
    ports = upf["net_ports"].get(net, [net])
    levels = {float(state) for port in ports for state in upf["port_states"].get(port, []) if state != "off"}
    if len(levels) != 1:
        raise ResultError(f"{net} has {len(levels)} on-state voltages in the power intent, not one")
    return levels.pop()


def read_voltages(path, supply):
    """Return each instance's location and drop in millivolts from the analysis' voltage file."""
    if not os.path.exists(path):
        raise ResultError(f"missing voltage file {shown(path)}")
    say(f"Reading {shown(path)}")
    points = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != VOLTAGE_HEADER:
            raise ResultError(f"{shown(path)} does not start with {','.join(VOLTAGE_HEADER)}")
        for number, row in enumerate(rows, 2):
            if len(row) != len(VOLTAGE_HEADER):
                raise ResultError(f"{shown(path)} line {number}: {len(row)} fields")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise ResultError(f"{shown(path)} line {number}: unread numbers {','.join(row[3:])}")
            drop = volts - supply["nominal"] if supply["ground"] else supply["nominal"] - volts
            if row[0] not in points or drop > points[row[0]][2]:
                points[row[0]] = (x, y, drop * 1000.0)
    if not points:
        raise ResultError(f"{shown(path)} holds no instance")
    return points


# Layout outlines

def read_layout(path, macro_shapes):
    """Return the die, placement blockages and placed macros of a DEF."""
    if not os.path.exists(path):
        raise ResultError(f"missing DEF {shown(path)}")
    say(f"Reading {shown(path)}")
    units, die, blockages, macros = None, None, [], {}
    section = None
    placed = re.compile(r"^-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise ResultError(f"{shown(path)}: only a rectangular DIEAREA is drawn")
                die = numbers
            elif words[0] in ("COMPONENTS", "BLOCKAGES") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "BLOCKAGES" and "PLACEMENT" in words and "RECT" in words:
                blockages.append([float(word) for word in re.findall(r"-?\d+", line)[-4:]])
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] in macro_shapes:
                match = placed.match(line.strip())
                if not match:
                    raise ResultError(f"{shown(path)}: unread placement of {words[1]}")
                macros[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)),
                                          match.group(5))
    if not units or not die:
        raise ResultError(f"{shown(path)} has no UNITS or DIEAREA")
    scale = 1.0 / units
    die = [value * scale for value in die]
    blockages = [[value * scale for value in box] for box in blockages]
    shapes = {}
    for instance, (cell, x, y, orientation) in macros.items():
        shapes[instance] = place_shape(macro_shapes[cell], x * scale, y * scale, orientation)
    return die, blockages, shapes


def read_macro_shapes(path):
    """Return each macro's outline rectangles: its OVERLAP shapes, else its size."""
    if not os.path.exists(path):
        raise ResultError(f"missing LEF {shown(path)}")
    say(f"Reading {shown(path)}")
    shapes, name, size, overlap, layer = {}, None, None, [], None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, size, overlap, layer = words[1], None, [], None
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT" and layer == "OVERLAP":
                overlap.append([float(word) for word in words[1:5]])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                if not size:
                    raise ResultError(f"{shown(path)}: macro {name} has no SIZE")
                shapes[name] = {"size": size, "rects": overlap or [[0.0, 0.0, size[0], size[1]]]}
                name = None
    return shapes


def place_shape(shape, x, y, orientation):
    width, height = shape["size"]
    flips = {"N": (False, False), "FN": (True, False), "FS": (False, True), "S": (True, True)}
    if orientation not in flips:
        raise ResultError(f"orientation {orientation} is not drawn")
    mirror_x, mirror_y = flips[orientation]
    rects = []
    for left, bottom, right, top in shape["rects"]:
        if mirror_x:
            left, right = width - right, width - left
        if mirror_y:
            bottom, top = height - top, height - bottom
        rects.append([x + left, y + bottom, x + right, y + top])
    return rects


# Drop map

def colour(fraction):
    if fraction > 1.0:
        return OVER_LIMIT
    fraction = max(0.0, fraction)
    for (start, low), (end, high) in zip(COLOUR_STOPS, COLOUR_STOPS[1:]):
        if fraction <= end:
            part = (fraction - start) / (end - start)
            return tuple(round(a + (b - a) * part) for a, b in zip(low, high))
    return COLOUR_STOPS[-1][1]


def hex_colour(rgb):
    return "#%02x%02x%02x" % rgb


def step_colour(drop, share):
    """Quantize a drop to one of the scale's steps, or to the over-limit colour."""
    if drop > share:
        return hex_colour(OVER_LIMIT)
    step = min(COLOUR_STEPS - 1, int(drop / share * COLOUR_STEPS)) if share > 0 else COLOUR_STEPS - 1
    return hex_colour(colour((step + 0.5) / COLOUR_STEPS))


def drop_map(path, title, lines, die, blockages, macros, points, share_mv, worst):
    left, bottom, right, top = die
    scale = MAP_WIDTH / (right - left)
    map_height = (top - bottom) * scale
    width = MAP_WIDTH + 2 * MARGIN
    height = TITLE_HEIGHT + map_height + SCALE_HEIGHT + MARGIN

    def px(x):
        return MARGIN + (x - left) * scale

    def py(y):
        return TITLE_HEIGHT + (top - y) * scale

    def rect(box, style):
        x0, y0, x1, y1 = box
        return (f'<rect x="{px(x0):.2f}" y="{py(y1):.2f}" width="{(x1 - x0) * scale:.2f}" '
                f'height="{(y1 - y0) * scale:.2f}" {style}/>')

    parts = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}" '
             f'font-family="sans-serif" font-size="12">',
             f'<rect width="{width:.0f}" height="{height:.0f}" fill="white"/>',
             f'<text x="{MARGIN}" y="20" font-size="15" font-weight="bold">{html.escape(title)}</text>']
    for number, line in enumerate(lines):
        parts.append(f'<text x="{MARGIN}" y="{38 + 15 * number}">{html.escape(line)}</text>')

    # Draw the die, blockages and macros
    parts.append(rect(die, 'fill="#e6e6e6" stroke="#333" stroke-width="1"'))
    for box in blockages:
        parts.append(rect(box, 'fill="white" stroke="#999" stroke-dasharray="4 3"'))
    for instance, rects in sorted(macros.items()):
        fill = step_colour(points[instance][2], share_mv) if instance in points else "#f4f4f4"
        for box in rects:
            parts.append(rect(box, f'fill="{fill}" stroke="none"'))

    # Bin the cells, keeping each bin's worst drop
    size = (right - left) / MAP_COLUMNS
    rows = max(1, int((top - bottom) / size + 0.999))
    bins = {}
    for instance, (x, y, drop) in points.items():
        if instance in macros:
            continue
        column = min(MAP_COLUMNS - 1, max(0, int((x - left) / size)))
        row = min(rows - 1, max(0, int((y - bottom) / size)))
        bins[(row, column)] = max(drop, bins.get((row, column), drop))

    # Draw each row's runs of one colour as one rectangle
    for row in range(rows):
        run = None
        for column in range(MAP_COLUMNS + 1):
            fill = step_colour(bins[(row, column)], share_mv) if (row, column) in bins else None
            if run and fill != run[1]:
                box = [left + run[0] * size, bottom + row * size, left + column * size,
                       min(top, bottom + (row + 1) * size)]
                parts.append(rect(box, f'fill="{run[1]}" stroke="none"'))
                run = None
            if fill and not run:
                run = (column, fill)

    # Outline the macros and mark the worst drop
    for instance, rects in sorted(macros.items()):
        for box in rects:
            parts.append(rect(box, 'fill="none" stroke="#555" stroke-width="0.8" stroke-dasharray="3 2"'))
        x0 = min(box[0] for box in rects)
        y1 = max(box[3] for box in rects)
        parts.append(f'<text x="{px(x0) + 3:.2f}" y="{py(y1) + 11:.2f}" font-size="9" fill="#333">'
                     f'{html.escape(instance)}</text>')
    name, x, y = worst
    for radius, fill in ((7, "black"), (5, "white"), (2.5, "black")):
        parts.append(f'<circle cx="{px(x):.2f}" cy="{py(y):.2f}" r="{radius}" fill="{fill}"/>')
    anchor = "end" if px(x) > MARGIN + MAP_WIDTH * 0.7 else "start"
    offset = -10 if anchor == "end" else 10
    for style in ('stroke="white" stroke-width="3"', 'fill="black"'):
        parts.append(f'<text x="{px(x) + offset:.2f}" y="{py(y) - 8:.2f}" text-anchor="{anchor}" {style}>'
                     f'{html.escape(name)}</text>')

    # Draw the colour scale, zero to the share
    scale_top = TITLE_HEIGHT + map_height + 16
    scale_width = 320
    for step in range(COLOUR_STEPS):
        parts.append(f'<rect x="{MARGIN + step * scale_width / COLOUR_STEPS:.2f}" y="{scale_top}" '
                     f'width="{scale_width / COLOUR_STEPS + 0.3:.2f}" height="12" '
                     f'fill="{hex_colour(colour((step + 0.5) / COLOUR_STEPS))}"/>')
    parts.append(f'<rect x="{MARGIN + scale_width + 8}" y="{scale_top}" width="14" height="12" '
                 f'fill="{hex_colour(OVER_LIMIT)}"/>')
    parts.append(f'<text x="{MARGIN + scale_width + 28}" y="{scale_top + 10}">over the share</text>')
    for fraction in (0.0, 0.5, 1.0):
        parts.append(f'<text x="{MARGIN + fraction * scale_width:.2f}" y="{scale_top + 26}" text-anchor="middle">'
                     f'{fraction * share_mv:.2f}</text>')
    parts.append(f'<text x="{MARGIN + scale_width + 28}" y="{scale_top + 26}">drop in mV, each bin '
                 f'{size:.2f} um wide at its worst cell</text>')
    parts.append("</svg>")
    with open(path, "w") as handle:
        handle.write("\n".join(parts) + "\n")
    say(f"Wrote {shown(path)}")


# Tables

COLUMNS = ["level", "rail", "pin", "worst_pct", "worst_mv", "instance", "x_um", "y_um", "share_pct", "share_mv",
           "signoff", "map"]


def write_tables(folder, design, rows, header):
    text_path = os.path.join(folder, f"{design}_ir.txt")
    widths = [max(len(column), *(len(str(row[column])) for row in rows)) for column in COLUMNS]
    with open(text_path, "w") as handle:
        for line in header:
            handle.write(f"# {line}\n")
        handle.write("  ".join(column.ljust(width) for column, width in zip(COLUMNS, widths)).rstrip() + "\n")
        for row in rows:
            handle.write("  ".join(str(row[column]).ljust(width) for column, width in zip(COLUMNS, widths)).rstrip()
                         + "\n")
    say(f"Wrote {shown(text_path)}")
    print(open(text_path).read(), end="", flush=True)

    table_path = os.path.join(folder, f"{design}_ir.csv")
    with open(table_path + ".new", "w", newline="") as handle:
        writer = csv.DictWriter(handle, COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    return table_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--run-name", help="configuration name in the sign-off report, the design when left out")
    parser.add_argument("--run", required=True, help="sign-off run folder of the level")
    parser.add_argument("--gds", required=True, help="the hand-off GDS, which the run must have judged")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF, for outlines")
    parser.add_argument("--macro-lef", help="LEF of the level's macros, for their outlines")
    parser.add_argument("--limits", required=True, help="the level's limits file, for its share of the drop")
    parser.add_argument("--upf", required=True)
    parser.add_argument("--domain", help="the domain of the top that the level's supply pins join")
    parser.add_argument("--rails", nargs="+", required=True, help="the level's supply pins")
    parser.add_argument("--out", required=True, help="hand-off folder of the level")
    arguments = parser.parse_args()

    # Read the run, the limits, the power intent and the outlines
    report_path = os.path.join(arguments.run, "report.json")
    report = read_report(report_path, arguments.run_name or arguments.design, arguments.gds)
    section, items = read_items(report, report_path, arguments.rails)
    share = read_share(arguments.limits)
    supplies = supply_nets(read_upf(arguments.upf), arguments.rails, arguments.domain)
    macro_shapes = read_macro_shapes(arguments.macro_lef) if arguments.macro_lef else {}
    die, blockages, macros = read_layout(arguments.def_file, macro_shapes)

    rows, refused = [], []
    for rail in arguments.rails:
        item, supply = items[rail], supplies[rail]
        if abs(item["limit"] - share) > 1e-9:
            raise ResultError(f"sign-off held {rail} to {item['limit']}%, the limits file gives {share}%")

        # Pair the rail's voltage file with the item's worst instance
        points = read_voltages(os.path.join(arguments.run, "ir", f"{rail}.voltage.csv"), supply)
        # The voltage file escapes the brackets of hierarchical names, as the DEF does
        place = points.get(item["instance"]) or points.get(re.sub(r"([\[\]])", r"\\\1", item["instance"]))
        if not place or abs(place[0] - item["x"]) > 0.001 or abs(place[1] - item["y"]) > 0.001:
            raise ResultError(f"{rail}: the voltage file has no {item['instance']} at ({item['x']}, {item['y']})")

        # Draw the rail's map and add its row
        share_mv = share / 100.0 * supply["reference"] * 1000.0
        picture = f"{arguments.design}_ir_{rail}.svg"
        pin = f" ({arguments.design} pin {rail})" if supply["net"] != rail else ""
        drop_map(os.path.join(arguments.out, picture), f"{arguments.design} {supply['net']}{pin}: static IR drop",
                 [f"worst {item['percent']}% ({item['millivolts']} mV) at {item['instance']} "
                  f"({item['x']}, {item['y']}) um, share {share}% of {supply['reference']} V ({share_mv:.2f} mV)",
                  f"sign-off run {shown(arguments.run)}, sign-off {report.get('version')}, "
                  f"ir {item['status']}, verdict {report.get('verdict')}"],
                 die, blockages, macros, points, share_mv, (item["instance"], item["x"], item["y"]))
        rows.append({"level": arguments.design, "rail": supply["net"], "pin": rail,
                     "worst_pct": item["percent"], "worst_mv": item["millivolts"], "instance": item["instance"],
                     "x_um": item["x"], "y_um": item["y"], "share_pct": share, "share_mv": round(share_mv, 3),
                     "signoff": item["status"], "map": picture})
        if item["status"] != "pass":
            refused.append(f"{rail} is {item['status']} in the sign-off run")

    # Write the tables, keeping the CSV back from a rail that sign-off did not pass
    header = [f"{arguments.design} static IR drop per rail, written by scripts/ir_results.py",
              f"sign-off run {shown(arguments.run)}, sign-off {report.get('version')}, "
              f"verdict {report.get('verdict')}, ir {section.get('status')}"]
    header += [f"sign-off note: {note}" for note in section.get("notes", [])]
    header.append(f"share: the level's part of each rail's drop, from {shown(arguments.limits)}")
    table_path = write_tables(arguments.out, arguments.design, rows, header)
    if refused:
        for reason in refused:
            say(f"FAIL {reason}")
        os.remove(table_path + ".new")
        return 1
    os.replace(table_path + ".new", table_path)
    say(f"Wrote {shown(table_path)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ResultError, OSError, ValueError, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL IR results could not be written: {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
