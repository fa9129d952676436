"""Gate netlist reader and scan chain tracer"""

import os
import re
from collections import defaultdict

TOKEN = re.compile(
    r"(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{}.,;:=#])"
    r"|(?P<space>\s+)",
    re.S,
)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
SCAN_FLOP = re.compile(r"^SDF")
REGISTER = re.compile(r"^(SDF|DFF)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(CK)?INV")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_([A-Z]+)$")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("comment", "space"):
            continue
        value = match.group()
        yield kind, value, match.start(), match.end()
    if position != len(text):
        raise NetlistError(f"unreadable text at offset {position}")


def constant_bits(value):
    width, rest = value.split("'")
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "")
    width = int(width)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif base == "d":
        bits = format(int(digits), "b")
    else:
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else (None, None, None, None)

    def take(self, expected=None):
        item = self.peek()
        if item[0] is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and item[1] != expected:
            raise NetlistError(f"expected {expected!r}, found {item[1]!r} at offset {item[2]}")
        self.index += 1
        return item

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass


def read_range(reader):
    reader.take("[")
    high = int(reader.take()[1])
    reader.take(":")
    low = int(reader.take()[1])
    reader.take("]")
    return high, low


def bit_name(base, bit):
    """A bus bit as written in the netlist. An escaped base ends at a space."""
    return f"{base} [{bit}]" if base.startswith("\\") else f"{base}[{bit}]"


def expand(name, ranges):
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [bit_name(name, bit) for bit in range(high, low + step, step)]
    return [name]


def instance_name(value):
    return value[1:] if value.startswith("\\") else value


def read_expression(reader, ranges):
    kind, value, _, _ = reader.peek()
    if value == "{":
        reader.take()
        bits = []
        while True:
            bits.extend(read_expression(reader, ranges))
            if reader.take()[1] == "}":
                return bits
    reader.take()
    if kind == "number":
        return constant_bits(value) if "'" in value else constant_bits(f"32'd{value}")
    if reader.peek()[1] == "[":
        reader.take()
        high = int(reader.take()[1])
        if reader.peek()[1] == ":":
            reader.take()
            low = int(reader.take()[1])
            reader.take("]")
            step = -1 if high >= low else 1
            return [bit_name(value, bit) for bit in range(high, low + step, step)]
        reader.take("]")
        return [bit_name(value, high)]
    return expand(value, ranges)


def parse(text):
    reader = Reader(text)
    modules = {}
    while reader.peek()[0] is not None:
        kind, value, _, _ = reader.take()
        if value != "module":
            raise NetlistError(f"expected module, found {value!r}")
        module = Module(instance_name(reader.take()[1]))
        if reader.peek()[1] == "(":
            reader.take()
            while reader.peek()[1] != ")":
                _, port, _, _ = reader.take()
                if port != ",":
                    module.ports.append(port)
            reader.take(")")
        reader.take(";")
        while True:
            kind, value, start, _ = reader.take()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                span = read_range(reader) if reader.peek()[1] == "[" else None
                while True:
                    _, name, _, _ = reader.take()
                    if span:
                        module.ranges[name] = span
                    if value in ("input", "output", "inout"):
                        module.directions[name] = value
                    if reader.take()[1] == ";":
                        break
                continue
            if value == "assign":
                left = read_expression(reader, module.ranges)
                reader.take("=")
                right = read_expression(reader, module.ranges)
                reader.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} at offset {start}")
                module.assigns.extend(zip(left, right))
                continue
            if kind not in ("name", "escaped"):
                raise NetlistError(f"unexpected {value!r} at offset {start}")
            cell = instance_name(value)
            if reader.peek()[1] == "#":
                reader.take()
                reader.take("(")
                depth = 1
                while depth:
                    symbol = reader.take()[1]
                    depth += {"(": 1, ")": -1}.get(symbol, 0)
            name = instance_name(reader.take()[1])
            reader.take("(")
            pins = {}
            while reader.peek()[1] != ")":
                if reader.peek()[1] == ",":
                    reader.take()
                    continue
                reader.take(".")
                pin = reader.take()[1]
                reader.take("(")
                pins[pin] = [] if reader.peek()[1] == ")" else read_expression(reader, module.ranges)
                reader.take(")")
            reader.take(")")
            _, _, _, end = reader.take(";")
            module.instances.append(Instance(cell, name, pins, start, end))
        modules[module.name] = module
    return modules


def read_netlist(path, top=None):
    with open(path) as handle:
        modules = parse(handle.read())
    if top is None:
        if len(modules) != 1:
            raise NetlistError(f"{path}: {len(modules)} modules, name the top")
        top = next(iter(modules))
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    return modules[top]


def cell_outputs(model_files):
    """Output pins of every cell of the Verilog models."""
    outputs = {}
    for path in model_files:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    name = match.group(1)
                    outputs[name] = set()
                    continue
                match = re.match(r"\s*output\s+(.*);", line)
                if match and name:
                    outputs[name].update(pin.strip() for pin in match.group(1).split(","))
    return outputs


def flavour_outputs(outputs, flavour):
    return {CELL_SUFFIX.sub(f"_ASAP7_75t_{flavour}", cell): pins for cell, pins in outputs.items()}


def sv_net(net):
    """A net as written in a hierarchical reference or a connection."""
    if net.startswith("\\") and " [" not in net:
        return net + " "
    return net


def sv_instance(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def register_count(path, top):
    """Registers of a netlist, through its hierarchy."""
    with open(path) as handle:
        modules = parse(handle.read())
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")

    def count(name):
        total = 0
        for instance in modules[name].instances:
            if instance.cell in modules:
                total += count(instance.cell)
            elif REGISTER.match(instance.cell):
                total += 1
        return total

    return count(top)


class Design:
    """One level's netlist with its drivers, for tracing."""

    def __init__(self, path, outputs, blocks=None):
        self.path = path
        self.module = read_netlist(path)
        self.blocks = blocks or {}
        self.output_ports = {port for port in self.module.ports if self.module.directions.get(port) == "output"}
        self.driver = {}
        self.readers = defaultdict(list)
        for port in self.module.ports:
            if self.module.directions.get(port) == "input":
                for bit in expand(port, self.module.ranges):
                    self.driver[bit] = ("port", bit)
        for left, right in self.module.assigns:
            self.driver[left] = ("assign", right)
        for index, instance in enumerate(self.module.instances):
            if instance.cell in self.blocks:
                pins = self.blocks[instance.cell].output_ports
            elif instance.cell in outputs:
                pins = outputs[instance.cell]
            else:
                raise NetlistError(f"{path}: no model of cell {instance.cell} ({instance.name})")
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    if pin in pins:
                        if bit in self.driver and not bit.startswith("1'b"):
                            raise NetlistError(f"{path}: net {bit} has two drivers")
                        self.driver[bit] = ("pin", index, pin_bit)
                    else:
                        self.readers[bit].append((index, pin_bit))

    def pin_net(self, instance, pin_bit):
        match = re.match(r"^(\w+)\[(\d+)\]$", pin_bit)
        if match and match.group(1) in instance.pins:
            bits = instance.pins[match.group(1)]
            return bits[len(bits) - 1 - int(match.group(2))]
        bits = instance.pins.get(pin_bit)
        if not bits:
            raise NetlistError(f"{self.path}: {instance.name} has no connection on {pin_bit}")
        return bits[0]

    def scan_flops(self):
        return [instance for instance in self.module.instances if SCAN_FLOP.match(instance.cell)]

    def trace(self, output_bit):
        """Follow a chain back from an output port bit to an input port bit.

        Returns the hops from scan_in to scan_out. Each hop is a tuple of kind, instance index,
        the pin that the chain enters by and the net on that pin.
        """
        hops = []
        net = output_bit
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"{output_bit}: the chain loops at net {net}")
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                raise NetlistError(f"{output_bit}: net {net} has no driver")
            if source[0] == "port":
                hops.reverse()
                return source[1], hops
            if source[0] == "assign":
                net = source[1]
                continue
            _, index, pin = source
            instance = self.module.instances[index]
            cell = instance.cell
            if SCAN_FLOP.match(cell):
                step = ("flop", index, "SI")
            elif cell in self.blocks:
                match = re.match(r"^scan_out\[(\d+)\]$", pin)
                if not match:
                    raise NetlistError(f"{output_bit}: reaches {cell} {instance.name} at {pin}")
                step = ("block", index, f"scan_in[{match.group(1)}]")
            elif BUFFER.match(cell):
                step = ("buffer", index, "A")
            elif INVERTER.match(cell):
                step = ("inverter", index, "A")
            elif cell.startswith("AND2") and "u_clamp" in instance.name:
                step = ("clamp", index, "A")
            else:
                raise NetlistError(f"{output_bit}: unexpected cell {cell} ({instance.name}) on the chain")
            net_in = self.pin_net(instance, step[2])
            hops.append(step + (net_in, net))
            net = net_in


class Chain:
    def __init__(self, number, start, end, flops, inverts, hops, blocks):
        self.number = number
        self.start = start
        self.end = end
        self.flops = flops
        self.inverts = inverts
        self.hops = hops
        self.blocks = blocks


class ScanDesign(Design):
    """A level whose chains run from scan_in[k] to scan_out[k]."""

    def __init__(self, path, outputs, blocks=None):
        super().__init__(path, outputs, blocks)
        self.chains = []
        width = self.module.ranges.get("scan_out", (0, 0))[0] + 1
        for number in range(width):
            start, hops = self.trace(f"scan_out[{number}]")
            flops = 0
            inverts = False
            blocks = []
            for kind, index, pin, _, _ in hops:
                instance = self.module.instances[index]
                if kind == "flop":
                    flops += 1
                    inverts = not inverts
                elif kind == "inverter":
                    inverts = not inverts
                elif kind == "block":
                    block = self.blocks[instance.cell]
                    chain = int(re.search(r"\[(\d+)\]", pin).group(1))
                    flops += block.chains[chain].flops
                    inverts ^= block.chains[chain].inverts
                    blocks.append((instance.name, chain))
            self.chains.append(Chain(number, start, f"scan_out[{number}]", flops, inverts, hops, blocks))

    def flops_on_chains(self):
        names = []
        for chain in self.chains:
            names.extend(self.module.instances[index].name for kind, index, _, _, _ in chain.hops if kind == "flop")
        return names


def model_files(flow_home):
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    files = sorted(
        os.path.join(folder, name)
        for name in os.listdir(folder)
        if name.startswith("asap7sc7p5t_") and name.endswith(".v")
    )
    if not files:
        raise NetlistError(f"no cell models in {folder}")
    return files


def write_flavour_models(files, flavour, folder):
    """Copies of the RVT models renamed to another flavour, for run time only."""
    os.makedirs(folder, exist_ok=True)
    written = []
    for path in files:
        with open(path) as handle:
            text = handle.read()
        target = os.path.join(folder, os.path.basename(path).replace("_RVT_", f"_{flavour}VT_"))
        with open(target, "w") as handle:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        written.append(target)
    return written


def flavours(paths):
    found = set()
    for path in paths:
        with open(path) as handle:
            for match in re.finditer(r"_ASAP7_75t_([A-Z]+)\b", handle.read()):
                found.add(match.group(1))
    return found
