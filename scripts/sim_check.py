#!/usr/bin/env python3
"""Scan shift, unknown-state and power-down simulations"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_netlist as netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCHES = os.path.join(ROOT, "tests", "sim")
CHAIN_LIMIT = 1500
TILES = 8
RUN_SECONDS = 600


class CheckError(Exception):
    pass


def say(message):
    print(message, flush=True)


# Inputs

def snapshot(path, folder):
    """Copy an input into the run folder, since the layout flow may rewrite it meanwhile."""
    if not path or not os.path.isfile(path):
        raise CheckError(f"missing input: {path}")
    os.makedirs(folder, exist_ok=True)
    target = os.path.join(folder, os.path.basename(path))
    shutil.copyfile(path, target)
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
    say(f"input {path} ({os.path.getsize(path)} bytes, written {stamp})")
    return target


def cell_models(build, netlists):
    """Kit models of every flavour that the netlists use, the RVT ones read in place."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the cell models cannot be found")
    files = netlist.model_files(flow_home)
    outputs = netlist.cell_outputs(files)
    models = list(files)
    for flavour in sorted(netlist.flavours(netlists) - {"R"}):
        models.extend(netlist.write_flavour_models(files, flavour, os.path.join(build, "cells", flavour)))
        outputs.update(netlist.flavour_outputs(netlist.cell_outputs(files), flavour))
    return models, outputs


def write_file_list(path, sources, include_folders):
    with open(path, "w") as handle:
        for folder in include_folders:
            handle.write(f"+incdir+{folder}\n")
        for source in sources:
            handle.write(source + "\n")


# Simulator runs

def simulate(template, folder, sources, include_folders, bench, final, plusargs=(), seed=1, label="",
             variable="SIMULATE"):
    """Run one bench and judge it from its exit status and log."""
    if not template:
        raise CheckError(f"no simulator command: {variable} is not set by the tool include")
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, f"{label or bench}.f")
    write_file_list(file_list, sources, include_folders)
    command = shlex.split(template.format(files=file_list, top=bench, seed=seed)) + list(plusargs)
    log_path = os.path.join(folder, f"{label or bench}.log")
    say(f"simulating {bench} {' '.join(plusargs)}".rstrip())
    start = time.time()
    lines = []
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        process = subprocess.Popen(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(RUN_SECONDS, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            line = line.rstrip()
            lines.append(line)
            if line and not line.startswith("       Time:"):
                say("  " + line)
        status = process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    seconds = time.time() - start
    problems = []
    if timed_out:
        problems.append(f"stopped after {RUN_SECONDS} s")
    if status != 0:
        problems.append(f"exit status {status}")
    ending = [line for line in lines if line.strip()]
    if not ending or ending[-1].strip() != f"{final} PASS":
        problems.append(f"last line is not '{final} PASS'")
    if any(re.match(r"^\s*(ERROR|FATAL|%Error|Error)", line) for line in lines):
        problems.append("errors in the log")
    say(f"{'passed' if not problems else 'failed'} in {seconds:.0f} s: {log_path}")
    return problems, lines


# Bad cases

def read_case(path):
    if not path:
        return None
    with open(path) as handle:
        case = json.load(handle)
    say(f"bad case {os.path.basename(path)}: {case['edit']}")
    return case


def connect(text, instance, pin, net):
    """Reconnect one pin of an instance, in the instance's own text."""
    body = text[instance.start:instance.end]
    connection = f".{pin}({netlist.sv_net(net)})"
    changed, count = re.subn(rf"\.{pin}\s*\([^()]*\)", lambda match: connection, body)
    if count != 1:
        raise CheckError(f"case: pin {pin} of {instance.name} not found")
    return text[:instance.start] + changed + text[instance.end:]


def edit_netlist(path, case, outputs, blocks=None):
    """Apply a bad case to the copy of a netlist."""
    with open(path) as handle:
        text = handle.read()
    if case["edit"] in ("remove_flop", "tie_scan_enable"):
        design = netlist.ScanDesign(path, outputs, blocks)
        chain = design.chains[case["chain"]]
        flop_hops = [index for index, hop in enumerate(chain.hops) if hop[0] == "flop"]
        position = flop_hops[case["position"] - 1]
        _, flop_index, _, net_in, _ = chain.hops[position]
        flop = design.module.instances[flop_index]
        if case["edit"] == "tie_scan_enable":
            text = connect(text, flop, "SE", "1'b0")
            say(f"case: SE of {flop.name}, flop {case['position']} of chain {case['chain']}, tied low")
        else:
            _, next_index, next_pin, _, _ = chain.hops[position + 1]
            following = design.module.instances[next_index]
            text = connect(text, following, next_pin, net_in)
            text = text[:flop.start] + text[flop.end:]
            say(f"case: {flop.name}, flop {case['position']} of chain {case['chain']}, removed and bridged")

    elif case["edit"] == "bypass_clamp":
        design = netlist.Design(path, outputs, blocks)
        tile = next(instance for instance in design.module.instances if instance.name == f"u_tile_{case['tile']}")
        source = tile.pins[case["pin"]][0]
        clamps = [design.module.instances[index] for index, pin in design.readers[source]
                  if f"u_clamp_{case['tile']}" in design.module.instances[index].name]
        if len(clamps) != 1:
            raise CheckError(f"case: no single clamp reads {case['pin']} of u_tile_{case['tile']}")
        clamp = clamps[0]
        output = clamp.pins["Y"][0]
        buffer = f"BUFx2_ASAP7_75t_R {netlist.sv_instance(clamp.name)} (.A({netlist.sv_net(source)}), " \
                 f".Y({netlist.sv_net(output)}));"
        text = text[:clamp.start] + buffer + text[clamp.end:]
        say(f"case: clamp {clamp.name} on {case['pin']} of u_tile_{case['tile']} replaced by a buffer")

    else:
        raise CheckError(f"case: unknown edit {case['edit']}")

    with open(path, "w") as handle:
        handle.write(text)


def edit_rtl(folder, case, source=None):
    """Copy the RTL and apply a bad case to one file of the copy."""
    target = os.path.join(folder, "rtl")
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source or os.path.join(ROOT, "rtl"), target)
    path = os.path.join(target, os.path.basename(case["file"]))
    with open(path) as handle:
        text = handle.read()
    if text.count(case["old"]) != 1:
        raise CheckError(f"case: the text to replace occurs {text.count(case['old'])} times in {case['file']}")
    with open(path, "w") as handle:
        handle.write(text.replace(case["old"], case["new"]))
    say(f"case: {case['file']} edited in a copy")
    return target


def rtl_sources(folder=None):
    folder = folder or os.path.join(ROOT, "rtl")
    sources = sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".sv"))
    if not sources:
        raise CheckError(f"no RTL in {folder}")
    return sources + [os.path.join(ROOT, "tb", "cells", "asap7_cells.sv")]


# Scan shift

def describe_chains(design):
    for chain in design.chains:
        through = "".join(f", through {name} chain {number}" for name, number in chain.blocks)
        say(f"chain {chain.number}: {chain.start} to {chain.end}, {chain.flops} flops, "
            f"{'inverting' if chain.inverts else 'true'}{through}")


def check_chains(design, registers, level):
    """Static checks of the traced chains; returns the faults."""
    faults = []
    on_chains = design.flops_on_chains()
    flops = {instance.name for instance in design.scan_flops()}
    if len(on_chains) != len(set(on_chains)):
        faults.append(f"{level}: a flop lies on two chains")
    missing = sorted(flops - set(on_chains))
    if missing:
        faults.append(f"{level}: {len(missing)} scan flops on no chain, first {missing[0]}")
    if registers is not None and len(flops) != registers:
        faults.append(f"{level}: {len(flops)} scan flops in the netlist, the synthesized netlist has {registers} registers")
    for chain in design.chains:
        own = sum(1 for hop in chain.hops if hop[0] == "flop")
        if own > CHAIN_LIMIT:
            faults.append(f"{level}: chain {chain.number} holds {own} flops, over {CHAIN_LIMIT}")
    say(f"{level}: {len(on_chains)} of {len(flops)} scan flops on {len(design.chains)} chains"
        + (f", synthesis has {registers} registers" if registers is not None else ""))
    return faults


def write_chain_header(path, design):
    lengths = ", ".join(str(chain.flops) for chain in design.chains)
    inverts = ", ".join("1'b1" if chain.inverts else "1'b0" for chain in design.chains)
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/sim_check.py from the traced netlist\n\n")
        handle.write(f"  localparam int CHAINS = {len(design.chains)};\n")
        handle.write(f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"  localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n")


def clamp_enables(design):
    """The enable nets of each tile's clamp bank, in tile order."""
    per_tile = []
    for tile in range(TILES):
        nets = []
        for instance in design.module.instances:
            if instance.name.startswith(f"u_clamp_{tile}/") and instance.cell.startswith("AND2"):
                net = instance.pins["B"][0]
                if net not in nets:
                    nets.append(net)
        if not nets:
            raise CheckError(f"no clamp cells of u_tile_{tile} found")
        per_tile.append(nets)
    width = max(len(nets) for nets in per_tile)
    padded = [nets + [nets[0]] * (width - len(nets)) for nets in per_tile]
    return width, padded


def clamp_header(design):
    width, per_tile = clamp_enables(design)
    references = ", ".join(f"dut.{netlist.sv_net(net)}" for nets in reversed(per_tile) for net in reversed(nets))
    return (f"  localparam int CLAMP_NETS_PER_TILE = {width};\n"
            f"  localparam int CLAMP_NETS = {width * TILES};\n"
            f"  wire [CLAMP_NETS-1:0] clamp_enable = {{{references}}};\n")


def control_flop_header(design):
    """The flops behind pwr_req, the clamp enables and the tile clocks and resets."""
    pattern = re.compile(r"^u_power_ctrl/(pwr_req_q|iso_q|tile_clock|tile_reset)\$|"
                         r"^u_notch_\d/(clamp_open|clock_on|reset_hold)\$")
    flops = [flop for flop in design.scan_flops() if pattern.match(flop.name)]
    if len(flops) != 4 + 3 * TILES:
        raise CheckError(f"{len(flops)} power-control flops found by name, expected {4 + 3 * TILES}")
    references = ", ".join(f"dut.{netlist.sv_instance(flop.name)}.QN" for flop in reversed(flops))
    names = ", ".join(json.dumps(flop.name) for flop in flops)
    return (f"  localparam int CONTROL_FLOPS = {len(flops)};\n"
            f"  wire [CONTROL_FLOPS-1:0] control_flop = {{{references}}};\n"
            f"  string control_flop_names [CONTROL_FLOPS] = '{{{names}}};\n")


def core_reset_header(design):
    """The core reset synchronizer's output flop, which the tile resets follow in test mode after the ECO."""
    flops = [flop for flop in design.scan_flops() if flop.name.startswith("u_core_reset_sync.")
             and flop.name.endswith("u_sync_stage2")]
    if len(flops) != 1:
        raise CheckError(f"{len(flops)} core reset synchronizer output flops found by name, expected 1")
    return f"  wire core_reset_n = dut.{netlist.sv_instance(flops[0].name)}.QN;\n"


def tile_design(path, outputs):
    design = netlist.ScanDesign(path, outputs)
    if len(design.chains) != 4:
        raise CheckError(f"{path}: {len(design.chains)} scan outputs, the tile has 4")
    return design


def run_scan(arguments):
    folder = os.path.join(arguments.build, "scan", arguments.name)
    shutil.rmtree(folder, ignore_errors=True)
    inputs = os.path.join(folder, "in")
    case = read_case(arguments.case)
    tile_path = snapshot(arguments.tile_netlist, inputs)
    paths = [tile_path]
    if arguments.level == "top":
        top_path = snapshot(arguments.netlist, inputs)
        paths.append(top_path)
    models, outputs = cell_models(arguments.build, paths)
    if case:
        edit_netlist(top_path if arguments.level == "top" and case.get("level") == "top" else tile_path, case,
                     outputs)

    # Trace every chain
    faults = []
    tile = tile_design(tile_path, outputs)
    tile_registers = netlist.register_count(arguments.tile_registers, "pqs_tile") if arguments.tile_registers else None
    if arguments.level == "tile":
        describe_chains(tile)
    faults += check_chains(tile, tile_registers, "pqs_tile")
    design = tile
    if arguments.level == "top":
        design = netlist.ScanDesign(top_path, outputs, {"pqs_tile": tile})
        describe_chains(design)
        top_registers = netlist.register_count(arguments.registers, "pqs_top") if arguments.registers else None
        faults += check_chains(design, top_registers, "pqs_top")
        blocks = [instance.name for instance in design.module.instances if instance.cell == "pqs_tile"]
        if sorted(blocks) != [f"u_tile_{tile_number}" for tile_number in range(TILES)]:
            faults.append(f"pqs_top: tile instances {blocks}")

    write_chain_header(os.path.join(folder, "scan_chains.svh"), design)
    if arguments.level == "top":
        with open(os.path.join(folder, "scan_top_nets.svh"), "w") as handle:
            handle.write("// Generated by scripts/sim_check.py from the netlist\n\n")
            handle.write(clamp_header(design))
            handle.write(control_flop_header(design))
            handle.write(core_reset_header(design))

    bench = f"scan_{arguments.level}_tb"
    plusargs = ["+tile_resets_from_core"] if arguments.tile_resets == "core" else []
    problems, lines = simulate(arguments.simulate, folder, [os.path.join(BENCHES, f"{bench}.sv")] + paths + models,
                               [folder, BENCHES], bench, "SCAN", plusargs, seed=arguments.seed)
    passed = sum(1 for line in lines if re.match(r"^PASS chain \d+:", line))
    if passed != len(design.chains):
        problems.append(f"{passed} of {len(design.chains)} chains passed the shift")
    for fault in faults:
        say(f"FAIL {fault}")
    for problem in problems:
        say(f"FAIL simulation: {problem}")
    return not faults and not problems


# Unknown state after reset

def run_xcheck(arguments):
    folder = os.path.join(arguments.build, "xcheck", arguments.name)
    shutil.rmtree(folder, ignore_errors=True)
    inputs = os.path.join(folder, "in")
    case = read_case(arguments.case)
    if arguments.netlist:
        paths = [snapshot(arguments.netlist, inputs)]
        if arguments.level == "top":
            paths.append(snapshot(arguments.tile_netlist, inputs))
        models, outputs = cell_models(arguments.build, paths)
        if case:
            edit_netlist(paths[0], case, outputs)
        sources = paths + models
    else:
        rtl = edit_rtl(folder, case, arguments.rtl) if case else arguments.rtl
        sources = rtl_sources(rtl)
        say(f"sources: RTL{' (edited copy)' if case else ''} in {os.path.dirname(sources[0])}"
            " with the project's models of its kit cells")

    bench = f"xcheck_{arguments.level}_tb"
    orders = [[]] if arguments.level == "tile" else [[], ["+fabric_first"]]
    failures = []
    for plusargs in orders:
        label = bench + ("_fabric_first" if plusargs else "")
        problems, _ = simulate(arguments.simulate, folder, [os.path.join(BENCHES, f"{bench}.sv")] + sources,
                               [BENCHES], bench, "XCHECK", plusargs, arguments.seed, label)
        failures += [f"{label}: {problem}" for problem in problems]
    for failure in failures:
        say(f"FAIL simulation: {failure}")
    return not failures


# Power-down and restart

def force_lines(top, tile):
    """Force and release of every tile output, and the scan loads of the tile state."""
    outputs = [port for port in tile.module.ports if tile.module.directions.get(port) == "output"]
    if not outputs:
        raise CheckError("the tile netlist has no outputs")
    enable_readers = tile.readers.get("scan_en", [])
    if len(enable_readers) != 1 or not netlist.BUFFER.match(tile.module.instances[enable_readers[0][0]].cell):
        raise CheckError("the tile's scan_en does not feed a single buffer, so its chains cannot be loaded alone")
    enable_net = tile.module.instances[enable_readers[0][0]].pins["Y"][0]

    # Check that the tile's clock and scan inputs reach nothing else at the top, since the loads
    # below would otherwise clock or shift top flops too
    blocks = {instance.name: instance for instance in top.module.instances if instance.cell == "pqs_tile"}
    for name, instance in blocks.items():
        for pin in ("clk", "scan_in"):
            for net in instance.pins[pin]:
                others = [index for index, _ in top.readers[net] if top.module.instances[index].name != name]
                if others:
                    raise CheckError(f"net {net} on {name} {pin} also reaches {top.module.instances[others[0]].name}")

    force, release, load, unload = [], [], [], []
    for tile_number in range(TILES):
        name = f"u_tile_{tile_number}"
        prefix = f"dut.{name}"
        for port in outputs:
            force.append(f"    force {prefix}.{port} = 'x;")
            release.append(f"    release {prefix}.{port};")

        # Open the tile's clock gate by its test enable rather than force the clock. The simulator
        # runs every reader of a forced net far slower, so force the scan enable where the tile
        # alone reads it, and inside the tile only where the top's net also goes elsewhere.
        gate = clock_gate(top, blocks[name].pins["clk"][0])
        enable = blocks[name].pins["scan_en"][0]
        if all(top.module.instances[index].name == name for index, _ in top.readers[enable]):
            enable_target = f"dut.{netlist.sv_net(enable)}"
        else:
            enable_target = f"{prefix}.{netlist.sv_net(enable_net)}"
        for target, value in ((f"dut.{netlist.sv_instance(gate.name)}.SE", "1'b1"), (enable_target, "1'b1"),
                              (f"{prefix}.scan_in", f"scramble_bits[{tile_number}]")):
            load.append(f"    force {target} = {value};")
            unload.append(f"    release {target};")
    return force, release, load, unload


def clock_gate(design, net):
    """The clock gate behind a net, through clock buffers."""
    while True:
        source = design.driver.get(net)
        if not source or source[0] != "pin":
            raise CheckError(f"no clock gate drives {net}")
        instance = design.module.instances[source[1]]
        if instance.cell.startswith("ICG"):
            return instance
        if not re.match(r"^(CK)?(BUF|INV)", instance.cell):
            raise CheckError(f"{instance.cell} {instance.name} lies between the tile clock and its gate")
        net = instance.pins["A"][0]


def write_powerdown_header(path, top, tile):
    flops = [instance for instance in top.module.instances if netlist.REGISTER.match(instance.cell)]
    force, release, load, unload = force_lines(top, tile)
    pins = [f"dut.{netlist.sv_instance(flop.name)}.{'QN' if 'QN' in flop.cell or flop.cell.startswith('SDF') else 'Q'}"
            for flop in flops]
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/sim_check.py from the netlists\n\n")
        handle.write(f"  localparam int TOP_FLOPS = {len(flops)};\n")
        handle.write(f"  localparam int TILE_LONGEST_CHAIN = {max(chain.flops for chain in tile.chains)};\n\n")

        # Read the flops only when sampled, since a wire of them all would be evaluated at every toggle
        handle.write("  function automatic bit top_flops_unknown();\n")
        handle.write("    return $isunknown({\n      " + ",\n      ".join(pins) + "});\n  endfunction\n\n")
        handle.write("  function automatic string first_unknown_flop();\n")
        for flop, pin in zip(flops, pins):
            handle.write(f"    if ($isunknown({pin})) return {json.dumps(flop.name)};\n")
        handle.write("    return \"\";\n  endfunction\n\n")
        handle.write(clamp_header(top) + "\n")
        for name, lines in (("force_tile_outputs", force), ("release_tile_outputs", release),
                            ("scramble_force", load), ("scramble_release", unload)):
            handle.write(f"  function automatic void {name}();\n" + "\n".join(lines) + "\n  endfunction\n\n")


def run_powerdown(arguments):
    folder = os.path.join(arguments.build, "powerdown", arguments.name)
    shutil.rmtree(folder, ignore_errors=True)
    inputs = os.path.join(folder, "in")
    case = read_case(arguments.case)
    top_path = snapshot(arguments.netlist, inputs)
    tile_path = snapshot(arguments.tile_netlist, inputs)
    models, outputs = cell_models(arguments.build, [top_path, tile_path])
    say("tiles simulated from the tile netlist")
    tile = tile_design(tile_path, outputs)
    if case:
        edit_netlist(top_path, case, outputs, {"pqs_tile": tile})
    top = netlist.Design(top_path, outputs, {"pqs_tile": tile})
    write_powerdown_header(os.path.join(folder, "powerdown_nets.svh"), top, tile)
    registers = sum(1 for instance in top.module.instances if netlist.REGISTER.match(instance.cell))
    say(f"{registers} top flops watched, tile state reloaded in the first off period over chains of up to "
        f"{max(chain.flops for chain in tile.chains)} flops")

    problems, _ = simulate(arguments.simulate_random, folder,
                           [os.path.join(BENCHES, "powerdown_tb.sv"), top_path, tile_path] + models,
                           [folder, BENCHES], "powerdown_tb", "POWERDOWN", seed=arguments.seed,
                           variable="SIMULATE_RANDOM")
    for problem in problems:
        say(f"FAIL simulation: {problem}")
    return not problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["scan", "xcheck", "powerdown"])
    parser.add_argument("--level", choices=["tile", "top"], default="tile")
    parser.add_argument("--name", required=True, help="run folder under the check's build folder")
    parser.add_argument("--netlist", help="netlist of the level (the RTL when left out, for xcheck)")
    parser.add_argument("--rtl", help="RTL folder for xcheck without a netlist, rtl/ when left out")
    parser.add_argument("--tile-netlist", help="tile netlist, for the tile level and inside the top")
    parser.add_argument("--registers", help="synthesized top netlist, whose registers the chains must hold")
    parser.add_argument("--tile-registers", help="synthesized tile netlist, whose registers the chains must hold")
    parser.add_argument("--tile-resets", choices=["released", "core"], default="released",
                        help="scan: tile resets held released in test mode (release 1.1) or following the core "
                        "reset synchronizer (release 1.2)")
    parser.add_argument("--case", help="bad case to apply to a copy of the input")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "sim"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulate", default=os.environ.get("SIMULATE", ""))
    parser.add_argument("--simulate-random", default=os.environ.get("SIMULATE_RANDOM", ""))
    arguments = parser.parse_args()
    if arguments.check == "scan" and arguments.level == "tile" and not arguments.tile_netlist:
        arguments.tile_netlist = arguments.netlist

    runs = {"scan": run_scan, "xcheck": run_xcheck, "powerdown": run_powerdown}
    label = f"{arguments.check} {arguments.level if arguments.check != 'powerdown' else 'top'} {arguments.name}"
    say(f"=== {label}")
    try:
        passed = runs[arguments.check](arguments)
    except (CheckError, netlist.NetlistError, OSError) as error:
        say(f"FAIL {label}: cannot run: {error}")
        passed = False
    except Exception as error:
        say(f"FAIL {label}: cannot run: {type(error).__name__}: {error}")
        passed = False
    say(f"=== {'PASS' if passed else 'FAIL'} {label}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
