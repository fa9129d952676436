#!/usr/bin/env python3
"""Floorplan and scan check of the placed heap tile."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict, deque

# Utilization of the L may lie this far below or above the target, in points
# Snapping the die to row pairs and sites moves it by at most 0.9 points either way, and
# repair and port buffers at placement add about 2 points more.
UTILIZATION_BELOW = 1.0
UTILIZATION_ABOVE = 3.0

# Clock pin distance from the inner corner of the notch, in microns
CLOCK_REACH = 10.0

# Port groups and the inner edge that each must lie on
EDGE_GROUPS = [
    (r"^op_", "horizontal"),
    (r"^rsp_", "horizontal"),
    (r"^spl_", "vertical"),
    (r"^rfl_", "vertical"),
]

PIN_LAYERS = {"M4", "M5", "M6"}
ROUTING_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6"}
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPEATERS = re.compile(r"^(CK)?(BUF|INV|HB\d)")
INVERTERS = re.compile(r"^(CK)?INV")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, message):
        print(("PASS " if passed else "FAIL ") + message, flush=True)
        if not passed:
            self.failures += 1


def read_settings(path):
    """Read the exported settings of a flow config and the files it includes."""
    settings = {}
    folder = os.path.dirname(os.path.abspath(path))
    for line in open(path):
        line = line.strip()
        include = re.match(r"include\s+\$\(TILE_FLOW_DIR\)/(\S+)", line)
        if include:
            settings.update(read_settings(os.path.join(folder, include.group(1))))
            continue
        match = re.match(r"export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(paths):
    """Return the size and class of each cell of the LEF files."""
    cells = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "class": ""}
            elif name and words[0] == "CLASS":
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return cells


def sections(text, name):
    """Return the statements of one DEF section, each without its closing semicolon."""
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())
    design["units"] = units

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        rows.append((site, int(x) / units, int(y) / units, int(count) * int(step) / units))
    design["rows"] = rows

    components = {}
    for item in sections(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        components[match.group(1)] = {
            "cell": match.group(2),
            "placed": bool(place),
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for item in sections(text, "PINS"):
        name = re.match(r"-\s+(\S+)", item).group(1)
        shapes = []
        for port in re.split(r"\+\s+PORT", item):
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not place:
                continue
            px, py = int(place.group(2)), int(place.group(3))
            orient = place.group(4)
            for layer in re.finditer(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                     r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
                if orient in ("N", "FN"):
                    box = (px + x1, py + y1, px + x2, py + y2)
                elif orient in ("S", "FS"):
                    box = (px - x2, py - y2, px - x1, py - y1)
                elif orient in ("E", "FE"):
                    box = (px + y1, py - x2, px + y2, py - x1)
                else:
                    box = (px - y2, py + x1, px - y1, py + x2)
                shapes.append((layer.group(1), tuple(value / units for value in box), place.group(1)))
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        pins[name] = {"shapes": shapes, "use": use.group(1) if use else "SIGNAL",
                      "special": "+ SPECIAL" in item}
    design["pins"] = pins

    nets = {}
    for item in sections(text, "NETS"):
        name = re.match(r"-\s+(\S+)", item).group(1)
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
    design["nets"] = nets

    special_layers = set()
    for item in sections(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item))
    design["special_layers"] = special_layers
    return design


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def cell_box(component, cells):
    width, height = cells[component["cell"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_settings(report, settings):
    print("Checking the flow's settings", flush=True)
    report.check(settings.get("TILE_UTILIZATION") == "58",
                 "utilization target of the L is %s%% (58%%)" % settings.get("TILE_UTILIZATION"))
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    report.check(layers[0] in ROUTING_LAYERS and layers[1] == "M6",
                 "signal routing on %s to %s, within M1 to M6" % layers)
    chains = int(settings.get("SCAN_CHAINS", "0"))
    limit = int(settings.get("SCAN_CHAIN_LIMIT", "0"))
    report.check(chains == 4, "%d scan chains set (4)" % chains)
    report.check(0 < limit <= 1500, "chain limit set to %d flops (at most 1,500)" % limit)


def check_shape(report, design, settings, cells):
    print("Checking the die, notch, rows and cells", flush=True)
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    report.check(abs(width / height - 1.5) < 0.01, "die %.3f x %.3f um, aspect %.3f (3:2)" % (width, height, width / height))
    notch = (x1 + width / 2, y1 + height / 2, x2, y2)
    design["notch"] = notch
    l_area = width * height - (notch[2] - notch[0]) * (notch[3] - notch[1])

    margin = float(settings.get("TILE_CORE_MARGIN", "0"))
    keep_out = (notch[0] - margin, notch[1] - margin, notch[2], notch[3])
    inside = [row for row in design["rows"]
              if overlaps((row[1], row[2], row[1] + row[3], row[2] + 0.001), keep_out)]
    report.check(not inside, "%d rows within %.2f um of the notch" % (len(inside), margin))

    in_notch = []
    unplaced = []
    area = 0.0
    for name, component in design["components"].items():
        if component["cell"] not in cells:
            report.check(False, "cell %s of %s has no LEF" % (component["cell"], name))
            continue
        if not component["placed"]:
            unplaced.append(name)
            continue
        box = cell_box(component, cells)
        if overlaps(box, notch):
            in_notch.append(name)
        if not PHYSICAL_CELLS.match(component["cell"]):
            size = cells[component["cell"]]["size"]
            area += size[0] * size[1]
    report.check(not unplaced, "%d cells unplaced" % len(unplaced))
    report.check(not in_notch, "%d cells in the notch%s" % (len(in_notch), (": " + ", ".join(in_notch[:5])) if in_notch else ""))

    target = float(settings.get("TILE_UTILIZATION", "58"))
    utilization = 100.0 * area / l_area
    report.check(target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE,
                 "utilization of the L %.2f%% (cell area %.1f um2 over %.1f um2), allowed %.1f%% to %.1f%%"
                 % (utilization, area, l_area, target - UTILIZATION_BELOW, target + UTILIZATION_ABOVE))

    blocks = [name for name, component in design["components"].items()
              if cells.get(component["cell"], {}).get("class", "").startswith("BLOCK")]
    report.check(not blocks, "%d macros in the tile" % len(blocks))


def check_pins(report, design):
    print("Checking the pins", flush=True)
    x1, y1, x2, y2 = design["die"]
    notch = design["notch"]
    tolerance = 1.0 / design["units"]
    failures_before = report.failures
    for name, pin in sorted(design["pins"].items()):
        if not pin["shapes"]:
            report.check(False, "pin %s has no placed shape" % name)
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if pin["use"] in ("POWER", "GROUND"):
            boxes = [shape[1] for shape in pin["shapes"]]
            report.check(layers == {"M6"} and not any(overlaps(box, notch) for box in boxes),
                         "supply pin %s on %s, %d shapes, none in the notch" % (name, "/".join(sorted(layers)), len(boxes)))
            continue
        layer, box, status = pin["shapes"][0]
        on_boundary = (box[0] <= x1 + tolerance or box[1] <= y1 + tolerance
                       or box[2] >= x2 - tolerance or box[3] >= y2 - tolerance)
        horizontal = (abs(box[3] - notch[1]) <= tolerance and box[0] >= notch[0] and box[2] <= notch[2])
        vertical = (abs(box[2] - notch[0]) <= tolerance and box[1] >= notch[1] and box[3] <= notch[3])
        edge = "horizontal" if horizontal else "vertical" if vertical else None
        problems = []
        if on_boundary:
            problems.append("on the die boundary")
        if edge is None:
            problems.append("off the notch's inner edges")
        if layer not in PIN_LAYERS:
            problems.append("on %s" % layer)
        if status != "FIXED":
            problems.append("not fixed")
        for pattern, wanted in EDGE_GROUPS:
            if re.match(pattern, name) and edge != wanted:
                problems.append("not on the %s inner edge" % wanted)
        if name == "clk":
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            distance = math.hypot(centre[0] - notch[0], centre[1] - notch[1])
            if distance > CLOCK_REACH:
                problems.append("%.1f um from the inner corner" % distance)
        if problems:
            report.check(False, "pin %s: %s" % (name, ", ".join(problems)))
    signal = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    report.check(report.failures == failures_before,
                 "%d signal pins fixed on the notch's inner edges, each group on its edge" % len(signal))


def check_layers(report, design):
    print("Checking the layers", flush=True)
    pin_layers = {shape[0] for pin in design["pins"].values() for shape in pin["shapes"]}
    report.check(pin_layers <= ROUTING_LAYERS, "pins on %s" % "/".join(sorted(pin_layers)))
    report.check(design["special_layers"] and design["special_layers"] <= ROUTING_LAYERS,
                 "supply wires on %s" % ("/".join(sorted(design["special_layers"])) or "no layer"))
    supplies = {name for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    report.check(supplies == {"VDD", "VSS"}, "supply pins %s (VDD and VSS)" % ("/".join(sorted(supplies)) or "none"))


def check_scan(report, design, settings):
    print("Checking the scan chains", flush=True)
    components = design["components"]
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if pin not in ("Y", "QN", "GCLK", "H", "L") or instance == "PIN":
                loads[net].append((instance, pin))
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    flops = sorted(name for name, component in components.items() if component["cell"].startswith("SDFH"))
    plain = sorted(name for name, component in components.items()
                   if re.match(r"^(DFF|DHL|DLL|SDFL)", component["cell"]) and not name.startswith("spare_"))
    report.check(not plain, "%d flops without scan%s" % (len(plain), (": " + ", ".join(plain[:5])) if plain else ""))

    # Spare flops stay out of the chains, which the spare check holds them to
    spares = sorted(name for name, component in components.items()
                    if name.startswith("spare_") and re.match(r"^(DFF|SDF)", component["cell"]))
    if spares:
        print("  %d spare flops left out of the chains" % len(spares), flush=True)

    def reached(net, want):
        """Loads of one kind behind a net, through buffers and inverters."""
        found = []
        queue = deque([net])
        seen = {net}
        while queue:
            current = queue.popleft()
            for instance, pin in loads[current]:
                if instance == "PIN":
                    if want == "PIN":
                        found.append(("PIN", pin))
                    continue
                cell = components[instance]["cell"]
                if REPEATERS.match(cell):
                    following = pin_net.get((instance, "Y"))
                    if following and following not in seen:
                        seen.add(following)
                        queue.append(following)
                elif pin == want:
                    found.append((instance, pin))
        return found

    chains = int(settings.get("SCAN_CHAINS", "0"))
    limit = int(settings.get("SCAN_CHAIN_LIMIT", "1500"))
    in_chain = set()
    for chain in range(chains):
        start = pin_net.get(("PIN", "scan_in[%d]" % chain))
        links = reached(start, "SI") if start else []
        length = 0
        ends = False
        while len(links) == 1:
            flop = links[0][0]
            if flop in in_chain:
                break
            in_chain.add(flop)
            length += 1
            output = pin_net.get((flop, "QN"))
            if output and ("PIN", "scan_out[%d]" % chain) in reached(output, "PIN"):
                ends = True
                break
            links = reached(output, "SI") if output else []
        report.check(ends and length <= 1500 and length <= limit,
                     "chain %d: %d flops from scan_in[%d] to %s" % (chain, length, chain,
                                                                   "scan_out[%d]" % chain if ends else "a break"))
    missed = [flop for flop in flops if flop not in in_chain]
    report.check(not missed, "%d of %d scan flops on the chains" % (len(in_chain), len(flops)))

    # Follow scan_en through its tree of buffers and inverter pairs to every test enable
    start = pin_net.get(("PIN", "scan_en"))
    enables = set()
    inverted = set()
    depth = 0
    queue = deque([(start, 0, False)]) if start else deque()
    seen = {start}
    while queue:
        net, level, inverting = queue.popleft()
        depth = max(depth, level)
        for instance, pin in loads[net]:
            if instance == "PIN":
                continue
            cell = components[instance]["cell"]
            if REPEATERS.match(cell):
                following = pin_net.get((instance, "Y"))
                if following and following not in seen:
                    seen.add(following)
                    queue.append((following, level + 1, inverting != bool(INVERTERS.match(cell))))
            elif pin == "SE":
                (inverted if inverting else enables).add(instance)
    gates = [name for name, component in components.items() if component["cell"].startswith("ICG")]
    widest = max((len(loads[net]) for net in seen if net), default=0)
    report.check(set(flops) | set(gates) <= enables and not inverted,
                 "scan_en reaches %d of %d scan flops and clock gates, %d inverted, through %d levels, widest net %d loads"
                 % (len(enables), len(flops) + len(gates), len(inverted), depth, widest))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the tile's flow config")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, repeatable")
    arguments = parser.parse_args()

    lefs = arguments.lef
    if not lefs:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]

    print("Reading %s" % arguments.def_file, flush=True)
    report = Report()
    settings = read_settings(arguments.config)
    cells = read_lef_sizes(lefs)
    design = read_def(arguments.def_file)

    check_settings(report, settings)
    check_shape(report, design, settings, cells)
    check_pins(report, design)
    check_layers(report, design)
    check_scan(report, design, settings)

    if report.failures:
        print("Floorplan check failed: %d" % report.failures)
        sys.exit(1)
    print("Floorplan check passed")


if __name__ == "__main__":
    main()
