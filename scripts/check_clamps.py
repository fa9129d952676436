#!/usr/bin/env python3
"""Isolation clamps of the top against the power intent."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Report, sections  # noqa: E402

BUFFERS = re.compile(r"^(BUF|CKBUF|HB\d)")
INVERTERS = re.compile(r"^(CK)?INV")
AND_GATES = re.compile(r"^AND\d")

# UPF commands that say nothing about isolation or domains
UPF_IGNORED = {"create_supply_port", "create_supply_net", "create_pst", "add_pst_state", "set_level_shifter"}


def tcl_words(text):
    """Split one Tcl command into words, keeping braced groups as lists."""
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
        elif text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                raise ValueError("unbalanced braces in: %s" % text)
            words.append(text[position + 1:end].split())
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end])
            position = end
    return words


def options(words):
    """Return the -option values of a command; a flag without a value is True."""
    values = defaultdict(list)
    index = 0
    while index < len(words):
        word = words[index]
        if isinstance(word, str) and word.startswith("-"):
            following = words[index + 1] if index + 1 < len(words) else None
            if following is None or (isinstance(following, str) and following.startswith("-")):
                values[word[1:]].append(True)
                index += 1
            else:
                values[word[1:]].append(following)
                index += 2
        else:
            values[""].append(word)
            index += 1
    return values


def read_upf(path):
    text = open(path).read().replace("\\\n", " ")
    upf = {"domains": {}, "strategies": {}, "cells": {}, "net_ports": {}, "port_states": defaultdict(list)}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = tcl_words(line)
        command, values = words[0], options(words[1:])
        name = values[""][0] if values[""] else None
        if command == "create_power_domain":
            upf["domains"][name] = {"elements": values["elements"][0] if values["elements"] else [],
                                    "scope": bool(values["include_scope"]), "power": None, "ground": None}
        elif command == "set_domain_supply_net":
            upf["domains"][name]["power"] = values["primary_power_net"][0]
            upf["domains"][name]["ground"] = values["primary_ground_net"][0]
        elif command == "connect_supply_net":
            ports = values["ports"][0]
            upf["net_ports"][name] = ports if isinstance(ports, list) else [ports]
        elif command == "add_port_state":
            upf["port_states"][name].extend(state[1] for state in values["state"])
        elif command == "set_isolation":
            def single(key):
                return values[key][0] if values[key] else None
            upf["strategies"][name] = {
                "domain": single("domain"), "elements": single("elements"), "applies_to": single("applies_to"),
                "clamp_value": single("clamp_value"), "power": single("isolation_power_net"),
                "ground": single("isolation_ground_net"), "signal": single("isolation_signal"),
                "sense": single("isolation_sense") or "high", "location": single("location") or "self"}
        elif command == "use_interface_cell":
            strategies = values["strategy"][0]
            for strategy in strategies if isinstance(strategies, list) else [strategies]:
                upf["cells"][strategy] = values["lib_cells"][0]
        elif command not in UPF_IGNORED:
            raise ValueError("%s line %d: UPF command %s is not understood by this check" % (path, number, command))
    return upf


def switchable(upf, net):
    ports = upf["net_ports"].get(net, [net])
    return any(state == "off" for port in ports for state in upf["port_states"].get(port, []))


def read_lef_pins(paths):
    """Return the direction and use of each pin of each cell of the LEF files."""
    cells = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"pins": {}, "class": ""}
            elif macro and words[0] == "CLASS" and pin is None:
                cells[macro]["class"] = words[1]
            elif macro and words[0] == "PIN":
                pin = words[1]
                cells[macro]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                cells[macro]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                cells[macro]["pins"][pin]["use"] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return cells


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


class Netlist:
    """A flat structural Verilog netlist, with assign statements joined as aliases."""

    def __init__(self, path, top, cells):
        self.cells = cells
        self.parent = {}
        self.constants = set()
        self.instances = {}
        self.ports = {}
        self.buses = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = []
        for escaped, name, number, symbol in TOKEN.findall(text):
            if escaped or name:
                tokens.append(("id", escaped or name))
            elif number:
                tokens.append(("number", number))
            else:
                tokens.append(("symbol", symbol))
        statements = self.statements(tokens, top)
        for statement in statements:
            self.declare(statement)
        for statement in statements:
            self.connect(statement)
        self.connections = defaultdict(list)
        for instance, record in self.instances.items():
            for pin, net in record["pins"].items():
                if net is not None:
                    self.connections[self.find(net)].append((instance, pin))
        for port, direction in self.ports.items():
            self.connections[self.find(port)].append(("PIN", port))

    @staticmethod
    def statements(tokens, top):
        found = []
        current = []
        inside = False
        header = False
        for kind, value in tokens:
            if kind == "id" and value == "module":
                current = []
                inside = None
                continue
            if inside is None:
                inside = value == top
                header = True
            if kind == "id" and value == "endmodule":
                if inside:
                    return found
                current = []
                continue
            if kind == "symbol" and value == ";":
                if inside and current and not header:
                    found.append(current)
                current = []
                header = False
            else:
                current.append((kind, value))
        if not found:
            raise ValueError("module %s not found" % top)
        raise ValueError("module %s has no endmodule" % top)

    def declare(self, statement):
        keyword = statement[0][1]
        if keyword not in ("input", "output", "inout", "wire"):
            return
        words = [token for token in statement[1:] if token[1] not in ("wire", "reg", "logic", "signed")]
        width = None
        if words and words[0][1] == "[":
            width = (int(words[1][1]), int(words[3][1]))
            words = words[5:]
        for kind, value in words:
            if kind != "id":
                continue
            if width:
                self.buses[value] = width
            if keyword != "wire":
                for bit in self.expand_name(value):
                    self.ports[bit] = keyword

    def expand_name(self, name):
        if name not in self.buses:
            return [name]
        high, low = self.buses[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def expression(self, tokens, position):
        """Parse one expression, returning its bits (most significant first) and the next position."""
        kind, value = tokens[position]
        if value == "{":
            bits = []
            position += 1
            while tokens[position][1] != "}":
                if tokens[position][1] == ",":
                    position += 1
                    continue
                more, position = self.expression(tokens, position)
                bits.extend(more)
            return bits, position + 1
        if kind == "number":
            match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.*)", value)
            width = int(match.group(1) or 32) if match else 32
            return ["'const%d" % index for index in range(width)], position + 1
        if kind != "id":
            raise ValueError("unexpected %s in a connection" % value)
        position += 1
        if position < len(tokens) and tokens[position][1] == "[":
            high = int(tokens[position + 1][1])
            if tokens[position + 2][1] == ":":
                low = int(tokens[position + 3][1])
                position += 5
                step = -1 if high >= low else 1
                return ["%s[%d]" % (value, index) for index in range(high, low + step, step)], position
            return ["%s[%d]" % (value, high)], position + 3
        return self.expand_name(value), position

    def connect(self, statement):
        keyword = statement[0][1]
        if keyword in ("input", "output", "inout", "wire"):
            return
        if keyword == "assign":
            equals = [token[1] for token in statement].index("=")
            left, _ = self.expression(statement, 1)
            right, _ = self.expression(statement, equals + 1)
            if len(left) != len(right):
                raise ValueError("assign of %d bits to %d bits" % (len(right), len(left)))
            for target, source in zip(left, right):
                if source.startswith("'const"):
                    self.constants.add(target)
                else:
                    self.union(target, source)
            return
        cell = keyword
        position = 1
        if statement[position][1] == "#":
            depth = 0
            while True:
                position += 1
                depth += {"(": 1, ")": -1}.get(statement[position][1], 0)
                if depth == 0:
                    break
            position += 1
        name = statement[position][1]
        position += 2
        pins = {}
        while position < len(statement) and statement[position][1] != ")":
            if statement[position][1] == ",":
                position += 1
                continue
            if statement[position][1] != ".":
                raise ValueError("instance %s: only named connections are read" % name)
            pin = statement[position + 1][1]
            position += 3
            if statement[position][1] == ")":
                bits = []
            else:
                bits, position = self.expression(statement, position)
            position += 1
            pins.update(self.pin_bits(cell, name, pin, bits))
        self.instances[name] = {"cell": cell, "pins": pins}

    def pin_bits(self, cell, name, pin, bits):
        lef_pins = self.cells.get(cell, {}).get("pins", {})
        if pin in lef_pins or not bits:
            if len(bits) > 1:
                raise ValueError("instance %s pin %s: %d bits on a one-bit pin" % (name, pin, len(bits)))
            return {pin: bits[0] if bits else None}
        pattern = re.compile(r"%s\[(\d+)\]$" % re.escape(pin))
        indices = sorted(int(match.group(1)) for match in map(pattern.match, lef_pins) if match)
        if len(indices) != len(bits):
            raise ValueError("instance %s pin %s: %d bits against %d in the LEF" % (name, pin, len(bits), len(indices)))
        return {"%s[%d]" % (pin, index): bit for index, bit in zip(reversed(indices), bits)}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def names(self, net):
        root = self.find(net)
        return {name for name in self.parent if self.find(name) == root} | {net, root}

    def direction(self, instance, pin):
        if instance == "PIN":
            return {"input": "OUTPUT", "output": "INPUT"}.get(self.ports[pin], "INOUT")
        cell = self.instances[instance]["cell"]
        lef = self.cells.get(cell, {}).get("pins", {})
        if pin not in lef:
            raise ValueError("cell %s has no pin %s in the LEF" % (cell, pin))
        return lef[pin]["direction"]

    def driver(self, net):
        found = [(instance, pin) for instance, pin in self.connections[self.find(net)]
                 if self.direction(instance, pin) == "OUTPUT"]
        return found


def signal_aliases(signal, rtl_folder, top):
    """Names that the UPF's isolation signal may carry in a flat netlist, from the RTL's own connections."""
    aliases = {signal}
    if "/" not in signal:
        return aliases
    instance, port = signal.rsplit("/", 1)
    if "/" in instance:
        return aliases
    parent = open(os.path.join(rtl_folder, top + ".sv")).read()
    match = re.search(r"\b(\w+)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?%s\s*\((.*?)\);" % re.escape(instance), parent, re.S)
    if not match:
        raise ValueError("instance %s of the isolation signal %s is not in %s.sv" % (instance, signal, top))
    connection = re.search(r"\.%s\s*\(\s*([\w\[\]]+)\s*\)" % re.escape(port), match.group(2))
    if connection:
        aliases.add(connection.group(1))
    child = os.path.join(rtl_folder, match.group(1) + ".sv")
    if os.path.exists(child):
        for left, right in re.findall(r"^\s*assign\s+(\w+)\s*=\s*(\w+)\s*;", open(child).read(), re.M):
            if left == port:
                aliases.add("%s/%s" % (instance, right))
            elif right == port:
                aliases.add("%s/%s" % (instance, left))
    return aliases


def trace_enable(netlist, net, aliases):
    """Follow an enable back through buffers and inverters to a net of the isolation signal.

    Returns the name found (or None), the inversion, and the last driver and net reached.
    """
    inverted = 0
    seen = set()
    while True:
        names = netlist.names(net)
        if names & aliases:
            return sorted(names & aliases)[0], inverted, None, net
        root = netlist.find(net)
        if root in seen:
            return None, inverted, "a loop at %s" % net, net
        seen.add(root)
        drivers = netlist.driver(net)
        if len(drivers) != 1:
            return None, inverted, "%d drivers on %s" % (len(drivers), net), net
        instance, pin = drivers[0]
        if instance == "PIN":
            return None, inverted, "PIN", net
        cell = netlist.instances[instance]["cell"]
        if BUFFERS.match(cell) or INVERTERS.match(cell):
            inverted ^= bool(INVERTERS.match(cell))
            net = netlist.instances[instance]["pins"].get("A")
            if net is None:
                return None, inverted, instance, net
            continue
        return None, inverted, instance, net


def fanout(netlist, net):
    """Loads behind a net, through buffers and inverters."""
    found = []
    queue = [net]
    seen = {netlist.find(net)}
    while queue:
        current = queue.pop()
        for instance, pin in netlist.connections[netlist.find(current)]:
            if netlist.direction(instance, pin) == "OUTPUT":
                continue
            cell = netlist.instances[instance]["cell"] if instance != "PIN" else ""
            if BUFFERS.match(cell) or INVERTERS.match(cell):
                following = netlist.instances[instance]["pins"].get("Y")
                if following is not None and netlist.find(following) not in seen:
                    seen.add(netlist.find(following))
                    queue.append(following)
            else:
                found.append((instance, pin))
    return found


def read_supplies(path):
    """Return the supply net of each (instance pattern, pin) listed in the DEF's special nets."""
    text = open(path).read()
    supplies = []
    for item in sections(text, "SPECIALNETS"):
        name = re.match(r"-\s+(\S+)", item).group(1)
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0]):
            if instance != "PIN":
                supplies.append((instance.replace("\\", ""), pin, name))
    components = {}
    for item in sections(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)", item)
        components[match.group(1).replace("\\", "")] = match.group(2)
    return supplies, components


def supply_of(supplies, exact, instance, pin):
    if (instance, pin) in exact:
        return exact[(instance, pin)]
    nets = {net for pattern, supply_pin, net in supplies
            if supply_pin == pin and "*" in pattern and fnmatch.fnmatchcase(instance, pattern)}
    return "/".join(sorted(nets)) if nets else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF of the same stage")
    parser.add_argument("--upf", required=True)
    parser.add_argument("--tile-lef", required=True, help="the tile's abstract")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, repeatable")
    parser.add_argument("--rtl", default="rtl", help="RTL folder, for the isolation signal's connections")
    parser.add_argument("--top", default="pqs_top")
    parser.add_argument("--tile", default="pqs_tile")
    arguments = parser.parse_args()

    report = Report()
    for path in [arguments.netlist, arguments.def_file, arguments.upf, arguments.tile_lef] + arguments.lef:
        if not os.path.exists(path):
            report.check(False, "missing input %s" % path)
    if report.failures:
        print("Clamp check failed: %d" % report.failures)
        sys.exit(1)

    lefs = arguments.lef
    if not lefs:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]

    # Read the power intent
    print("Reading %s" % arguments.upf, flush=True)
    upf = read_upf(arguments.upf)
    always_on = [name for name, domain in upf["domains"].items() if not switchable(upf, domain["power"])]
    switched = [name for name, domain in upf["domains"].items() if switchable(upf, domain["power"])]
    report.check(len(always_on) == 1 and upf["domains"][always_on[0]]["scope"],
                 "always-on domain %s holds the top's scope" % "/".join(always_on))
    report.check(bool(switched), "switched domains: %s" % ("/".join(switched) or "none"))
    top_domain = upf["domains"][always_on[0]] if always_on else {"power": None, "ground": None}
    elements = {element: name for name in switched for element in upf["domains"][name]["elements"]}

    # Read the netlist
    print("Reading %s" % arguments.tile_lef, flush=True)
    cells = read_lef_pins(lefs + [arguments.tile_lef])
    if arguments.tile not in cells:
        report.check(False, "%s has no macro %s" % (arguments.tile_lef, arguments.tile))
        sys.exit(1)
    outputs = sorted(pin for pin, record in cells[arguments.tile]["pins"].items()
                     if record["direction"] == "OUTPUT" and record["use"] == "SIGNAL")
    print("Reading %s" % arguments.netlist, flush=True)
    netlist = Netlist(arguments.netlist, arguments.top, cells)
    tiles = sorted(name for name, record in netlist.instances.items() if record["cell"] == arguments.tile)
    report.check(set(tiles) == set(elements),
                 "tile instances %s, switched elements %s" % (" ".join(tiles), " ".join(sorted(elements))))
    print("Reading %s" % arguments.def_file, flush=True)
    supplies, components = read_supplies(arguments.def_file)
    exact = {(instance, pin): net for instance, pin, net in supplies if "*" not in instance}

    # Check each tile's outputs and clamps
    for tile in tiles:
        if tile not in elements:
            continue
        index = re.search(r"(\d+)$", tile).group(1)
        bank = "u_clamp_%s/" % index
        strategies = [(name, strategy) for name, strategy in upf["strategies"].items()
                      if strategy["domain"] == elements[tile] and strategy["elements"] and tile in strategy["elements"]]
        if not strategies:
            strategies = [(name, strategy) for name, strategy in upf["strategies"].items()
                          if strategy["domain"] == elements[tile] and not strategy["elements"]]
        if len(strategies) != 1:
            report.check(False, "%s: %d isolation strategies apply" % (tile, len(strategies)))
            continue
        name, strategy = strategies[0]
        lib_cells = upf["cells"].get(name, [])
        wanted_parity = 0 if strategy["sense"] == "low" else 1
        rules = [strategy["applies_to"] in ("outputs", "both"), strategy["clamp_value"] == "0",
                 strategy["location"] == "parent", strategy["power"] == top_domain["power"],
                 strategy["ground"] == top_domain["ground"], bool(lib_cells),
                 all(AND_GATES.match(cell) for cell in lib_cells)]
        report.check(all(rules),
                     "%s: strategy %s on outputs, clamp %s, in the %s, on %s/%s, cells %s, signal %s active %s"
                     % (tile, name, strategy["clamp_value"], strategy["location"], strategy["power"],
                        strategy["ground"], "/".join(lib_cells) or "none", strategy["signal"], strategy["sense"]))
        aliases = signal_aliases(strategy["signal"], arguments.rtl, arguments.top)
        signal_instance = strategy["signal"].rsplit("/", 1)[0] if "/" in strategy["signal"] else None
        hierarchy = {}

        problems = []
        sources = defaultdict(int)
        for pin in outputs:
            net = netlist.instances[tile]["pins"].get(pin)
            if net is None:
                problems.append("%s/%s drives nothing" % (tile, pin))
                continue
            loads = [connection for connection in netlist.connections[netlist.find(net)] if connection != (tile, pin)]
            if len(loads) != 1:
                problems.append("%s/%s drives %d loads: %s" % (tile, pin, len(loads),
                                                              ", ".join("%s/%s" % load for load in loads[:4])))
                continue
            clamp, clamp_pin = loads[0]
            if clamp == "PIN":
                problems.append("%s/%s drives the top port %s unclamped" % (tile, pin, clamp_pin))
                continue
            cell = netlist.instances[clamp]["cell"]
            if cell not in lib_cells or not clamp.startswith(bank):
                problems.append("%s/%s drives %s (%s), not a clamp of %s" % (tile, pin, clamp, cell, bank.rstrip("/")))
                continue
            if any(clamp.startswith(element + "/") for element in elements):
                problems.append("clamp %s of %s/%s is in a switched domain" % (clamp, tile, pin))
            supply = [supply_of(supplies, exact, clamp, lef_pin) for lef_pin, record in cells[cell]["pins"].items()
                      if record["use"] in ("POWER", "GROUND")]
            if sorted(filter(None, supply)) != sorted([top_domain["power"], top_domain["ground"]]) or None in supply:
                problems.append("clamp %s of %s/%s is on %s" % (clamp, tile, pin, "/".join(map(str, supply))))
            others = [other for other in cells[cell]["pins"] if other != clamp_pin
                      and cells[cell]["pins"][other]["direction"] == "INPUT" and cells[cell]["pins"][other]["use"] == "SIGNAL"]
            enable = netlist.instances[clamp]["pins"].get(others[0]) if len(others) == 1 else None
            if enable is None:
                problems.append("clamp %s of %s/%s has no enable" % (clamp, tile, pin))
                continue
            found, parity, stop, source = trace_enable(netlist, enable, aliases)
            if found is None and stop in hierarchy:
                found = hierarchy[stop]
            elif found is None and signal_instance and stop not in ("PIN", None) and stop.startswith(signal_instance + "/"):
                # Accept the signal's own instance when synthesis has dropped the name, but only
                # for a driver whose whole tree ends on this bank's clamp enables.
                sinks = fanout(netlist, source)
                foreign = [sink for sink in sinks if not sink[0].startswith(bank)
                           or netlist.instances[sink[0]]["cell"] not in lib_cells]
                if not foreign:
                    found = hierarchy[stop] = "%s (%s, by hierarchy, %d loads)" % (strategy["signal"], stop, len(sinks))
                else:
                    hierarchy[stop] = None
                    problems.append("enable of %s (%s/%s) comes from %s, which also drives %s"
                                    % (clamp, tile, pin, stop, ", ".join("%s/%s" % sink for sink in foreign[:3])))
                    continue
            if found is None:
                described = "the top port of net %s" % source if stop == "PIN" else "%s (%s)" % (
                    stop, netlist.instances[stop]["cell"]) if stop in netlist.instances else stop
                problems.append("enable of %s (%s/%s) comes from %s, not %s" % (clamp, tile, pin, described, strategy["signal"]))
            elif parity != wanted_parity:
                problems.append("enable of %s (%s/%s) is %s inverted" % (clamp, tile, pin, found))
            else:
                sources[found] += 1
        for problem in problems[:12]:
            print("  " + problem)
        if len(problems) > 12:
            print("  and %d more" % (len(problems) - 12))
        banked = sum(1 for name in netlist.instances if name.startswith(bank))
        report.check(not problems,
                     "%s: %d outputs, %d faults; %d clamp cells in %s, enabled by %s"
                     % (tile, len(outputs), len(problems), banked, bank.rstrip("/"),
                        ", ".join("%s (%d)" % item for item in sorted(sources.items())) or "nothing traced"))

    # Check which supply each cell of the DEF is on
    print("Checking the supply of every cell", flush=True)
    wrong = defaultdict(set)
    for instance, cell in sorted(components.items()):
        domain = upf["domains"][elements[instance]] if instance in elements else top_domain
        for lef_pin, record in cells.get(cell, {}).get("pins", {}).items():
            if record["use"] not in ("POWER", "GROUND"):
                continue
            wanted = domain["power"] if record["use"] == "POWER" else domain["ground"]
            found = supply_of(supplies, exact, instance, lef_pin)
            if found != wanted:
                wrong[(lef_pin, found or "no net", wanted)].add(instance)
    for (lef_pin, found, wanted), instances in sorted(wrong.items()):
        examples = sorted(instances)[:3]
        print("  %d cells with %s on %s, not %s: %s" % (len(instances), lef_pin, found, wanted,
                                                       ", ".join("%s (%s)" % (name, components[name]) for name in examples)))
    report.check(not wrong, "%d of %d cells have a supply pin off their domain's net"
                 % (len(set().union(*wrong.values())) if wrong else 0, len(components)))

    if report.failures:
        print("Clamp check failed: %d" % report.failures)
        sys.exit(1)
    print("Clamp check passed")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, KeyError, IndexError) as error:
        print("FAIL the check could not run: %s: %s" % (type(error).__name__, error))
        sys.exit(1)
