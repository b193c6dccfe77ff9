#!/usr/bin/env python3
"""Power of a sign-off run by unit, lane and class, as reStructuredText tables."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

PLATFORM_LIB = "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

CLASSES = ("flop clock pins", "flop data", "clock root", "clock branches", "leaf buffers", "clock gates", "SRAM macros",
           "logic", "other buffers")

# Units of a lane by instance name below gen_lane[N].u_lane, first match wins
LANE_UNITS = (
    (r"u_lane_ctrl\.(buffer_cfg|buffer_seq|buffer_error|buffer_count|desc_)|u_record_gate\.", "burst records"),
    (r"u_laurent_filter\.|u_filter_gate\.", "filter"),
    (r"u_lane_ctrl\.", "lane control"),
    (r"u_clock_gate\.", "lane control"),
    (r"u_inner\.|u_inner_gate\.", "inner SISO"),
    (r"u_outer\.|u_outer_gate\.", "outer SISO"),
    (r"u_decision_reg\.|u_decision_gate\.|changed_flag|decision_changed|u_changed_tie", "decision register"),
    (r"g_obs\[\d\]\.", "observation buffers"),
    (r"u_metric\.", "metric store"),
    (r"u_llr_(io|oi)\.", "LLR stores"),
)

# Units of the top by instance name
TOP_UNITS = (
    (r"u_dispatcher\.(skid_cfg|stage_cfg|stage_seq|lane_cfg|lane_seq|u_snapshot_gate)", "dispatcher snapshots"),
    (r"u_dispatcher\.", "dispatcher"),
    (r"u_cfg\.(counter|low_bytes_full|u_counter_gate)", "register counters"),
    (r"u_cfg\.", "register settings"),
    (r"u_reg_port\.", "register port"),
    (r"u_out\.", "output unit"),
    (r"u_(core|reg)_reset\.", "resets"),
)

# Output ports by the unit that drives them
PORT_UNITS = (
    (r"smp_ready", "dispatcher"),
    (r"dec_", "output unit"),
    (r"reg_", "register port"),
    (r"scan_out", "scan outputs"),
)

UNIT_ORDER = ("filter", "burst records", "lane control", "inner SISO", "outer SISO", "decision register",
              "observation buffers", "metric store", "LLR stores", "spare cells", "dispatcher snapshots", "dispatcher",
              "register settings", "register counters", "register port", "output unit", "resets", "scan outputs",
              "other")


# Liberty

def parse_liberty(path):
    """Cells of a Liberty file as nested groups: (kind, name, attributes, children)."""
    with open(path) as text:
        source = re.sub(r"/\*.*?\*/", "", text.read(), flags=re.S).replace("\\\n", " ")
    # A quoted attribute may lack its semicolon, as some SRAM views' do.
    token = re.compile(r'\s*(?:(?P<group>\w+)\s*\((?P<name>[^)]*)\)\s*\{'
                       r'|(?P<key>\w+)\s*:\s*(?:(?P<quoted>"[^"]*")\s*;?|(?P<value>[^;{}\n]*);)'
                       r'|(?P<complex>\w+)\s*\((?P<arguments>(?:[^()"]|"[^"]*")*)\)\s*;'
                       r'|(?P<close>\}))')
    root = ("library", "", {}, [])
    stack = [root]
    position = 0
    while True:
        match = token.match(source, position)
        if not match:
            skip = source.find(";", position)
            if skip < 0:
                break
            position = skip + 1
            continue
        position = match.end()
        if match["group"]:
            group = (match["group"], match["name"].strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match["key"]:
            stack[-1][2][match["key"]] = (match["quoted"] or match["value"]).strip().strip('"')
        elif match["complex"]:
            stack[-1][2][match["complex"]] = match["arguments"].strip()
        elif match["close"] and len(stack) > 1:
            stack.pop()
    library = root[3][0] if root[3] and root[3][0][0] == "library" else root
    return {group[1]: group for group in library[3] if group[0] == "cell"}


def groups(parent, kind):
    return [group for group in parent[3] if group[0] == kind]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


def table_value(table, slew):
    """First row of a power table at the given input slew, interpolated linearly."""
    values = numbers(table[2].get("values", "0"))
    index = numbers(table[2].get("index_1", "")) or [0.0]
    if len(values) == 1:
        return values[0]
    row = values[:len(index)]
    if slew <= index[0]:
        return row[0]
    for k in range(1, len(index)):
        if slew <= index[k]:
            share = (slew - index[k - 1]) / (index[k] - index[k - 1])
            return row[k - 1] + share * (row[k] - row[k - 1])
    return row[-1]


def holds(condition, state):
    expression = condition.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ")
    return eval(expression, {}, dict(state))


def clock_pin_energy(cell, slew):
    """Energy a cycle of a flop master's CLK pin in the held states (D equal to Q, scan and reset off), in pJ.

    Returns the Liberty's own figure (rise and fall of the state's group) and the figure that the sign-off timer
    charges, which adds the pin's group without a condition on each edge as well."""
    clock = next(pin for pin in groups(cell, "pin") if pin[2].get("clock") == "true")
    kit = timer = 0.0
    for value in (False, True):
        state = {"D": value, "Q": value, "RESET_B": True, "SCE": False, "SCD": False, "CLK": False}
        matched = default = 0.0
        for power in groups(clock, "internal_power"):
            energy = sum(table_value(table, slew) for kind in ("rise_power", "fall_power") for table in groups(power, kind))
            when = power[2].get("when")
            if when is None:
                default += energy
            elif holds(when, state):
                matched += energy
        kit += matched / 2
        timer += (matched + default) / 2
    return kit, timer


def cell_kinds(cells):
    """Kind of each master: flop, gate, buffer, inverter, macro or logic, and its output pins."""
    kinds = {}
    outputs = {}
    for name, cell in cells.items():
        pins = groups(cell, "pin") + groups(cell, "bus")
        outputs[name] = {pin[1] for pin in pins if pin[2].get("direction") == "output"}
        functions = [pin[2].get("function", "") for pin in pins if pin[2].get("direction") == "output"]
        if groups(cell, "memory") or name.startswith("RM_"):
            kinds[name] = "macro"
        elif groups(cell, "ff"):
            kinds[name] = "flop"
        elif "clock_gating_integrated_cell" in cell[2] or groups(cell, "latch") and "CLK" in {pin[1] for pin in pins}:
            kinds[name] = "gate"
        elif functions and re.fullmatch(r"\(?\w+\)?", functions[0]):
            kinds[name] = "buffer"
        elif functions and re.fullmatch(r"!\(?\w+\)?", functions[0]):
            kinds[name] = "inverter"
        else:
            kinds[name] = "logic"
    return kinds, outputs


# Sign-off run

def read_instances(path):
    """Master and total power in W of each instance, by the columns that the file's header names."""
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        column = {name: index for index, name in enumerate(header)}
        for needed in ("instance", "cell", "total_w"):
            if needed not in column:
                sys.exit(f"power_table: {path} has no column {needed}")
        power = {}
        split = "internal_w" in column and "switching_w" in column
        for line in text:
            fields = line.rstrip("\n").split("\t")
            total = float(fields[column["total_w"]])
            internal = float(fields[column["internal_w"]]) if split else total
            switching = float(fields[column["switching_w"]]) if split else 0.0
            power[fields[column["instance"]]] = (fields[column["cell"]], total, internal, switching)
    return power


def read_activity(path):
    """Transition density (per s) of each pin that the sign-off run annotated."""
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    density = {}
    with open(path) as text:
        for line in text:
            match = pattern.match(line)
            if match:
                density[match.group(1).replace("\\", "")] = float(match.group(2))
    return density


def read_netlist(path):
    """Instances of a flat Verilog netlist with the nets on each pin, and its output ports."""
    with open(path) as text:
        source = text.read()
    ports = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", source, re.M))
    body = source[source.index(");", source.index("module ")) + 2:]
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
    net = re.compile(r"\\\S+|[\w$\[\]]+|\d+'[bh][\dxz]+")
    instances = {}
    for match in statement.finditer(body):
        if match.group(1) in ("wire", "input", "output", "assign"):
            continue
        name = match.group(2).lstrip("\\")
        pins = {}
        for pin, nets in connection.findall(match.group(3)):
            pins[pin] = [word.lstrip("\\") for word in net.findall(nets) if "'" not in word]
        instances[name] = (match.group(1), pins)
    return instances, ports


# Units

def named_unit(name):
    """Unit and lane of an instance whose name carries the hierarchy, or None."""
    lane = re.match(r"gen_lane\[(\d)\]\.(?:u_lane\.)?(.*)", name)
    if lane:
        for pattern, unit in LANE_UNITS:
            if re.match(pattern, lane.group(2)):
                return unit, lane.group(1)
        return "lane control", lane.group(1)
    spare = re.match(r"spare_\w*?lane(\d)_", name)
    if spare:
        return "spare cells", spare.group(1)
    for pattern, unit in TOP_UNITS:
        if re.match(pattern, name):
            return unit, "top"
    if name.startswith("scan_out_"):
        return "scan outputs", "top"
    return None


def port_unit(port):
    for pattern, unit in PORT_UNITS:
        if re.match(pattern, port):
            return unit, "top"
    return None


class Design:
    """Connectivity of the routed netlist, its clock tree and the unit of every instance."""

    def __init__(self, instances, ports, kinds, outputs):
        self.instances = instances
        self.ports = ports
        self.kinds = kinds
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs.get(cell, ()):
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        self.sinks_below = {}
        self.find_clock_tree()
        self.assign_units()

    def output_nets(self, name):
        cell, pins = self.instances[name]
        return [net for pin, nets in pins.items() for net in nets if self.driver.get(net) == (name, pin)]

    def find_clock_tree(self):
        """Buffers, inverters and gates between the clock ports and the clock pins, with their level and gate."""
        self.level = {}
        self.gate_above = {}
        self.clock_sinks = {}
        frontier = [(net, 0, None) for net in ("clk", "reg_clk")]
        while frontier:
            net, level, gate = frontier.pop()
            for name, pin in self.loads.get(net, ()):
                kind = self.kinds.get(self.instances[name][0])
                if kind in ("buffer", "inverter") or (kind == "gate" and pin == "CLK"):
                    if name in self.level:
                        continue
                    self.level[name] = level + 1
                    self.gate_above[name] = gate
                    below = name if kind == "gate" else gate
                    frontier.extend((output, level + 1, below) for output in self.output_nets(name))
                elif kind in ("flop", "macro") and ("CLK" in pin):
                    self.clock_sinks[name] = gate

    def assign_units(self):
        """Share of each instance by (unit, lane): named cells by name, the rest by the named cells they drive."""
        self.share = {}
        for name in self.instances:
            unit = named_unit(name)
            if unit:
                self.share[name] = {unit: 1.0}
        # Spare cells outside a lane's groups take the lane of the gate that clocks them.
        for name, gate in self.clock_sinks.items():
            if name.startswith("spare_grid") and gate:
                self.share[name] = {("spare cells", named_unit(gate)[1]): 1.0}
        for name in self.instances:
            if name.startswith("spare_grid") and name not in self.share:
                self.share[name] = {("spare cells", "top"): 1.0}
        sys.setrecursionlimit(100000)
        self.visiting = set()
        for name in self.instances:
            if name not in self.share:
                self.fanout_share(name)

    def fanout_share(self, name):
        if name in self.share:
            return self.share[name]
        if name in self.visiting:
            return {}
        self.visiting.add(name)
        # Clock tree cells weigh their loads by the clock pins below them, the rest weigh each load alike.
        counted = name in self.level
        total = defaultdict(float)
        for net in self.output_nets(name):
            for load, _ in self.loads.get(net, ()):
                part = self.fanout_share(load)
                weight = self.sink_count(load) if counted else 1.0
                for key, value in part.items():
                    total[key] += value * weight
            port = re.sub(r"\[\d+\]$", "", net)
            if port in self.ports:
                total[port_unit(port) or ("other", "top")] += 1.0
        if not total:
            total = self.fanin_share(name)
        norm = sum(total.values()) or 1.0
        self.share[name] = {key: value / norm for key, value in total.items()}
        self.visiting.discard(name)
        return self.share[name]

    def fanin_share(self, name):
        total = defaultdict(float)
        for pin, nets in self.instances[name][1].items():
            for net in nets:
                driver = self.driver.get(net)
                if driver and driver[0] != name and driver[0] in self.share:
                    for key, value in self.share[driver[0]].items():
                        total[key] += value
        return total or {("other", "top"): 1.0}

    def sink_count(self, name):
        if name in self.sinks_below:
            return self.sinks_below[name]
        if name not in self.level:
            count = 1.0
        else:
            count = sum(self.sink_count(load) for net in self.output_nets(name) for load, _ in self.loads.get(net, ()))
        self.sinks_below[name] = count
        return count


# Table

def class_of(name, cell, design):
    kind = design.kinds.get(cell, "logic")
    if kind == "gate":
        return "clock gates"
    if name in design.level:
        below = [load for net in design.output_nets(name) for load, _ in design.loads.get(net, ())]
        if below and all(load in design.clock_sinks for load in below):
            return "leaf buffers"
        return "clock branches" if design.gate_above.get(name) else "clock root"
    if kind == "macro":
        return "SRAM macros"
    if kind == "buffer":
        return "other buffers"
    return "logic"


def power_by_unit(run, args):
    """Power in mW by (unit, lane) and class, the clock tree by level, and the run's figures."""
    power_dir = os.path.dirname(os.path.abspath(run))
    run_dir = os.path.dirname(power_dir)
    report = json.load(open(os.path.join(run_dir, "report.json")))["figures"]
    power = read_instances(run)
    density = read_activity(os.path.join(run_dir, "activity", "activity.tcl"))
    cells = parse_liberty(args.liberty)
    for path in sorted(os.listdir(power_dir)):
        if path.endswith(".lib"):
            cells.update(parse_liberty(os.path.join(power_dir, path)))
    kinds, outputs = cell_kinds(cells)
    instances, ports = read_netlist(os.path.join(run_dir, "layout", "final.v"))
    design = Design(instances, ports, kinds, outputs)

    energy = {}
    table = defaultdict(lambda: defaultdict(float))
    # Internal and switching power by (unit, lane) and class; leakage goes with the internal power
    split = defaultdict(lambda: defaultdict(lambda: [0.0, 0.0]))
    levels = defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, total, internal, switching) in power.items():
        if total == 0.0 and name not in instances:
            continue
        shares = design.share.get(name) or (named_unit(name) and {named_unit(name): 1.0}) or {("other", "top"): 1.0}
        parts = {}
        if design.kinds.get(cell) == "flop":
            if cell not in energy:
                energy[cell] = clock_pin_energy(cells[cell], args.clock_slew)
            cycles_per_second = density.get(name + ".CLK", 0.0) / 2
            pin = energy[cell][0 if args.liberty_energy else 1] * 1e-12 * cycles_per_second
            parts["flop clock pins"] = min(pin, total)
            parts["flop data"] = total - parts["flop clock pins"]
            clock_internal = min(parts["flop clock pins"], total - switching)
            halves = {"flop clock pins": (clock_internal, parts["flop clock pins"] - clock_internal),
                      "flop data": (total - switching - clock_internal, switching - (parts["flop clock pins"] - clock_internal))}
        else:
            parts[class_of(name, cell, design)] = total
            halves = {class_of(name, cell, design): (total - switching, switching)}
        if name in design.level:
            if design.kinds.get(cell) == "gate":
                clock = "gate"
            else:
                clock = "gated" if design.gate_above.get(name) else "root"
            row = levels[(design.level[name], clock)]
            row[0] += 1
            row[1] += total * 1e3
            row[2] += design.sink_count(name)
        for key, share in shares.items():
            for kind, value in parts.items():
                table[key][kind] += value * share * 1e3
            for kind, (inside, switched) in halves.items():
                split[key][kind][0] += inside * share * 1e3
                split[key][kind][1] += switched * share * 1e3
    power_by_unit.split = split
    return table, levels, report, energy


def row_order(key):
    unit, lane = key
    return (lane == "top", lane, UNIT_ORDER.index(unit) if unit in UNIT_ORDER else len(UNIT_ORDER), unit)


def rst_table(header, rows, left=1):
    """A simple table, the first columns left-aligned and the numbers right-aligned, None rows as rules."""
    widths = [max(len(str(row[k])) for row in [header] + rows if row) for k in range(len(header))]

    def line(cells):
        return "  ".join(str(cell).ljust(width) if k < left else str(cell).rjust(width)
                         for k, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    rule = "  ".join("=" * width for width in widths)
    lines = [rule, line(header), rule]
    for row in rows:
        lines.append("  ".join("-" * width for width in widths) if row is None else line(row))
    lines.append(rule)
    return "\n".join(lines)


def class_table(table, report):
    header = ["unit", "lane"] + list(CLASSES) + ["total"]
    rows = []
    sums = defaultdict(float)
    lane = None
    for key in sorted(table, key=row_order):
        if lane is not None and key[1] != lane:
            rows.append(None)
        lane = key[1]
        values = [table[key][kind] for kind in CLASSES]
        for kind, value in zip(CLASSES, values):
            sums[kind] += value
        rows.append([key[0], key[1]] + [f"{value:.2f}" for value in values] + [f"{sum(values):.2f}"])
    rows.append(None)
    rows.append(["total", ""] + [f"{sums[kind]:.2f}" for kind in CLASSES] + [f"{sum(sums.values()):.2f}"])
    text = rst_table(header, rows, left=2)
    return text + f"\n\nSign-off: {report['power_mw']:.2f} mW in all, {report['clock_power_mw']:.2f} clock, " \
                  f"{report['sequential_power_mw']:.2f} sequential, {report['macro_power_mw']:.2f} macro, " \
                  f"{report['combinational_power_mw']:.2f} combinational."


def split_table(split):
    """Internal and switching power by class, and by lane, in mW."""
    rows = []
    sums = [0.0, 0.0]
    for kind in CLASSES:
        inside = sum(parts[kind][0] for parts in split.values() if kind in parts)
        switched = sum(parts[kind][1] for parts in split.values() if kind in parts)
        sums[0] += inside
        sums[1] += switched
        rows.append([kind, f"{inside:.2f}", f"{switched:.2f}", f"{inside + switched:.2f}"])
    rows.append(None)
    for lane in sorted({lane for _, lane in split}, key=lambda lane: (lane == "top", lane)):
        inside = sum(value[0] for (unit, key_lane), parts in split.items() if key_lane == lane for value in parts.values())
        switched = sum(value[1] for (unit, key_lane), parts in split.items() if key_lane == lane for value in parts.values())
        rows.append([f"lane {lane}" if lane != "top" else "top", f"{inside:.2f}", f"{switched:.2f}", f"{inside + switched:.2f}"])
    rows.append(None)
    rows.append(["total", f"{sums[0]:.2f}", f"{sums[1]:.2f}", f"{sums[0] + sums[1]:.2f}"])
    return rst_table(["class or lane", "internal", "switching", "total"], rows)


def unit_totals(table):
    totals = defaultdict(float)
    for (unit, lane), parts in table.items():
        totals[unit] += sum(parts.values())
    return totals


def unit_table(table):
    lanes = sorted({lane for _, lane in table}, key=lambda lane: (lane == "top", lane))
    units = sorted({unit for unit, _ in table}, key=lambda unit: UNIT_ORDER.index(unit) if unit in UNIT_ORDER else 99)
    rows = []
    for unit in units:
        values = [sum(table[(unit, lane)].values()) if (unit, lane) in table else 0.0 for lane in lanes]
        rows.append([unit] + [f"{value:.2f}" if (unit, lane) in table else "" for value, lane in zip(values, lanes)]
                    + [f"{sum(values):.2f}"])
    rows.append(None)
    sums = [sum(sum(parts.values()) for (unit, lane), parts in table.items() if lane == column) for column in lanes]
    rows.append(["total"] + [f"{value:.2f}" for value in sums] + [f"{sum(sums):.2f}"])
    return rst_table(["unit"] + [f"lane {lane}" if lane != "top" else "top" for lane in lanes] + ["all"], rows)


def level_table(levels):
    rows = []
    for (level, clock) in sorted(levels):
        count, milliwatts, sinks = levels[(level, clock)]
        rows.append([str(level), clock, str(count), f"{sinks:.0f}", f"{milliwatts:.2f}"])
    return rst_table(["level", "clock", "cells", "clock pins below", "mW"], rows, left=2)


def comparison_table(before, after):
    rows = []
    first, second = unit_totals(before), unit_totals(after)
    for unit in sorted(set(first) | set(second), key=lambda unit: UNIT_ORDER.index(unit) if unit in UNIT_ORDER else 99):
        rows.append([unit, f"{first[unit]:.2f}", f"{second[unit]:.2f}", f"{second[unit] - first[unit]:+.2f}"])
    rows.append(None)
    for kind in CLASSES:
        a = sum(parts[kind] for parts in before.values())
        b = sum(parts[kind] for parts in after.values())
        rows.append([kind, f"{a:.2f}", f"{b:.2f}", f"{b - a:+.2f}"])
    rows.append(None)
    a = sum(sum(parts.values()) for parts in before.values())
    b = sum(sum(parts.values()) for parts in after.values())
    rows.append(["total", f"{a:.2f}", f"{b:.2f}", f"{b - a:+.2f}"])
    return rst_table(["unit or class", "before", "after", "change"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off power run")
    parser.add_argument("--after", help="instances.tsv of a second run, compared with the first")
    parser.add_argument("--liberty", default=PLATFORM_LIB, help="typical standard-cell Liberty")
    parser.add_argument("--clock-slew", type=float, default=0.05, help="slew at the flops' clock pins, ns")
    parser.add_argument("--liberty-energy", action="store_true",
                        help="charge the flop clock pins the Liberty's energy alone, not the timer's")
    args = parser.parse_args()

    table, levels, report, energy = power_by_unit(args.instances, args)
    print(f"Power by unit and lane in mW, {args.instances}\n")
    print(unit_table(table))
    print("\nPower by unit, lane and class in mW\n")
    print(class_table(table, report))
    print("\nInternal and switching power by class and by lane in mW (leakage with the internal)\n")
    print(split_table(power_by_unit.split))
    print("\nClock tree by level\n")
    print(level_table(levels))
    print("\nFlop clock pins, pJ a cycle in the held states (Liberty, sign-off timer)\n")
    print(rst_table(["master", "Liberty", "timer"],
                    [[cell, f"{kit:.4f}", f"{timer:.4f}"] for cell, (kit, timer) in sorted(energy.items())]))
    if args.after:
        after, after_levels, after_report, _ = power_by_unit(args.after, args)
        print(f"\nPower by unit and lane in mW, {args.after}\n")
        print(unit_table(after))
        print("\nPower by unit, lane and class in mW\n")
        print(class_table(after, after_report))
        print("\nInternal and switching power by class and by lane in mW (leakage with the internal)\n")
        print(split_table(power_by_unit.split))
        print("\nClock tree by level\n")
        print(level_table(after_levels))
        print("\nBefore and after, by unit and by class, in mW\n")
        print(comparison_table(table, after))


if __name__ == "__main__":
    main()
