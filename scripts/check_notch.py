#!/usr/bin/env python3
"""Top cells against the tiles' L outlines."""

import argparse
import sys
import time
from collections import defaultdict

ORIENTATIONS = ("N", "S", "FN", "FS")
MIRRORED_IN_Y = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
LISTED_PER_KIND = 20

# DEF sections that the check reads past, up to their END line
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES", "SPECIALNETS", "NETS",
                    "GROUPS", "BLOCKAGES", "FILLS", "SCANCHAINS", "STYLES", "SLOTS", "PROPERTYDEFINITIONS"}
# LEF blocks that the check reads past, closed by END and their name or keyword
NAMED_LEF_BLOCKS = {"LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"}
KEYWORD_LEF_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "NAMESCASESENSITIVE",
                     "HISTORY", "TRACKS", "GCELLGRID"}


class Faults:
    def __init__(self):
        self.kinds = defaultdict(list)

    def add(self, kind, message):
        entries = self.kinds[kind]
        entries.append(message)
        if len(entries) <= LISTED_PER_KIND:
            print("FAIL %s: %s" % (kind, message), flush=True)

    def count(self, kind):
        return len(self.kinds.get(kind, []))

    def total(self):
        return sum(len(entries) for entries in self.kinds.values())

    def close(self):
        for kind, entries in self.kinds.items():
            if len(entries) > LISTED_PER_KIND:
                print("FAIL %s: %d more not listed" % (kind, len(entries) - LISTED_PER_KIND))


class ParseError(ValueError):
    pass


def microns(value, units):
    return "%.3f" % (value / units)


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# LEF reading

def read_lef(path, macros, sites, faults):
    """Add the sites and macros of one LEF file, in microns."""
    block = None
    skip_until = None
    in_obstruction = False
    layer = None
    count = 0
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if skip_until is not None:
                if words == skip_until:
                    skip_until = None
                continue
            if block is None:
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    block = {"kind": words[0], "name": words[1], "size": None, "origin": (0.0, 0.0),
                             "class": "", "site": None, "symmetry": set(), "overlap": []}
                elif words[0] in NAMED_LEF_BLOCKS and len(words) > 1:
                    skip_until = ["END", words[1]]
                elif words[0] in KEYWORD_LEF_BLOCKS:
                    skip_until = ["END", words[0]]
                continue
            try:
                if in_obstruction:
                    if words == ["END"]:
                        in_obstruction = False
                    elif words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT" and layer == "OVERLAP":
                        values = [float(value) for value in words[1:] if value not in (";", "MASK")][-4:]
                        if len(values) != 4:
                            raise ValueError
                        block["overlap"].append(tuple(values))
                    continue
                if words == ["END", block["name"]]:
                    if block["size"] is None:
                        faults.add("LEF", "%s %s in %s has no SIZE" % (block["kind"].lower(), block["name"], path))
                    elif block["kind"] == "MACRO":
                        macros[block["name"]] = block
                    else:
                        sites[block["name"]] = block
                    count += 1
                    block = None
                elif words[0] == "SIZE":
                    block["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "ORIGIN":
                    block["origin"] = (float(words[1]), float(words[2]))
                elif words[0] == "CLASS":
                    block["class"] = words[1].rstrip(";")
                elif words[0] == "SITE":
                    block["site"] = words[1].rstrip(";")
                elif words[0] == "SYMMETRY":
                    block["symmetry"] = {word for word in words[1:] if word != ";"}
                elif words[0] == "PIN" and len(words) == 2:
                    skip_until = ["END", words[1]]
                elif words == ["OBS"]:
                    in_obstruction = True
                    layer = None
            except (ValueError, IndexError):
                faults.add("unparsed", "%s line %d: %s" % (path, number, line.strip()))
    if block is not None or skip_until is not None or in_obstruction:
        faults.add("LEF", "%s ends inside a block" % path)
    if count == 0:
        faults.add("LEF", "%s holds no MACRO or SITE" % path)
    print("Read %s: %d macros and sites" % (path, count), flush=True)


# DEF reading

def parse_row(words):
    # ROW name site x y orient DO count BY 1 STEP step 0
    if len(words) != 13 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
        raise ParseError("row form not handled")
    if words[9] != "1" or words[12] != "0":
        raise ParseError("only horizontal rows are handled")
    return {"name": words[1], "site": words[2], "x": int(words[3]), "y": int(words[4]), "orient": words[5],
            "count": int(words[7]), "step": int(words[11])}


def parse_component(words):
    if len(words) < 3 or words[0] != "-":
        raise ParseError("not a component")
    component = {"name": words[1], "master": words[2], "status": None}
    index = 3
    while index < len(words):
        if words[index] != "+":
            raise ParseError("expected + at %s" % words[index])
        key = words[index + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            if words[index + 2] != "(" or words[index + 5] != ")":
                raise ParseError("bad location")
            component.update(status=key, x=int(words[index + 3]), y=int(words[index + 4]), orient=words[index + 6])
            index += 7
        elif key == "UNPLACED":
            component["status"] = key
            index += 2
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            index += 3
        elif key == "PROPERTY":
            index += 4
        elif key == "ROUTEHALO":
            index += 5
        elif key == "HALO":
            index += 7 if words[index + 2] == "SOFT" else 6
        else:
            raise ParseError("attribute %s not handled" % key)
    if index != len(words):
        raise ParseError("trailing words")
    return component


def read_def(path, faults):
    """Return the units, rows and components of a DEF file."""
    design = {"units": None, "rows": [], "components": [], "sections": set()}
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
                    design["sections"].add(keyword)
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
                    design["sections"].add(keyword)
                elif keyword == "UNITS":
                    words = statement(number, line)
                    if words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(words) != 4:
                        raise ParseError("units form not handled")
                    design["units"] = int(words[3])
                elif keyword == "ROW":
                    design["rows"].append(parse_row(statement(number, line)))
                elif keyword == "DIEAREA":
                    values = [int(word) for word in statement(number, line)[1:] if word not in ("(", ")")]
                    design["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif keyword in HEADER_STATEMENTS:
                    statement(number, line)
                else:
                    raise ParseError("statement not handled")
            except (ParseError, ValueError, IndexError) as error:
                faults.add("unparsed", "line %d (%s): %s" % (number, error, line.strip()))
    for required in ("COMPONENTS", "END DESIGN"):
        if required not in design["sections"]:
            faults.add("DEF", "%s has no %s" % (path, required))
    if design["units"] is None:
        faults.add("DEF", "%s has no UNITS" % path)
    if not design["rows"]:
        faults.add("DEF", "%s has no ROW" % path)
    print("Read %s: %d components, %d rows" % (path, len(design["components"]), len(design["rows"])), flush=True)
    return design


# Outline geometry

def orient_box(box, width, height, orient):
    """Map a box of a master onto its placed footprint, origin at the footprint's lower left."""
    x1, y1, x2, y2 = box
    if orient == "N":
        return (x1, y1, x2, y2)
    if orient == "S":
        return (width - x2, height - y2, width - x1, height - y1)
    if orient == "FN":
        return (width - x2, y1, width - x1, y2)
    if orient == "FS":
        return (x1, height - y2, x2, height - y1)
    raise ParseError("orientation %s not handled" % orient)


def to_units(values, units):
    return tuple(int(round(value * units)) for value in values)


def tile_outline(macro, units):
    """Return the L pieces and the notch of a tile master, in database units."""
    width, height = to_units(macro["size"], units)
    origin_x, origin_y = to_units(macro["origin"], units)
    pieces = []
    for rect in macro["overlap"]:
        x1, y1, x2, y2 = to_units(rect, units)
        pieces.append((x1 + origin_x, y1 + origin_y, x2 + origin_x, y2 + origin_y))
    if not pieces:
        raise ParseError("%s has no OVERLAP outline" % macro["name"])
    if any(x1 < 0 or y1 < 0 or x2 > width or y2 > height for x1, y1, x2, y2 in pieces):
        raise ParseError("%s has OVERLAP shapes outside its box" % macro["name"])

    # Collect the grid cells of the box that no piece covers
    xs = sorted({0, width} | {value for piece in pieces for value in (piece[0], piece[2])})
    ys = sorted({0, height} | {value for piece in pieces for value in (piece[1], piece[3])})
    uncovered = []
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(p[0] < centre_x < p[2] and p[1] < centre_y < p[3] for p in pieces):
                uncovered.append((x1, y1, x2, y2))
    if not uncovered:
        raise ParseError("%s has no notch in its OVERLAP outline" % macro["name"])

    # Require one rectangle at a corner of the box
    notch = (min(b[0] for b in uncovered), min(b[1] for b in uncovered),
             max(b[2] for b in uncovered), max(b[3] for b in uncovered))
    if sum(area(b) for b in uncovered) != area(notch):
        raise ParseError("%s leaves more than one rectangle open" % macro["name"])
    if notch[0] != 0 and notch[2] != width or notch[1] != 0 and notch[3] != height:
        raise ParseError("%s leaves its open rectangle away from the corners" % macro["name"])
    return (width, height), pieces, notch


def place_tiles(design, macros, faults):
    """Return each tile instance with its box, L pieces and notch on the die."""
    units = design["units"]
    outlines = {}
    tiles = []
    for component in design["components"]:
        macro = macros.get(component["master"])
        if macro is None or not macro["class"].startswith("BLOCK"):
            continue
        if component["master"] not in outlines:
            (width, height), pieces, notch = tile_outline(macro, units)
            outlines[component["master"]] = (width, height), pieces, notch
            corner = ("top" if notch[3] == height else "bottom") + " " + ("right" if notch[2] == width else "left")
            print("%s: box %s x %s um, L of %d rectangles, notch %s x %s um at the master's %s" % (
                component["master"], microns(width, units), microns(height, units), len(pieces),
                microns(notch[2] - notch[0], units), microns(notch[3] - notch[1], units), corner), flush=True)
        (width, height), pieces, notch = outlines[component["master"]]
        if component["status"] not in ("PLACED", "FIXED", "COVER"):
            faults.add("unplaced", "tile %s" % component["name"])
            continue
        x, y, orient = component["x"], component["y"], component["orient"]

        def shift(box):
            placed = orient_box(box, width, height, orient)
            return (placed[0] + x, placed[1] + y, placed[2] + x, placed[3] + y)

        tile = {"name": component["name"], "orient": orient, "box": shift((0, 0, width, height)),
                "pieces": [shift(piece) for piece in pieces], "notch": shift(notch)}
        print("%s %s at (%s, %s) um: notch %s" % (
            tile["name"], orient, microns(x, units), microns(y, units),
            " ".join(microns(value, units) for value in tile["notch"])), flush=True)
        tiles.append(tile)
    return tiles


# Checks

def check_rows(design, sites, faults):
    """Index the rows by y, refusing those whose site or step the LEF files do not give."""
    units = design["units"]
    rows = defaultdict(list)
    for row in design["rows"]:
        site = sites.get(row["site"])
        if site is None:
            faults.add("row", "%s on site %s, which no LEF defines" % (row["name"], row["site"]))
            continue
        site_width, _ = to_units(site["size"], units)
        if row["step"] != site_width:
            faults.add("row", "%s steps %d, site %s is %d wide" % (row["name"], row["step"], row["site"], site_width))
            continue
        if row["orient"] not in ORIENTATIONS:
            faults.add("row", "%s has orientation %s" % (row["name"], row["orient"]))
            continue
        allowed = {row["orient"]}
        if "Y" in site["symmetry"]:
            allowed.add(MIRRORED_IN_Y[row["orient"]])
        rows[row["y"]].append(dict(row, allowed=allowed))
    return rows


def row_fault(component, box, macro, rows):
    """Return why a placed cell is off the rows, or None."""
    at_y = rows.get(component["y"], [])
    if not at_y:
        return "no row at y"
    if macro["site"] is not None:
        at_y = [row for row in at_y if row["site"] == macro["site"]]
        if not at_y:
            return "no row of site %s at y" % macro["site"]
    oriented = [row for row in at_y if component["orient"] in row["allowed"]]
    if not oriented:
        return "orientation %s on a %s row" % (component["orient"], "/".join(sorted({row["orient"] for row in at_y})))
    on_grid = [row for row in oriented if (component["x"] - row["x"]) % row["step"] == 0]
    if not on_grid:
        return "x off the site grid"
    if not any(row["x"] <= box[0] and box[2] <= row["x"] + row["count"] * row["step"] for row in on_grid):
        return "beyond the ends of the rows"
    return None


def check_cells(design, macros, tiles, rows, faults):
    units = design["units"]
    checked = 0
    in_notches = 0
    for component in design["components"]:
        macro = macros.get(component["master"])
        if macro is not None and macro["class"].startswith("BLOCK"):
            continue
        checked += 1
        where = "%s %s" % (component["name"], component["master"])
        if macro is None:
            faults.add("no macro", "%s is in none of the LEF files" % where)
            continue
        if component["status"] not in ("PLACED", "FIXED", "COVER"):
            faults.add("unplaced", where)
            continue
        if component["orient"] not in ORIENTATIONS:
            faults.add("unparsed", "%s has orientation %s" % (where, component["orient"]))
            continue
        width, height = to_units(macro["size"], units)
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        where += " at (%s, %s) %s" % (microns(box[0], units), microns(box[1], units), component["orient"])

        # Check against each tile that the cell touches
        in_notch = False
        for tile in tiles:
            if not overlaps(box, tile["box"]):
                continue
            if any(overlaps(box, piece) for piece in tile["pieces"]):
                faults.add("overlap", "%s overlaps the L of %s" % (where, tile["name"]))
            if overlaps(box, tile["notch"]):
                in_notch = True
        in_notches += in_notch
        reason = row_fault(component, box, macro, rows)
        if reason:
            faults.add("off row", "%s %s: %s" % (where, "in a notch" if in_notch else "outside the notches", reason))
    return checked, in_notches


def check_tiles(tiles, faults):
    for index, tile in enumerate(tiles):
        for other in tiles[index + 1:]:
            if any(overlaps(piece, other_piece) for piece in tile["pieces"] for other_piece in other["pieces"]):
                faults.add("overlap", "the Ls of %s and %s overlap" % (tile["name"], other["name"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final top DEF")
    parser.add_argument("--tile-lef", required=True, help="tile LEF with the L on OVERLAP")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="cell LEF files with the row site")
    args = parser.parse_args()
    start = time.time()
    faults = Faults()

    # Read the views
    macros = {}
    sites = {}
    for path in args.cell_lef + [args.tile_lef]:
        read_lef(path, macros, sites, faults)
    design = read_def(args.def_path, faults)
    if design["units"] is None:
        raise ParseError("no UNITS in %s" % args.def_path)

    # Check the tiles, then every other instance
    tiles = place_tiles(design, macros, faults)
    if not tiles:
        faults.add("DEF", "no tile instance, that is no component of a BLOCK macro")
    check_tiles(tiles, faults)
    rows = check_rows(design, sites, faults)
    print("Checking the other %d components" % (len(design["components"]) - len(tiles)), flush=True)
    checked, in_notches = check_cells(design, macros, tiles, rows, faults)
    faults.close()

    print("Summary: tiles %d, cells checked %d, in notches %d, overlaps %d, off row %d, other faults %d, %.1f s" % (
        len(tiles), checked, in_notches, faults.count("overlap"), faults.count("off row"),
        faults.total() - faults.count("overlap") - faults.count("off row"), time.time() - start))
    if faults.total():
        print("Notch check failed: %d faults" % faults.total())
        sys.exit(1)
    print("Notch check passed")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:  # any failure to read or check is a failed check
        print("FAIL the check could not run: %s: %s" % (type(error).__name__, error))
        sys.exit(1)
