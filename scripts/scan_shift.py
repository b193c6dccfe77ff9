#!/usr/bin/env python3
"""Trace the scan chains of a placed or routed cpm_rx netlist and flush a pattern through each in shift mode."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
HARNESS = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
CLOCK_GATE_MODELS = ROOT / "tests" / "scan" / "clock_gate_cells.v"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
PLATFORM = FLOW_HOME / "platforms" / "ihp-sg13g2"
KIT = PDK_ROOT / "ihp-sg13g2" / "libs.ref"
LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"

COMPARED_BITS = 256
SCAN_PINS = {"SCD", "SCE"}

# Exit codes: 1 for a chain fault, 2 for a check that could not run
FAULT = 1
NOT_RUN = 2


class CheckError(Exception):
    pass


def default_lefs(design):
    lefs = [PLATFORM / "lef" / "sg13g2_tech.lef", PLATFORM / "lef" / "sg13g2_stdcell.lef"]
    for macro in design.get("macros", []):
        platform_view = PLATFORM / "lef" / f"{macro}.lef"
        lefs.append(platform_view if platform_view.exists() else KIT / "sg13g2_sram" / "lef" / f"{macro}.lef")
    return lefs


# Liberty: direction and function of each pin
def read_liberty(path):
    cells = {}
    depth = 0
    cell = pin = None
    cell_depth = pin_depth = -1
    for line in open(path):
        stripped = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
        if match:
            cell = match.group(1)
            cell_depth = depth
            cells[cell] = {}
        elif cell and depth == cell_depth + 1:
            match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', stripped)
            if match:
                pin = match.group(1)
                pin_depth = depth
                cells[cell][pin] = {"direction": None, "function": None}
        elif pin and depth == pin_depth + 1:
            match = re.match(r'(direction|function)\s*:\s*"?([^";]*)"?\s*;', stripped)
            if match:
                cells[cell][pin][match.group(1)] = match.group(2).strip()
        depth += line.count("{") - line.count("}")
        if pin and depth <= pin_depth:
            pin = None
        if cell and depth <= cell_depth:
            cell = None
    return cells


def cell_kinds(liberty):
    """Buffers and inverters by function, scan flops by their SCD pin, clock gates by GCLK."""
    kinds = {}
    for name, pins in liberty.items():
        inputs = [pin for pin, data in pins.items() if data["direction"] == "input"]
        outputs = [pin for pin, data in pins.items() if data["direction"] == "output"]
        if "GCLK" in pins:
            kinds[name] = ("gate", "CLK", "GCLK")
        elif SCAN_PINS <= set(pins):
            kinds[name] = ("flop", None, "Q")
        elif len(inputs) == 1 and len(outputs) == 1:
            function = (pins[outputs[0]]["function"] or "").replace(" ", "").replace("(", "").replace(")", "")
            if function == inputs[0]:
                kinds[name] = ("buffer", inputs[0], outputs[0])
            elif function == f"!{inputs[0]}":
                kinds[name] = ("inverter", inputs[0], outputs[0])
        elif len(inputs) == 2 and len(outputs) == 1:
            function = (pins[outputs[0]]["function"] or "").replace(" ", "").replace("(", "").replace(")", "")
            if function in (f"{inputs[0]}*{inputs[1]}", f"{inputs[1]}*{inputs[0]}", f"{inputs[0]}&{inputs[1]}", f"{inputs[1]}&{inputs[0]}"):
                kinds[name] = ("and", tuple(inputs), outputs[0])
    return kinds


# Netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.assigns = []
        self.parse()

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def parse(self):
        tokens = TOKEN.findall(Path(self.path).read_text())
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def expression():
            # Nets of one connection, flattened
            nets = []
            depth = 0
            while True:
                word = tokens[position]
                if word == "(":
                    depth += 1
                elif word == ")":
                    if depth == 0:
                        return nets
                    depth -= 1
                elif word not in ("{", "}", ","):
                    nets.append(word.rstrip())
                take()

        while tokens[position] != "module":
            take()
        take()
        self.top = take()
        while take() != ";":
            pass
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                width = 1
                if tokens[position] == "[":
                    take()
                    msb = int(take())
                    take()
                    lsb = int(take())
                    take()
                    width = abs(msb - lsb) + 1
                names = []
                while True:
                    name = take()
                    if name == ";":
                        break
                    if name != ",":
                        names.append(name)
                if word != "wire":
                    for name in names:
                        self.ports[name] = (word, width)
            elif word == "assign":
                left = take()
                take()
                right = take()
                take()
                self.alias[self.find(left)] = self.find(right)
                self.assigns.append((left, right))
            else:
                master = word
                name = take().rstrip()
                take()
                pins = {}
                while True:
                    word = take()
                    if word == ")":
                        break
                    if word == ".":
                        pin = take()
                        take()
                        pins[pin] = expression()
                        take()
                take()
                self.instances[name] = (master, pins)

    def port_bits(self, direction):
        for name, (kind, width) in self.ports.items():
            if kind != direction:
                continue
            if width == 1:
                yield name
            else:
                yield from (f"{name}[{index}]" for index in range(width))


def trace_chains(netlist, kinds, chain_count):
    sinks = {}
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        kind = kinds.get(master)
        for pin, nets in pins.items():
            for net in nets:
                net = netlist.find(net)
                if kind and pin == kind[2]:
                    drivers[net] = (name, master)
                else:
                    sinks.setdefault(net, []).append((name, master, pin))
    outputs = {}
    for bit in netlist.port_bits("output"):
        if bit.startswith("scan_out["):
            outputs.setdefault(netlist.find(bit), []).append(bit)
    inputs = {netlist.find(bit): bit for bit in netlist.port_bits("input")}
    scan_enable = netlist.find("scan_en")

    def links(net):
        # Scan inputs and scan outputs fed by a net, through buffers and inverters, each with its polarity
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            found += [("port", bit, inverted) for bit in outputs.get(net, [])]
            for name, master, pin in sinks.get(net, []):
                kind = kinds.get(master)
                if kind and kind[0] == "flop" and pin == "SCD":
                    found.append(("flop", name, inverted))
                elif kind and kind[0] in ("buffer", "inverter") and netlist.instances[name][1].get(kind[2]):
                    output = netlist.find(netlist.instances[name][1][kind[2]][0])
                    pending.append((output, inverted ^ (kind[0] == "inverter")))
                elif kind and kind[0] == "and" and netlist.instances[name][1].get(kind[2]):
                    # An AND with the scan enable passes the chain in shift mode, as at each scan output.
                    other = [pin for pin in kind[1] if pin != pin_of(name, net)]
                    connections = netlist.instances[name][1]
                    if other and connections.get(other[0]) and from_scan_enable(netlist.find(connections[other[0]][0])):
                        pending.append((netlist.find(connections[kind[2]][0]), inverted))
        return found

    def pin_of(name, net):
        for pin, nets in netlist.instances[name][1].items():
            if any(netlist.find(each) == net for each in nets):
                return pin
        return None

    def from_scan_enable(net):
        # Back through buffers and inverter pairs to the scan_en port
        inverted = False
        for _ in range(256):
            if net == scan_enable:
                return not inverted
            driver = drivers.get(net)
            kind = kinds.get(driver[1], ("",))[0] if driver else ""
            if kind not in ("buffer", "inverter"):
                return False
            inverted ^= kind == "inverter"
            net = netlist.find(netlist.instances[driver[0]][1][kinds[driver[1]][1]][0])
        return False

    domains = {}

    def clock_domain(net):
        path = []
        while net not in domains:
            path.append(net)
            if net in inputs:
                domains[net] = inputs[net]
                break
            if net not in drivers or len(path) > 256:
                domains[net] = None
                break
            name, master = drivers[net]
            kind = kinds[master]
            if kind[0] not in ("buffer", "inverter", "gate") or not netlist.instances[name][1].get(kind[1]):
                domains[net] = None
                break
            net = netlist.find(netlist.instances[name][1][kind[1]][0])
        for step in path:
            domains[step] = domains[net]
        return domains[net]

    chains = []
    faults = []
    on_chain = {}
    for chain in range(chain_count):
        flops = []
        clocks = set()
        inverted = 0
        net = netlist.find(f"scan_in[{chain}]")
        while True:
            found = links(net)
            if len(found) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                faults.append(f"chain {chain}: {where} leads to {len(found)} scan inputs or outputs "
                              f"({', '.join(item[1] for item in found[:4])})")
                break
            kind, name, polarity = found[0]
            inverted ^= polarity
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    faults.append(f"chain {chain}: ends on {name}")
                break
            if name in on_chain:
                faults.append(f"chain {chain}: {name} is already on chain {on_chain[name]}")
                break
            on_chain[name] = chain
            flops.append(name)
            master, pins = netlist.instances[name]
            clocks.add(clock_domain(netlist.find(pins["CLK"][0])))
            net = netlist.find(pins["Q"][0])
        chains.append({"flops": flops, "clocks": clocks, "inverted": inverted})
    scan_flops = [name for name, (master, _) in netlist.instances.items() if kinds.get(master, ("",))[0] == "flop"]
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    return chains, len(scan_flops), faults


# Simulation
def write_cell_models(folder, liberty):
    cells = folder / "cells.v"
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"yosys could not read {liberty}: {result.stderr.strip()[-400:]}")
    return [cells, CLOCK_GATE_MODELS]


def write_shift_netlist(netlist, liberty, kinds, path, swap=None):
    """The netlist as seen in shift mode: flops with their data input and clock gates with their enable tied low.

    Scan enable selects SCD at every flop, so this keeps the scan path, clocks, resets and scan enable, and leaves out
    the functional logic, which would take Verilator minutes to build.
    """
    pins = {name: dict(connections) for name, (_, connections) in netlist.instances.items()}
    if swap:
        first, second = swap
        pins[first]["SCD"], pins[second]["SCD"] = pins[second]["SCD"], pins[first]["SCD"]
    drivers = {}
    for name, (master, _) in netlist.instances.items():
        for pin, nets in pins[name].items():
            if liberty.get(master, {}).get(pin, {}).get("direction") == "output":
                for net in nets:
                    drivers[netlist.find(net)] = name
    tied = {"flop": {"D"}, "gate": {"GATE"}}
    kept = set()
    pending = [name for name, (master, _) in netlist.instances.items() if kinds.get(master, ("",))[0] == "flop"]
    pending += [drivers[netlist.find(right)] for _, right in netlist.assigns if netlist.find(right) in drivers]

    # Port buffers between the last flop of a chain and its scan_out
    scan_outputs = [netlist.find(bit) for bit in netlist.port_bits("output") if bit.startswith("scan_out[")]
    pending += [drivers[net] for net in scan_outputs if net in drivers]
    while pending:
        name = pending.pop()
        if name in kept:
            continue
        kept.add(name)
        master = netlist.instances[name][0]
        if master not in liberty:
            raise CheckError(f"the scan path or its clocks, resets or enables pass through {name} ({master})")
        skip = tied.get(kinds.get(master, ("",))[0], set())
        for pin, nets in pins[name].items():
            if pin in skip or liberty[master].get(pin, {}).get("direction") != "input":
                continue
            pending += [drivers[netlist.find(net)] for net in nets if netlist.find(net) in drivers]

    def text(net):
        return net + " " if net.startswith("\\") else net

    lines = [f"// Generated by scripts/scan_shift.py from {netlist.path}: shift-mode view, {len(kept)} of "
             f"{len(netlist.instances)} cells", f"module {netlist.top} ({', '.join(netlist.ports)});"]
    for port, (direction, width) in netlist.ports.items():
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{port};")
    wires = set()
    body = []
    for name in sorted(kept):
        master = netlist.instances[name][0]
        skip = tied.get(kinds.get(master, ("",))[0], set())
        connections = []
        for pin, nets in pins[name].items():
            if pin in skip:
                connections.append(f".{pin}(1'b0)")
                continue
            wires.update(net for net in nets if not net[0].isdigit() and net.partition("[")[0] not in netlist.ports)
            connections.append(f".{pin}({text(nets[0]) if len(nets) == 1 else '{' + ', '.join(map(text, nets)) + '}'})")
        body.append((master, name, connections))
    lines += [f"  wire {text(wire)};" for wire in sorted(wires)]
    lines += [f"  assign {text(left)} = {text(right)};" for left, right in netlist.assigns]

    # Verilator refuses an instance named like a net, as the spare ties are.
    for master, name, connections in body:
        instance = name + "_cell" if name in wires else name
        lines.append(f"  {master} {text(instance)} ({', '.join(connections)});")
    lines += ["endmodule", ""]
    Path(path).write_text("\n".join(lines))
    return len(kept)


def simulate(netlist_path, models, chains, folder, threads):
    build = folder / "obj"
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_shift_tb", f"-GCHAINS={len(chains)}",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique",
               "-fno-dfg", "--Mdir", str(build), "-o", "scan_shift_tb", str(HARNESS), str(netlist_path)] + [str(model) for model in models]
    started = time.time()
    with open(folder / "verilator.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                env=dict(os.environ, OBJCACHE="", VERILATOR_NUM_JOBS=str(threads)))
    if result.returncode != 0:
        raise CheckError(f"verilator build failed, see {folder / 'verilator.log'}")
    build_seconds = time.time() - started

    started = time.time()
    arguments = [str(build / "scan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+7", f"+bits={COMPARED_BITS}"]
    arguments += [f"+length{index}={len(chain['flops'])}" for index, chain in enumerate(chains)]
    arguments += [f"+inverted{index}={chain['inverted']}" for index, chain in enumerate(chains)]
    result = subprocess.run(arguments, capture_output=True, text=True)
    (folder / "simulation.log").write_text(result.stdout + result.stderr)
    run_seconds = time.time() - started
    return result.stdout + result.stderr, build_seconds, run_seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path, help="flat Verilog netlist")
    source.add_argument("--def", dest="def_file", type=Path, help="placed or routed DEF, written out as Verilog first")
    parser.add_argument("--lef", type=Path, action="append", help="technology, cell and macro LEF (default: the kit's)")
    parser.add_argument("--liberty", type=Path, default=LIBERTY, help="cell library for the simulation models")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "scansim")
    parser.add_argument("--shell-chain", type=int, default=15)
    parser.add_argument("--core-clock", default="clk")
    parser.add_argument("--shell-clock", default="reg_clk")
    parser.add_argument("--break-chain", type=int, metavar="K", help="swap two SCD nets of chain K before the simulation")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    lefs = arguments.lef or default_lefs(design)
    source = arguments.netlist or arguments.def_file
    folder = arguments.work / (source.stem + (f"_broken{arguments.break_chain}" if arguments.break_chain is not None else ""))
    folder.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Netlist from the layout
    netlist_path = arguments.netlist
    if arguments.def_file:
        netlist_path = folder / "netlist.v"
        script = folder / "write_netlist.tcl"
        script.write_text("# Generated by scripts/scan_shift.py\n" + "".join(f"read_lef {lef}\n" for lef in lefs)
                          + f"read_def {arguments.def_file.resolve()}\nwrite_verilog {netlist_path}\n")
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(arguments.threads), str(script)],
                                capture_output=True, text=True)
        (folder / "write_netlist.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0 or not netlist_path.exists():
            raise CheckError(f"openroad could not write the netlist, see {folder / 'write_netlist.log'}")

    # Chains
    liberty = read_liberty(arguments.liberty)
    kinds = cell_kinds(liberty)
    netlist = Netlist(netlist_path)
    if "scan_in" not in netlist.ports:
        raise CheckError(f"{netlist_path} has no scan_in port")
    chains, flop_count, faults = trace_chains(netlist, kinds, netlist.ports["scan_in"][1])
    print(f"{source}: {len(netlist.instances)} cells, {flop_count} scan flops")
    print(f"{'chain':>5}  {'length':>6}  {'domain':<8}  polarity")
    for index, chain in enumerate(chains):
        clocks = sorted(str(clock) for clock in chain["clocks"])
        expected = arguments.shell_clock if index == arguments.shell_chain else arguments.core_clock
        print(f"{index:>5}  {len(chain['flops']):>6}  {', '.join(clocks):<8}  {'inverted' if chain['inverted'] else 'true'}")
        if clocks != [expected]:
            faults.append(f"chain {index}: clocked from {', '.join(clocks) or 'nothing'}, not from {expected} alone")
    print(f"{'all':>5}  {sum(len(chain['flops']) for chain in chains):>6}")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        return FAULT

    # Shift simulation
    swap = None
    if arguments.break_chain is not None:
        flops = chains[arguments.break_chain]["flops"]
        swap = (flops[len(flops) // 3], flops[2 * len(flops) // 3])
        print(f"chain {arguments.break_chain} broken: SCD of {swap[0]} and {swap[1]} swapped")
    shift_netlist = folder / "shift_netlist.v"
    kept = write_shift_netlist(netlist, liberty, kinds, shift_netlist, swap)
    print(f"shift-mode view: {kept} cells")
    models = write_cell_models(folder, arguments.liberty)
    output, build_seconds, run_seconds = simulate(shift_netlist, models, chains, folder, arguments.threads)
    results = {}
    for line in output.splitlines():
        match = re.match(r"chain (\d+): (\d+) bits compared, (\d+) mismatches", line)
        if match:
            results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        if match or line.startswith(("mismatch", "scan shift")):
            print(line)
    print(f"Verilator build {build_seconds:.0f} s, shift simulation {run_seconds:.0f} s, total {time.time() - started:.0f} s")
    if len(results) != len(chains) or any(compared != COMPARED_BITS for compared, _ in results.values()):
        raise CheckError(f"the simulation did not report every chain, see {folder / 'simulation.log'}")
    failed = sorted(chain for chain, (_, mismatches) in results.items() if mismatches)
    if failed:
        print(f"FAULT chains {', '.join(map(str, failed))} do not shift")
        return FAULT
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"scan_shift: {error}", file=sys.stderr)
        sys.exit(NOT_RUN)
