#!/usr/bin/env python3
# Power by group and by unit
#
# Reads the sign-off's per-instance power (power/instances.tsv) with the routed netlist and the Liberty files that
# give each pin's direction. A cell joins the clock network if a clock port reaches its clock or data input through
# buffers, inverters, muxes and clock gates alone. A register or macro belongs to the unit that its name begins with;
# any other cell belongs to the unit whose registers and macros its output reaches first, counted by sink.
import argparse
import collections
import json
import re
import sys

PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tie|tap)")
CLOCK_PASS = re.compile(r"sg13g2_(buf|inv|mux2|lgcp|slgcp|dlygate)")
GATE_CELL = re.compile(r"sg13g2_s?lgcp")


def read_liberty(paths):
    """Pin directions and the cells that hold state, by cell name."""
    pins, state = {}, set()
    for path in paths:
        cell = None
        pin = None
        with open(path, errors="replace") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    pins.setdefault(cell, {})
                    continue
                if cell is None:
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    pin = found.group(2)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and pin is not None:
                    pins[cell][pin] = found.group(1)
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|statetable)\s*\(", line):
                    state.add(cell)
    return pins, state


def read_netlist(path):
    """Instances with their cell and pin connections, and the ports by direction."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    ports = {}
    for direction, name in re.findall(r"\b(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^\s;,]+)\s*;", text):
        ports[name] = direction
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net.startswith("{"):
                # Split a concatenation on a bus pin into its bits, the first being the highest
                bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                connections[pin] = net.lstrip("\\").strip()
        instances[name] = (cell, connections)
    return instances, ports


def port_base(net):
    return re.sub(r"\[\d+\]$", "", net)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="the routed netlist that the run read")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock-port", action="append", required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=MW: a hardened block's cell and the power of one copy, from its own run")
    parser.add_argument("--label", default="")
    parser.add_argument("--json", help="write the table as JSON too")
    args = parser.parse_args()

    pins, state = read_liberty(args.liberty)
    blocks = {}
    for item in args.block:
        name, value = item.split("=")
        blocks[name] = float(value)
    instances, ports = read_netlist(args.netlist)
    print(f"power_table: {len(instances)} instances, {len(ports)} ports in {args.netlist}", file=sys.stderr)

    power = {}
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_table: FAIL, unexpected header in {args.instances}: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_table: FAIL, line {number} of {args.instances} has {len(fields)} fields")
            power[fields[0]] = (fields[1], float(fields[5]) * 1e3)
    # Filler and other physical cells stand in the layout only
    missing = [name for name, (cell, _) in power.items() if name not in instances and not PHYSICAL.match(cell)]
    if missing:
        sys.exit(f"power_table: FAIL, {len(missing)} instances of the power table are not in the netlist, "
                 f"such as {missing[:3]}")
    unknown = sorted({cell for cell, _ in instances.values() if cell not in pins})
    if unknown:
        sys.exit(f"power_table: FAIL, no Liberty for {unknown}")

    def direction(cell, pin):
        if pin in pins[cell]:
            return pins[cell][pin]
        base = re.sub(r"\[\d+\]$", "", pin)
        bus = pins[cell].get(base)
        if bus is None:
            sys.exit(f"power_table: FAIL, {cell} has no pin {pin}")
        return bus

    readers = collections.defaultdict(list)
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if direction(cell, pin) == "input":
                readers[net].append((name, pin))

    # Clock network
    clock_cells = set()
    clock_nets = set()
    frontier = [net for net in readers if port_base(net) in args.clock_port]
    if not frontier:
        sys.exit(f"power_table: FAIL, no net of the clock ports {args.clock_port}")
    while frontier:
        net = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for name, pin in readers[net]:
            cell, connections = instances[name]
            if (cell in state and not GATE_CELL.match(cell)) or not CLOCK_PASS.match(cell):
                continue
            if GATE_CELL.match(cell) and pin != "CLK":
                continue
            clock_cells.add(name)
            for out_pin, out_net in connections.items():
                if direction(cell, out_pin) == "output":
                    frontier.append(out_net)

    def named_unit(name, cell):
        if cell in blocks:
            return name
        if "." in name:
            unit = name.split(".")[0]
            return re.sub(r"\[\d+\]$", "", unit)
        return "own registers"

    def is_sink(name):
        cell = instances[name][0]
        return (cell in state and not GATE_CELL.match(cell)) or cell.startswith("RM_") or cell in blocks

    # Unit of each other cell, by the sinks that its output reaches first
    unit_of = {}
    for name, (cell, _) in instances.items():
        if is_sink(name):
            unit_of[name] = named_unit(name, cell)
    memo = {}

    def reach(name):
        if name in memo:
            return memo[name]
        counts = collections.Counter()
        seen = {name}
        frontier = [name]
        depth = 0
        while frontier and not counts and depth < 40:
            following = []
            for current in frontier:
                cell, connections = instances[current]
                for pin, net in connections.items():
                    if direction(cell, pin) != "output":
                        continue
                    if port_base(net) in ports and ports[port_base(net)] == "output":
                        counts["block ports"] += 1
                    for reader, _ in readers[net]:
                        if reader in seen:
                            continue
                        seen.add(reader)
                        if reader in unit_of and is_sink(reader):
                            counts[unit_of[reader]] += 1
                        else:
                            following.append(reader)
            frontier = following
            depth += 1
        memo[name] = counts
        return counts

    for name, (cell, _) in instances.items():
        if name in unit_of:
            continue
        if name in clock_cells:
            continue
        counts = reach(name)
        unit_of[name] = counts.most_common(1)[0][0] if counts else "unattributed"

    # Clock cells by the registers they clock
    for name in clock_cells:
        counts = collections.Counter()
        frontier = [name]
        seen = {name}
        while frontier:
            current = frontier.pop()
            cell, connections = instances[current]
            for pin, net in connections.items():
                if direction(cell, pin) != "output":
                    continue
                for reader, _ in readers[net]:
                    if reader in seen:
                        continue
                    seen.add(reader)
                    if reader in clock_cells:
                        frontier.append(reader)
                    elif is_sink(reader):
                        counts[unit_of[reader]] += 1
        unit_of[name] = counts.most_common(1)[0][0] if counts else "unattributed"

    # Tables
    groups = ["clock network", "sequential", "combinational", "macros", "physical"]
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    cells = collections.defaultdict(lambda: collections.defaultdict(int))
    for name, (cell, milliwatts) in power.items():
        if cell in blocks:
            milliwatts = blocks[cell]
        if name in clock_cells:
            group = "clock network"
        elif cell in state:
            group = "sequential"
        elif cell.startswith("RM_") or cell in blocks:
            group = "macros"
        elif PHYSICAL.match(cell):
            group = "physical"
        else:
            group = "combinational"
        unit = unit_of.get(name, "physical cells" if group == "physical" else "unattributed")
        table[unit][group] += milliwatts
        cells[unit][group] += 1
    total = sum(sum(row.values()) for row in table.values())
    units = sorted(table, key=lambda unit: -sum(table[unit].values()))
    print(f"Power by group and unit, mW{' (' + args.label + ')' if args.label else ''}")
    print(f"{'unit':28s}" + "".join(f"{group:>15s}" for group in groups) + f"{'total':>10s}{'share':>8s}")
    for unit in units:
        row = table[unit]
        print(f"{unit:28s}" + "".join(f"{row[group]:15.3f}" for group in groups)
              + f"{sum(row.values()):10.3f}{100 * sum(row.values()) / total:7.1f}%")
    sums = {group: sum(table[unit][group] for unit in units) for group in groups}
    print(f"{'total':28s}" + "".join(f"{sums[group]:15.3f}" for group in groups) + f"{total:10.3f}{100.0:7.1f}%")
    print(f"{'cells':28s}" + "".join(f"{sum(cells[u][g] for u in units):15d}" for g in groups))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"label": args.label, "total_mw": total, "groups": sums,
                       "units": {unit: dict(table[unit]) for unit in units},
                       "cells": {unit: dict(cells[unit]) for unit in units}}, handle, indent=1, sort_keys=True)


if __name__ == "__main__":
    main()
