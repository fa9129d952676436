#!/usr/bin/env python3
"""Spare-cell clusters of a level's layout."""

import argparse
import fnmatch
import os
import re
import sys
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PHYSICAL_CELLS  # noqa: E402
from check_notch import (HEADER_STATEMENTS, Faults, ParseError, microns, parse_component, place_tiles,  # noqa: E402
                         read_lef, to_units)

# Bars, in percent
SPARE_COUNT_LEAST = 1.0
SPARE_AREA_MOST = 2.0
TILE_UTILIZATION_TARGET = 58.0

SPARE_NAME = re.compile(r"^spare_([a-z]+[0-9]+)_(\w+)$")
KIND_NAME = re.compile(r"^[a-z][a-z0-9]*$")
SETTING = re.compile(r"^export\s+([A-Z_][A-Z0-9_]*)\s*=\s*(.*)$")
GROUND_NET = "VSS"

# Repair buffers of the top that may stand in the channels and spine, away from every spare
EXCUSED_BUFFERS = re.compile(r"^(rebuffer|load_slew|split|hold|wire|max_length)")
TOP_TILE = re.compile(r"^u_tile_(\d+)$")

# Cells of the release 1.2 tile-reset change, by family, that each notch cluster must hold
NOTCH_FAMILIES = [("AO21", "AO21"), ("AND2", "AND2"), ("INV", "inverter")]

SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES", "GROUPS", "BLOCKAGES", "FILLS",
                    "SCANCHAINS", "STYLES", "SLOTS", "PROPERTYDEFINITIONS"}


# Settings

def read_settings(path, faults):
    """Return the SPARE_ settings of a level's layout configuration."""
    settings = {}
    pending = ""
    first = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            first = first or number
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            line = (pending + line).split("#", 1)[0].strip()
            start, pending, first = first, "", None
            if "SPARE_" not in line:
                continue
            match = SETTING.match(line)
            if not match or not match.group(1).startswith("SPARE_"):
                faults.add("unparsed", "%s line %d: %s" % (path, start, line))
                continue
            settings[match.group(1)] = match.group(2).strip()
    if pending:
        faults.add("unparsed", "%s ends inside a continued line" % path)
    return settings


def parse_pairs(value, name, faults):
    pairs = {}
    for word in value.split():
        kind, _, cell = word.partition(":")
        if not KIND_NAME.match(kind) or not cell:
            faults.add("settings", "%s holds %s, not kind:cell" % (name, word))
        elif kind in pairs:
            faults.add("settings", "%s names kind %s twice" % (name, kind))
        else:
            pairs[kind] = cell
    return pairs


def spare_plan(settings, path, faults):
    """Return the distance, kinds, tie and supply of the plan, or None where a setting is missing."""
    needed = ("SPARE_DISTANCE", "SPARE_CELLS", "SPARE_TIE", "SPARE_SUPPLY")
    missing = [name for name in needed if not settings.get(name)]
    for name in missing:
        faults.add("settings", "%s sets no %s" % (path, name))
    if missing:
        return None
    failures = faults.total()
    try:
        distance = float(settings["SPARE_DISTANCE"])
    except ValueError:
        distance = 0.0
    if distance <= 0:
        faults.add("settings", "SPARE_DISTANCE is %s, not a distance in microns" % settings["SPARE_DISTANCE"])
    kinds = parse_pairs(settings["SPARE_CELLS"], "SPARE_CELLS", faults)
    ties = parse_pairs(settings["SPARE_TIE"], "SPARE_TIE", faults)
    if len(ties) != 1:
        faults.add("settings", "SPARE_TIE names %d tie cells, not one" % len(ties))
    elif set(ties) & set(kinds):
        faults.add("settings", "tie kind %s is also a spare kind" % list(ties)[0])
    supply = settings["SPARE_SUPPLY"]
    if len(supply.split()) != 1:
        faults.add("settings", "SPARE_SUPPLY is %s, not one net" % supply)
    if faults.total() > failures or not kinds:
        return None
    tie_kind, tie_cell = list(ties.items())[0]
    return {"distance": distance, "kinds": kinds, "tie_kind": tie_kind, "tie_cell": tie_cell, "supply": supply}


# LEF pins

def read_pins(paths, faults):
    """Return the direction and use of each pin of each macro, by macro and pin name."""
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if macro is None:
                    if words[0] == "MACRO" and len(words) == 2:
                        macro = words[1]
                        pins[macro] = {}
                    continue
                if pin is None:
                    if words == ["END", macro]:
                        macro = None
                    elif words[0] == "PIN" and len(words) == 2:
                        pin = words[1]
                        pins[macro][pin] = {"direction": None, "use": "SIGNAL"}
                    continue
                if words == ["END", pin]:
                    pin = None
                elif words[0] in ("DIRECTION", "USE") and len(words) >= 2:
                    pins[macro][pin][words[0].lower()] = words[1].rstrip(";")
        if macro is not None:
            faults.add("LEF", "%s ends inside macro %s" % (path, macro))
    return pins


# DEF reading

def connections(words, start):
    """Return the (instance, pin) pairs from a word onwards, and whether the list has ended."""
    pairs = []
    index = start
    while index < len(words):
        word = words[index]
        if word == ";" or word == "+":
            return pairs, True
        if word == "MUSTJOIN":
            index += 1
            continue
        if word != "(":
            raise ParseError("expected ( at %s" % word)
        end = words.index(")", index)
        inside = words[index + 1:end]
        if len(inside) == 2 or len(inside) == 4 and inside[2:] == ["+", "SYNTHESIZED"]:
            pairs.append((inside[0], inside[1]))
        else:
            raise ParseError("connection %s not handled" % " ".join(inside))
        index = end + 1
    return pairs, False


def read_nets(lines, section, wanted, faults):
    """Return the connections of each net of a NETS or SPECIALNETS section that reaches a wanted instance.

    The routing that follows the connections is read past, up to the statement's semicolon.
    """
    nets = {}
    count = 0
    name = None
    pairs = []
    listing = False
    for number, line in lines:
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if words == ["END", section]:
            if name is not None:
                raise ParseError("%s ends inside net %s" % (section, name))
            return nets, count
        try:
            if name is None:
                if words[0] != "-" or len(words) < 2:
                    raise ParseError("expected a net")
                name = words[1]
                count += 1
                pairs = []
                listing = True
                start = 2
            else:
                start = 0
            if listing:
                found, ended = connections(words, start)
                pairs.extend(found)
                listing = not ended
            if words[-1] == ";":
                if any(wanted(instance) for instance, _ in pairs):
                    nets[name] = pairs
                name = None
        except (ParseError, ValueError, IndexError) as error:
            faults.add("unparsed", "line %d (%s): %s" % (number, error, line.strip()))
            listing = False
            if words[-1] == ";":
                name = None
    raise ParseError("no END %s" % section)


def is_spare_name(name):
    return name.startswith("spare_") or "/spare_" in name


def read_def(path, faults, wanted=is_spare_name):
    """Return the units, die, components, nets and supply connections of a DEF file, read line by line."""
    design = {"name": None, "units": None, "die": None, "components": [], "nets": {}, "special": {}, "sections": set()}
    with open(path) as source:
        lines = enumerate(source, 1)

        def statement(number, line):
            text = line.strip()
            while not text.endswith(";"):
                following = next(lines, None)
                if following is None:
                    raise ParseError("file ends inside a statement from line %d" % number)
                text += " " + following[1].strip()
            return text[:-1].split()

        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                keyword = words[0]
                if words == ["END", "DESIGN"]:
                    design["sections"].add("END DESIGN")
                    break
                if keyword in SKIPPED_SECTIONS:
                    for number, line in lines:
                        if line.split() == ["END", keyword]:
                            break
                    else:
                        raise ParseError("no END %s" % keyword)
                elif keyword == "COMPONENTS":
                    declared = int(statement(number, line)[1])
                    count = 0
                    for number, line in lines:
                        words = line.split()
                        if words == ["END", "COMPONENTS"]:
                            break
                        if not words:
                            continue
                        count += 1
                        try:
                            design["components"].append(parse_component(statement(number, line)))
                        except (ParseError, ValueError, IndexError) as error:
                            faults.add("unparsed", "line %d (%s): %s" % (number, error, line.strip()))
                    else:
                        raise ParseError("no END COMPONENTS")
                    if count != declared:
                        faults.add("unparsed", "COMPONENTS declares %d and holds %d" % (declared, count))
                elif keyword in ("NETS", "SPECIALNETS"):
                    declared = int(statement(number, line)[1])
                    # Keep supply nets that reach every instance by a pattern such as ( * VDD )
                    if keyword == "NETS":
                        nets, count = read_nets(lines, keyword, wanted, faults)
                    else:
                        nets, count = read_nets(lines, keyword, lambda name: "*" in name or wanted(name), faults)
                    design["nets" if keyword == "NETS" else "special"] = nets
                    if count != declared:
                        faults.add("unparsed", "%s declares %d and holds %d" % (keyword, declared, count))
                elif keyword == "UNITS":
                    words = statement(number, line)
                    if words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(words) != 4:
                        raise ParseError("units form not handled")
                    design["units"] = int(words[3])
                elif keyword == "DIEAREA":
                    values = [int(word) for word in statement(number, line)[1:] if word not in ("(", ")")]
                    design["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif keyword == "DESIGN":
                    design["name"] = statement(number, line)[1]
                elif keyword == "ROW" or keyword in HEADER_STATEMENTS:
                    statement(number, line)
                else:
                    raise ParseError("statement not handled")
                design["sections"].add(keyword)
            except (ParseError, ValueError, IndexError) as error:
                faults.add("unparsed", "line %d (%s): %s" % (number, error, line.strip()))
    for required in ("UNITS", "DIEAREA", "COMPONENTS", "NETS", "SPECIALNETS", "END DESIGN"):
        if required not in design["sections"]:
            faults.add("DEF", "%s has no %s" % (path, required))
    print("Read %s: %d components, %d nets and %d supply nets that reach a spare or every cell" % (
        path, len(design["components"]), len(design["nets"]), len(design["special"])), flush=True)
    return design


# Clusters

def parse_spare(name, kinds, tie_kind):
    """Return the cluster and kind of a spare's name, or None."""
    match = SPARE_NAME.match(name)
    if not match or match.group(2) not in kinds and match.group(2) != tie_kind:
        return None
    return match.group(1), match.group(2)


def sort_cells(design, macros, plan, faults):
    """Split the components into spares, tiles, physical cells and the rest."""
    units = design["units"]
    cells = {"spares": [], "tiles": [], "physical": [], "other": []}
    kinds = plan["kinds"] if plan else {}
    tie_kind = plan["tie_kind"] if plan else None
    for component in design["components"]:
        macro = macros.get(component["master"])
        if macro is None:
            faults.add("LEF", "%s %s is in none of the LEF files" % (component["name"], component["master"]))
            continue
        width, height = to_units(macro["size"], units)
        component["area"] = macro["size"][0] * macro["size"][1]
        if component["status"] in ("PLACED", "FIXED", "COVER"):
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            component["box"] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
            component["centre"] = (component["x"] + width / 2, component["y"] + height / 2)
        else:
            component["box"] = None
        if macro["class"].startswith("BLOCK"):
            cells["tiles"].append(component)
        elif PHYSICAL_CELLS.match(component["master"]):
            cells["physical"].append(component)
        elif plan and parse_spare(component["name"], kinds, tie_kind):
            component["cluster"], component["kind"] = parse_spare(component["name"], kinds, tie_kind)
            cells["spares"].append(component)
        else:
            cells["other"].append(component)
    return cells


def check_names(design, plan, faults):
    for component in design["components"]:
        name = component["name"]
        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if not match:
                faults.add("names", "%s is not spare_<cluster>_<kind> with a cluster such as c00" % name)
            elif plan and match.group(2) not in plan["kinds"] and match.group(2) != plan["tie_kind"]:
                faults.add("names", "%s is of kind %s, which SPARE_CELLS and SPARE_TIE do not name" % (
                    name, match.group(2)))
        elif "/spare_" in name:
            faults.add("names", "%s is a spare below the top of the hierarchy" % name)


def build_clusters(spares, plan, faults):
    """Group the spares by cluster and mark the clusters that hold every kind on its cell, and one tie."""
    clusters = defaultdict(lambda: defaultdict(list))
    for spare in spares:
        clusters[spare["cluster"]][spare["kind"]].append(spare)
    planned = dict(plan["kinds"], **{plan["tie_kind"]: plan["tie_cell"]})
    for name in sorted(clusters):
        members = clusters[name]
        complete = True
        for kind, cell in planned.items():
            found = members.get(kind, [])
            if not found:
                faults.add("cluster", "%s has no %s (%s)" % (name, kind, cell))
                complete = False
            elif len(found) > 1:
                faults.add("cluster", "%s has %d of kind %s: %s" % (
                    name, len(found), kind, ", ".join(spare["name"] for spare in found)))
                complete = False
            for spare in found:
                if spare["master"] != cell:
                    faults.add("cell", "%s has master %s, not %s" % (spare["name"], spare["master"], cell))
                    complete = False
                if spare["box"] is None:
                    faults.add("unplaced", "spare %s" % spare["name"])
                    complete = False
        cells = [spare for found in members.values() for spare in found]
        placed = [spare for spare in cells if spare["box"] is not None]
        centre = None
        if placed:
            centre = (sum(spare["centre"][0] for spare in placed) / len(placed),
                      sum(spare["centre"][1] for spare in placed) / len(placed))
        clusters[name] = {"name": name, "members": members, "cells": cells, "complete": complete, "centre": centre}
    return dict(clusters)


def pin_nets(nets):
    on = defaultdict(list)
    for net, pairs in nets.items():
        for instance, pin in pairs:
            on[(instance, pin)].append(net)
    return on


def check_wiring(design, clusters, plan, pins, masters, faults):
    """Tie every spare input to its own cluster's tie and leave every spare output open."""
    nets = design["nets"]
    on = pin_nets(nets)
    spare_cells = set(plan["kinds"].values()) | {plan["tie_cell"]}
    tie_pins = [pin for pin, view in pins.get(plan["tie_cell"], {}).items()
                if view["use"] not in ("POWER", "GROUND") and view["direction"] == "OUTPUT"]
    if len(tie_pins) != 1:
        faults.add("LEF", "tie cell %s has %d output pins, not one" % (plan["tie_cell"], len(tie_pins)))
        return 0, 0
    tie_pin = tie_pins[0]
    inputs = outputs = 0
    for cluster in clusters.values():
        ties = cluster["members"].get(plan["tie_kind"], [])
        tie = ties[0]["name"] if len(ties) == 1 else None
        tie_net = None
        if tie is not None:
            found = on.get((tie, tie_pin), [])
            if len(found) != 1:
                faults.add("wiring", "tie %s %s is on %d nets, not one" % (tie, tie_pin, len(found)))
            else:
                tie_net = found[0]
        allowed = {(tie, tie_pin)} if tie else set()

        # Check each spare's inputs and outputs
        for spare in cluster["cells"]:
            if spare["kind"] == plan["tie_kind"]:
                continue
            view = pins.get(spare["master"])
            if view is None:
                faults.add("LEF", "no pins read for %s" % spare["master"])
                continue
            for pin, info in sorted(view.items()):
                if info["use"] in ("POWER", "GROUND"):
                    continue
                found = on.get((spare["name"], pin), [])
                if info["direction"] == "INPUT":
                    inputs += 1
                    allowed.add((spare["name"], pin))
                    if not found:
                        faults.add("wiring", "%s %s is open, not tied" % (spare["name"], pin))
                    elif found != [tie_net] or tie_net is None:
                        faults.add("wiring", "%s %s is on net %s, not on the net of tie %s" % (
                            spare["name"], pin, " and ".join(found), tie or "(none)"))
                elif info["direction"] == "OUTPUT":
                    outputs += 1
                    for net in found:
                        others = [pair for pair in nets[net] if pair != (spare["name"], pin)]
                        if others:
                            faults.add("wiring", "%s %s drives net %s, which reaches %s" % (
                                spare["name"], pin, net, ", ".join("%s %s" % pair for pair in others[:3])
                                + (" and %d more" % (len(others) - 3) if len(others) > 3 else "")))
                else:
                    faults.add("LEF", "%s pin %s has direction %s" % (spare["master"], pin, info["direction"]))
            for instance, pin in on_instance(on, spare["name"]):
                if pin not in view:
                    faults.add("wiring", "%s has no pin %s, which net %s reaches" % (
                        spare["name"], pin, on[(instance, pin)][0]))

        # Check that the tie's net reaches nothing else
        if tie_net is not None:
            for instance, pin in nets[tie_net]:
                if (instance, pin) in allowed:
                    continue
                if instance == "PIN":
                    faults.add("wiring", "tie net %s of %s reaches port %s" % (tie_net, cluster["name"], pin))
                    continue
                faults.add("wiring", "tie net %s of %s reaches %s %s" % (tie_net, cluster["name"], instance, pin))
                if masters.get(instance) in spare_cells and not instance.startswith("spare_"):
                    faults.add("names", "%s (%s) is on the tie net of %s but not named spare_%s_<kind>" % (
                        instance, masters[instance], cluster["name"], cluster["name"]))
    return inputs, outputs


def on_instance(on, instance):
    return [key for key in on if key[0] == instance]


def supply_nets(design):
    """Return a lookup of the nets on an instance's pin, through named connections and patterns alike."""
    explicit = defaultdict(set)
    patterns = []
    for net, pairs in list(design["special"].items()) + list(design["nets"].items()):
        for instance, pin in pairs:
            if "*" in instance:
                patterns.append((instance, pin, net))
            else:
                explicit[(instance, pin)].add(net)

    def lookup(instance, pin):
        found = set(explicit.get((instance, pin), set()))
        found |= {net for pattern, pattern_pin, net in patterns
                  if pattern_pin == pin and fnmatch.fnmatchcase(instance, pattern)}
        return found
    return lookup


def check_supply(design, spares, plan, pins, faults):
    """Hold every spare and tie on the planned supply and on the ground net."""
    lookup = supply_nets(design)
    checked = 0
    for spare in spares:
        for pin, info in sorted(pins.get(spare["master"], {}).items()):
            if info["use"] not in ("POWER", "GROUND"):
                continue
            wanted = plan["supply"] if info["use"] == "POWER" else GROUND_NET
            found = lookup(spare["name"], pin)
            checked += 1
            if found != {wanted}:
                faults.add("supply", "%s %s is on %s, not %s" % (
                    spare["name"], pin, " and ".join(sorted(found)) or "no net", wanted))
    return checked


# Top geometry

def top_hubs(tiles, faults):
    """Return the west, centre and east hub boxes, from the tiles' notches and boxes."""
    by_name = {tile["name"]: tile for tile in tiles}
    needed = ["u_tile_%d" % index for index in range(5)]
    absent = [name for name in needed if name not in by_name]
    if absent:
        faults.add("DEF", "no %s, so the hubs cannot be drawn" % ", ".join(absent))
        return {}
    notch = {name: by_name[name]["notch"] for name in needed}
    box = {name: by_name[name]["box"] for name in needed}
    bottom = notch["u_tile_0"][1]
    top = notch["u_tile_4"][3]
    return {"west": (notch["u_tile_0"][0], bottom, box["u_tile_1"][0], top),
            "centre": (notch["u_tile_1"][0], bottom, notch["u_tile_2"][2], top),
            "east": (box["u_tile_2"][2], bottom, notch["u_tile_3"][2], top)}


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def contains(box, cell):
    return box[0] <= cell[0] and box[1] <= cell[1] and cell[2] <= box[2] and cell[3] <= box[3]


def check_notches(tiles, clusters, units, faults):
    """Hold one cluster notch<N> inside the notch of each tile u_tile_<N>."""
    numbered = {}
    for tile in tiles:
        match = TOP_TILE.match(tile["name"])
        if match:
            numbered[int(match.group(1))] = tile
        else:
            faults.add("notch", "tile %s is not named u_tile_<N>" % tile["name"])
    for index, tile in sorted(numbered.items()):
        cluster = clusters.get("notch%d" % index)
        if cluster is None:
            faults.add("notch", "no cluster notch%d in the notch of %s" % (index, tile["name"]))
            continue
        for spare in cluster["cells"]:
            if spare["box"] is not None and not contains(tile["notch"], spare["box"]):
                faults.add("notch", "%s at (%s, %s) is outside the notch of %s" % (
                    spare["name"], microns(spare["box"][0], units), microns(spare["box"][1], units), tile["name"]))
        masters = [spare["master"] for spare in cluster["cells"]]
        for family, label in NOTCH_FAMILIES:
            if not any(master.startswith(family) for master in masters):
                faults.add("notch", "notch%d holds no %s cell, which the tile-reset change needs" % (index, label))
    for name in sorted(clusters):
        match = re.match(r"^notch(\d+)$", name)
        if match and int(match.group(1)) not in numbered:
            faults.add("notch", "cluster %s has no tile u_tile_%s" % (name, match.group(1)))
    return len(numbered)


# Checks of the figures

def is_tie(spare, plan):
    """A tie cell of a cluster: the one on its inputs, or another kind that only holds a constant."""
    return spare["kind"] == plan["tie_kind"] or spare["master"].startswith("TIE")


def check_figures(cells, plan, level, design, faults):
    spares = [spare for spare in cells["spares"] if not is_tie(spare, plan)]
    spare_area = sum(spare["area"] for spare in cells["spares"])
    counted = len(cells["other"])
    share = 100.0 * len(spares) / counted if counted else 0.0
    print("Count: %d spares for %d cells, %.2f%% (at least %.0f%%)" % (
        len(spares), counted, share, SPARE_COUNT_LEAST), flush=True)
    if share < SPARE_COUNT_LEAST:
        faults.add("count", "%d spares are %.2f%% of %d cells, below %.0f%%" % (
            len(spares), share, counted, SPARE_COUNT_LEAST))

    standard = sum(cell["area"] for cell in cells["other"]) + spare_area
    share = 100.0 * spare_area / standard if standard else 0.0
    print("Area: %.3f um2 of spares and ties in %.3f um2 of standard cells, %.2f%% (at most %.0f%%)" % (
        spare_area, standard, share, SPARE_AREA_MOST), flush=True)
    if share > SPARE_AREA_MOST:
        faults.add("area", "spares and ties take %.2f%% of the standard-cell area, above %.0f%%" % (
            share, SPARE_AREA_MOST))

    if level == "tile":
        units = design["units"]
        x1, y1, x2, y2 = design["die"]
        notch = ((x1 + x2) / 2, (y1 + y2) / 2, x2, y2)
        l_area = ((x2 - x1) * (y2 - y1) - (notch[2] - notch[0]) * (notch[3] - notch[1])) / units / units
        print("Utilization of the L (%.1f um2): %.2f%% with spares, %.2f%% without (target %.0f%%)" % (
            l_area, 100.0 * standard / l_area, 100.0 * (standard - spare_area) / l_area, TILE_UTILIZATION_TARGET),
            flush=True)


def check_distance(cells, clusters, hubs, plan, units, level, faults):
    """Hold every logic cell within the planned distance of a complete cluster."""
    # Reach each cluster's farthest cell, by the extremes of x + y and x - y over its cells
    centres = []
    for name, cluster in sorted(clusters.items()):
        if not cluster["complete"] or cluster["centre"] is None:
            continue
        sums = [spare["centre"][0] + spare["centre"][1] for spare in cluster["cells"]]
        differences = [spare["centre"][0] - spare["centre"][1] for spare in cluster["cells"]]
        centres.append(((min(sums), max(sums), min(differences), max(differences)), name))
    limit = plan["distance"] * units
    excused = 0
    in_hubs = 0
    logic = []
    for cell in cells["other"]:
        if cell["box"] is None:
            faults.add("unplaced", "%s %s" % (cell["name"], cell["master"]))
            continue
        if level == "top" and EXCUSED_BUFFERS.match(cell["name"].rsplit("/", 1)[-1]):
            if not any(inside(cell["centre"], box) for box in hubs.values()):
                excused += 1
                continue
            in_hubs += 1
        logic.append(cell)
    if not centres:
        faults.add("distance", "no complete cluster, so none of %d logic cells has a spare in reach" % len(logic))
        return len(logic), excused
    worst = (-1.0, None, None)
    for cell in logic:
        x, y = cell["centre"]
        distance, name = min((max(x + y - low_sum, high_sum - x - y, x - y - low_difference, high_difference - x + y), name)
                             for (low_sum, high_sum, low_difference, high_difference), name in centres)
        if distance > limit:
            faults.add("distance", "%s %s at (%s, %s) is %s um from the farthest cell of the nearest complete cluster %s (limit %g um)" % (
                cell["name"], cell["master"], microns(x, units), microns(y, units), microns(distance, units), name,
                plan["distance"]))
        if distance > worst[0]:
            worst = (distance, cell, name)
    if worst[1] is not None:
        cell = worst[1]
        print("Distance: worst %s um, %s %s at (%s, %s) to the farthest cell of cluster %s (limit %g um)" % (
            microns(worst[0], units), cell["name"], cell["master"], microns(cell["centre"][0], units),
            microns(cell["centre"][1], units), worst[2], plan["distance"]), flush=True)
    print("Distance: %d logic cells checked against %d complete clusters" % (len(logic), len(centres)), flush=True)
    if level == "top":
        print("Distance: %d repair buffers outside the hubs excused, %d in the hubs checked" % (excused, in_hubs),
              flush=True)
    return len(logic), excused


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF of the level")
    parser.add_argument("--config", required=True, help="the level's layout configuration, with the SPARE_ settings")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="cell LEF files of the kit")
    parser.add_argument("--tile-lef", help="tile LEF with the L on OVERLAP, for the top")
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--stage", choices=("placed", "final"), default="final",
                        help="layout stage; the check reads both alike, since it checks no legality")
    args = parser.parse_args()
    start = time.time()
    faults = Faults()
    if args.level == "top" and not args.tile_lef:
        parser.error("--tile-lef is needed for the top")

    # Read the plan
    print("Reading the spare plan of %s" % args.config, flush=True)
    plan = spare_plan(read_settings(args.config, faults), args.config, faults)
    if plan:
        print("Plan: %d kinds (%s), tie %s %s, within %g um, on %s" % (
            len(plan["kinds"]), " ".join(plan["kinds"]), plan["tie_kind"], plan["tie_cell"], plan["distance"],
            plan["supply"]), flush=True)

    # Read the views and the layout
    macros = {}
    sites = {}
    lefs = args.cell_lef + ([args.tile_lef] if args.tile_lef else [])
    for path in lefs:
        read_lef(path, macros, sites, faults)
    pins = read_pins(args.cell_lef, faults)
    if plan:
        for cell in list(plan["kinds"].values()) + [plan["tie_cell"]]:
            if cell not in macros or cell not in pins:
                faults.add("LEF", "spare cell %s is in none of the cell LEF files" % cell)
    print("Reading the %s layout of the %s" % (args.stage, args.level), flush=True)
    design = read_def(args.def_path, faults)
    if design["units"] is None or design["die"] is None:
        raise ParseError("no UNITS or DIEAREA in %s" % args.def_path)
    units = design["units"]

    # Sort the cells and check the names
    cells = sort_cells(design, macros, plan, faults)
    check_names(design, plan, faults)
    named = [component for component in design["components"] if is_spare_name(component["name"])]
    if not named:
        faults.add("no spares", "%s holds no instance named spare_*" % args.def_path)
    if not plan or not cells["spares"]:
        print("Skipping the cluster, wiring, supply, count, area and distance checks: %s" % (
            "the plan is incomplete" if not plan else "no spare to check"), flush=True)
        return finish(faults, start, "no clusters checked")
    masters = {component["name"]: component["master"] for component in design["components"]}

    # Check the clusters, their wiring and supply
    clusters = build_clusters(cells["spares"], plan, faults)
    complete = sum(cluster["complete"] for cluster in clusters.values())
    ties = [spare for spare in cells["spares"] if is_tie(spare, plan)]
    print("Clusters: %d, %d complete, %d spares and %d ties" % (
        len(clusters), complete, len(cells["spares"]) - len(ties), len(ties)), flush=True)
    inputs, outputs = check_wiring(design, clusters, plan, pins, masters, faults)
    print("Wiring: %d spare inputs and %d spare outputs checked" % (inputs, outputs), flush=True)
    supplies = check_supply(design, cells["spares"], plan, pins, faults)
    print("Supply: %d supply pins of spares and ties checked, power on %s" % (supplies, plan["supply"]), flush=True)

    # Check the figures
    check_figures(cells, plan, args.level, design, faults)

    # Check the notches and the distance
    hubs = {}
    if args.level == "top":
        tiles = place_tiles(design, macros, faults)
        if not tiles:
            faults.add("DEF", "no tile instance, that is no component of a BLOCK macro")
        hubs = top_hubs(tiles, faults)
        for name, box in hubs.items():
            print("Hub %s: %s" % (name, " ".join(microns(value, units) for value in box)), flush=True)
        checked = check_notches(tiles, clusters, units, faults)
        print("Notches: %d tiles checked for their notch clusters" % checked, flush=True)
    logic, _ = check_distance(cells, clusters, hubs, plan, units, args.level, faults)

    return finish(faults, start, "%d clusters, %d spares and %d ties, %d logic cells in reach" % (
        len(clusters), len(cells["spares"]) - len(ties), len(ties), logic))


def finish(faults, start, summary):
    faults.close()
    print("Checked in %.1f s" % (time.time() - start))
    if faults.total():
        print("Spare check failed: %d faults" % faults.total())
        sys.exit(1)
    print("Spare check passed: %s" % summary)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:  # any failure to read or check is a failed check
        print("FAIL the check could not run: %s: %s" % (type(error).__name__, error))
        sys.exit(1)
