#!/usr/bin/env python3
"""Functional ECO patch of a routed netlist from a changed, synthesized netlist of the same design.

Registers, macros, partitions and ports keep their names in both. Each of their input pins is compared: by the
structure of its fan-in cone, by random simulation, and where those disagree by SAT sweeping of both cones. Where
one routed net carries the whole change, that net's loads move to the changed netlist's net, which is built
from the gates that the routed netlist lacks, and a gate that also feeds unchanged pins is copied. Otherwise each
changed pin gets its whole new cone. Any other net of a new cone that is proved equal to a routed net is taken
from the routed netlist. The patch is written as Tcl lists for the ECO stage.

usage: cone_diff.py --routed ROUTED.v --changed SYNTHESIZED.v --liberty CELLS.lib [--macro-liberty MACRO.lib ...]
    --out PATCH.tcl
"""

import argparse
import hashlib
import io
import os
import random
import re
import subprocess
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[A-Za-z_]\S*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
KEYWORDS = ("module", "input", "output", "wire", "inout", "assign", "endmodule")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def split_nets(text):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [clean(part) for part in text[1:-1].split(",")]
    return [clean(text)]


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}); bus pins are split into bits. Takes any layout of the statements."""
    instances = {}
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        pins = {}
        for pin, connection in PIN.findall(match.group(3)):
            bits = split_nets(connection)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
        instances[clean(match.group(2))] = (match.group(1), pins)
    return instances


def read_cells(paths, macro_paths):
    """Cells of the Liberty files as cell -> (output pins, input pins, combinational, {output: function}). A bus
    gives its bits. Cells of the macro files are never combinational."""
    cells = {}
    functions = {}
    sequential = set()
    for path in paths + macro_paths:
        cell = None
        pins = []
        current = ""
        types = {}
        type_name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*type\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    type_name = match.group(1)
                    types[type_name] = {}
                    continue
                match = re.match(r"\s*bit_(from|to)\s*:\s*(\d+)", line)
                if match and type_name is not None:
                    types[type_name][match.group(1)] = int(match.group(2))
                    continue
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = ([], [])
                    functions[cell] = {}
                    if path in macro_paths:
                        sequential.add(cell)
                    type_name = None
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|ff_bank|latch|statetable|clock_gating_integrated_cell)\b", line):
                    sequential.add(cell)
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pins = [match.group(2)] if match.group(1) == "pin" else ["bus " + match.group(2)]
                    current = pins[0]
                    continue
                match = re.match(r"\s*bus_type\s*:\s*\"?(\w+)\"?", line)
                if match and pins and pins[0].startswith("bus "):
                    width = types.get(match.group(1), {})
                    if len(width) != 2:
                        sys.exit(f"cone_diff: {path}: bus type {match.group(1)} of {cell} has no width")
                    name = pins[0][4:]
                    low, high = sorted(width.values())
                    pins = [f"{name}[{index}]" for index in range(low, high + 1)]
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pins and not pins[0].startswith("bus "):
                    cells[cell][0 if match.group(1) == "output" else 1].extend(pins)
                    pins = []
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and not current.startswith("bus "):
                    functions[cell][current] = match.group(1)
    return {name: (outputs, inputs, name not in sequential, functions[name])
            for name, (outputs, inputs) in cells.items()}


def is_buffer(cells, cell):
    """A cell whose one output follows its one input: a buffer or a delay cell."""
    outputs, inputs, combinational, functions = cells[cell]
    return combinational and len(outputs) == 1 and len(inputs) == 1 and functions.get(outputs[0]) == inputs[0]


class Netlist:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.boundary_driver = {}
        for name, (cell, pins) in instances.items():
            if cell not in cells:
                sys.exit(f"cone_diff: no Liberty view of {cell} ({name})")
            for pin in cells[cell][0]:
                if pin in pins:
                    if cells[cell][2]:
                        self.driver[pins[pin]] = (name, pin)
                    else:
                        self.boundary_driver[pins[pin]] = (name, pin)
        self.structure = {}
        self.values = {}

    def combinational(self, name):
        return self.cells[self.instances[name][0]][2]

    def source(self, net):
        """The net seen through buffers."""
        while net in self.driver and is_buffer(self.cells, self.instances[self.driver[net][0]][0]):
            name, _ = self.driver[net]
            cell, pins = self.instances[name]
            net = pins[self.cells[cell][1][0]]
        return net

    def boundary(self, net):
        """Name of a net that no gate drives: a constant, an output of a register, macro or partition, or a port."""
        if re.match(r"1'[bh][01]$", net):
            return "constant " + net[-1]
        if net in self.boundary_driver:
            return "pin {%s} %s" % self.boundary_driver[net]
        return "port {%s}" % net

    def inputs(self, net):
        name, pin = self.driver[net]
        cell, pins = self.instances[name]
        return [(p, self.source(pins[p])) for p in sorted(self.cells[cell][1]) if p in pins]

    def walk(self, net, table, leaf, node):
        """Value of net by a depth-first walk of its cone, kept in table."""
        net = self.source(net)
        stack = [net]
        while stack:
            top = stack[-1]
            if top in table:
                stack.pop()
                continue
            if top not in self.driver:
                table[top] = leaf(top)
                stack.pop()
                continue
            missing = [n for _, n in self.inputs(top) if n not in table]
            if missing:
                stack.extend(missing)
                continue
            table[top] = node(top)
            stack.pop()
        return table[net]

    def signature(self, net):
        """Structure of the cone: equal signatures are equal functions of the same leaves."""
        def node(net):
            name, pin = self.driver[net]
            text = self.instances[name][0] + "." + pin + "(" + ",".join(self.structure[n] for _, n in self.inputs(net)) + ")"
            return hashlib.sha1(text.encode()).hexdigest()
        return self.walk(net, self.structure, self.boundary, node)

    def value(self, net, table=None):
        """Value of the cone under the random leaf values, one bit a pattern. A table given with some nets' values
        already in it overrides them."""
        if table is None:
            table = self.values

        def leaf(net):
            name = self.boundary(net)
            if name.startswith("constant "):
                return MASK if name.endswith("1") else 0
            return random_value(name)

        def node(net):
            name, pin = self.driver[net]
            cell = self.instances[name][0]
            function = self.cells[cell][3].get(pin)
            if function is None:
                sys.exit(f"cone_diff: {cell}/{pin} has no function")
            return evaluate(function, {p: table[n] for p, n in self.inputs(net)})
        return self.walk(net, table, leaf, node)

    def fanout_pins(self, net):
        """Pins of registers, macros and partitions, and ports, that the net reaches through gates."""
        if not hasattr(self, "loads"):
            self.loads = {}
            for name, (cell, pins) in self.instances.items():
                for pin, load in pins.items():
                    if pin in self.cells[cell][1]:
                        self.loads.setdefault(load, []).append((name, pin))
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, []):
                cell, pins = self.instances[name]
                if self.cells[cell][2]:
                    stack.extend(pins[p] for p in self.cells[cell][0] if p in pins)
                else:
                    found.add((name, pin))
        return found


PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def random_value(name):
    """The same random patterns for a leaf in both netlists. A register's inverted output is the complement."""
    inverted = re.match(r"(pin \{.*\}) Q_N$", name)
    if inverted:
        return ~random_value(inverted.group(1) + " Q") & MASK
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(PATTERNS)


EXPRESSIONS = {}


def evaluate(function, values):
    if function not in EXPRESSIONS:
        text = function.replace("!", "~").replace("*", "&").replace("+", "|")
        EXPRESSIONS[function] = compile(text, function, "eval")
    return eval(EXPRESSIONS[function], {}, values) & MASK


def blif_name(text):
    return re.sub(r"[^A-Za-z0-9_]", lambda m: "_%02x" % ord(m.group(0)), text)


def truth_rows(function, inputs):
    """Rows of a BLIF cover for a function of the given inputs."""
    rows = []
    for number in range(1 << len(inputs)):
        values = {pin: MASK if (number >> index) & 1 else 0 for index, pin in enumerate(inputs)}
        if evaluate(function, values):
            rows.append("".join(str((number >> index) & 1) for index in range(len(inputs))) + " 1")
    return rows


def write_cone(out, netlist, prefix, nets, done, cuts=None):
    """Gates of the cones of nets into a BLIF model, leaves as inputs named by their boundary. A net in cuts is
    taken as the BLIF net given there."""
    cuts = cuts or {}
    stack = [netlist.source(n) for n in nets]
    leaves = set()
    while stack:
        net = stack.pop()
        if (prefix, net) in done:
            continue
        done.add((prefix, net))
        if net in cuts:
            out.write(f".names {cuts[net]} {prefix}{blif_name(net)}\n1 1\n")
            continue
        if net not in netlist.driver:
            leaf = netlist.boundary(net)
            if leaf.startswith("constant "):
                out.write(f".names {prefix}{blif_name(net)}\n" + ("1\n" if leaf.endswith("1") else ""))
            else:
                out.write(f".names L{blif_name(leaf)} {prefix}{blif_name(net)}\n1 1\n")
                leaves.add(leaf)
            continue
        name, pin = netlist.driver[net]
        cell = netlist.instances[name][0]
        inputs = netlist.inputs(net)
        names = " ".join(prefix + blif_name(n) for _, n in inputs)
        out.write(f".names {names} {prefix}{blif_name(net)}\n")
        for row in truth_rows(netlist.cells[cell][3][pin], [p for p, _ in inputs]):
            out.write(row + "\n")
        stack.extend(n for _, n in inputs)
    return leaves


def prove_unchanged(released, changed, pins, folder, links=None):
    """The pins, as (instance, pin, changed net, released net), whose cones are proved equal. A miter of both
    cones goes through SAT sweeping, and an output left at constant 0 is proved; any other counts as changed."""
    miter = f"{folder}/miter.blif"
    swept = f"{folder}/swept.blif"
    body = io.StringIO()
    done = set()
    leaves = set()
    cuts = {}
    for old_net, new_net in (links or {}).items():
        leaves |= write_cone(body, changed, "c_", [new_net], done)
        cuts[old_net] = "c_" + blif_name(changed.source(new_net))
    for index, (_, _, new_net, old_net) in enumerate(pins):
        leaves |= write_cone(body, released, "r_", [old_net], done, cuts)
        leaves |= write_cone(body, changed, "c_", [new_net], done)
        body.write(f".names r_{blif_name(released.source(old_net))} c_{blif_name(changed.source(new_net))} o{index}\n"
                   "10 1\n01 1\n")
    with open(miter, "w") as out:
        out.write(".model miter\n.inputs " + " ".join("L" + blif_name(leaf) for leaf in sorted(leaves)) + "\n")
        out.write(".outputs " + " ".join(f"o{index}" for index in range(len(pins))) + "\n")
        out.write(body.getvalue())
        out.write(".end\n")
    command = f"read_blif {miter}; strash; fraig -C 100000; write_blif {swept}"
    print(f"cone_diff: proving {len(pins)} cones equal by SAT sweeping ({command})")
    result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(swept):
        sys.exit(f"cone_diff: SAT sweeping failed:\n{result.stdout}\n{result.stderr}")
    constant = set()
    with open(swept) as handle:
        lines = handle.read().replace("\\\n", " ").split("\n")
    for number, line in enumerate(lines):
        words = line.split()
        if len(words) == 2 and words[0] == ".names" and re.match(r"o\d+$", words[1]):
            following = lines[number + 1].strip() if number + 1 < len(lines) else ""
            if not following or following.startswith(".") or following == "0":
                constant.add(int(words[1][1:]))
    return [pin for index, pin in enumerate(pins) if index in constant]


def cone_nets(netlist, net):
    seen = set()
    stack = [netlist.source(net)]
    while stack:
        current = netlist.source(stack.pop())
        if current in seen or current not in netlist.driver:
            continue
        seen.add(current)
        stack.extend(n for _, n in netlist.inputs(current))
    return seen


def last_new_nets(netlist, other, endpoints):
    """Nets in the cone of every changed pin whose function the other netlist lacks, and that feed no other such
    net: the places where a change can start."""
    counts = {}
    for name, pin in endpoints:
        for net in cone_nets(netlist, netlist.instances[name][1][pin]):
            counts[net] = counts.get(net, 0) + 1
    values = {other.value(net) for net in other.driver}
    common = {net for net, count in counts.items() if count == len(endpoints) and netlist.value(net) not in values}
    last = []
    for net in common:
        if not any(net != other_net and net in cone_nets(netlist, other_net) for other_net in common):
            last.append(net)
    return sorted(last)


def forward_nets(netlist, net):
    """Nets that the net reaches through gates."""
    netlist.fanout_pins(net)
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        for name, _ in netlist.loads.get(current, []):
            cell, pins = netlist.instances[name]
            if netlist.cells[cell][2]:
                for pin in netlist.cells[cell][0]:
                    if pin in pins and pins[pin] not in seen:
                        seen.add(pins[pin])
                        stack.append(pins[pin])
    return seen


def find_rectification(released, changed, endpoints, folder):
    """Where one released net carries the whole change: the changed netlist's net that replaces it, and a plan
    that keeps the released logic. Every net that the released net reaches is pure (it reaches only changed pins),
    clean (none) or mixed. A mixed gate gets a copy that reads the new values, and each load of the released net
    or of a mixed net moves to the new value where it reaches only changed pins. Returns (the rewired netlist,
    the copied gates, the moved pins, the changed net) or None."""
    pins = [(name, pin) for name, pin, _ in endpoints]
    changed_pins = set(pins)
    olds = last_new_nets(released, changed, pins)
    news = last_new_nets(changed, released, pins)
    print(f"cone_diff: {len(olds)} released and {len(news)} changed nets where the change may start")
    for old in olds:
        reached = released.fanout_pins(old)
        if not changed_pins <= reached:
            continue
        kind = {}
        for net in forward_nets(released, old) | {old}:
            touched = released.fanout_pins(net) & reached
            kind[net] = "pure" if touched <= changed_pins else "clean" if not touched & changed_pins else "mixed"
        mixed = sorted(net for net, value in kind.items() if value == "mixed" and net != old)

        # The released netlist rewired by the plan, with the new value as a net of its own
        instances = dict(released.instances)
        renamed = {old: "eco change"}
        renamed.update({net: "eco new " + net for net in mixed})
        copies = []
        moved = []
        for net in mixed:
            name, pin = released.driver[net]
            cell, connections = released.instances[name]
            copy = {p: renamed.get(n, n) if p in released.cells[cell][1] else n
                    for p, n in connections.items() if p in released.cells[cell][1] or p == pin}
            copy[pin] = renamed[net]
            instances["eco copy " + name] = (cell, copy)
            copies.append(("eco copy " + name, name))
        for name, (cell, connections) in released.instances.items():
            for pin, net in connections.items():
                if pin not in released.cells[cell][1] or net not in renamed:
                    continue
                if released.cells[cell][2]:
                    outputs = [connections[p] for p in released.cells[cell][0] if p in connections]
                    if not all(kind.get(o) == "pure" for o in outputs):
                        continue
                elif (name, pin) not in changed_pins:
                    continue
                cell, rewired_pins = instances[name]
                rewired_pins = dict(rewired_pins)
                rewired_pins[pin] = renamed[net]
                instances[name] = (cell, rewired_pins)
                moved.append((name, pin, net))
        rewired = Netlist(instances, released.cells)
        for new in news:
            if any(rewired.value(rewired.instances[name][1][pin], {"eco change": changed.value(new)}) !=
                   changed.value(changed.instances[name][1][pin]) for name, pin in reached):
                continue
            checked = [(name, pin, changed.instances[name][1][pin], rewired.instances[name][1][pin])
                       for name, pin in sorted(reached)]
            proved = prove_unchanged(rewired, changed, checked, folder, {"eco change": new})
            print(f"cone_diff: {old} replaced by {new}, with {len(copies)} gates copied and {len(moved)} pins moved: "
                  f"{len(proved)} of {len(checked)} pins proved equal")
            if len(proved) == len(checked):
                return rewired, copies, moved, new, renamed
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--macro-liberty", default=[], action="append")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_cells(args.liberty, args.macro_liberty)
    print(f"cone_diff: {len(cells)} cells in {len(args.liberty) + len(args.macro_liberty)} Liberty files")
    released = Netlist(read_netlist(args.routed), cells)
    changed = Netlist(read_netlist(args.changed), cells)
    print(f"cone_diff: {len(released.instances)} instances in the routed netlist, {len(changed.instances)} in the "
          "changed one")

    # Find every pin of a register, macro or partition whose cone has changed
    endpoints = []
    candidates = []
    for name, (cell, pins) in sorted(changed.instances.items()):
        if cells[cell][2]:
            continue
        if name not in released.instances:
            sys.exit(f"cone_diff: {name} ({cell}) is new; the patch may not add registers or macros")
        old_pins = released.instances[name][1]
        for pin, net in sorted(pins.items()):
            if pin not in old_pins:
                sys.exit(f"cone_diff: {name}/{pin} is new")
            if pin in cells[cell][0]:
                continue
            if changed.signature(net) == released.signature(old_pins[pin]):
                continue
            if changed.value(net) != released.value(old_pins[pin]):
                endpoints.append((name, pin, net))
            else:
                candidates.append((name, pin, net, old_pins[pin]))
    for name in released.instances:
        if not released.combinational(name) and name not in changed.instances:
            sys.exit(f"cone_diff: {name} is gone; the patch may not remove registers or macros")
    print(f"cone_diff: {len(endpoints)} register and macro pins differ in simulation, {len(candidates)} others "
          "differ in structure alone")
    folder = os.path.dirname(os.path.abspath(args.out))
    proved = prove_unchanged(released, changed, candidates, folder)
    proved_names = {(name, pin) for name, pin, _, _ in proved}
    endpoints += [(name, pin, net) for name, pin, net, _ in candidates if (name, pin) not in proved_names]
    print(f"cone_diff: {len(proved)} proved equal, {len(endpoints)} register and macro pins with a changed cone")

    # Where one routed net carries the whole change, move its loads; else copy every changed pin's cone
    changed_pins = list(endpoints)
    copies = []
    found = find_rectification(released, changed, endpoints, folder) if endpoints else None
    if found is not None:
        rewired, copies, moved, new, renamed = found
        print(f"cone_diff: {len(copies)} gates copied and {len(moved)} pins moved to the changed netlist's {new}, "
              f"instead of new cones for {len(endpoints)} pins")
        endpoints = [(name, pin, renamed[net]) for name, pin, net in moved]
        roots = [new]
    else:
        copies = []
        roots = [net for _, _, net in endpoints]

    # Reuse a routed net of the same cone. A net of the same function under another structure is reused once the
    # SAT sweep proves it.
    reusable = {}
    by_value = {}
    for net, (name, pin) in released.driver.items():
        if not is_buffer(cells, released.instances[name][0]):
            reusable.setdefault(released.signature(net), (name, pin))
            by_value.setdefault(released.value(net), net)
    candidates = []
    stack = list(roots)
    seen = set()
    while stack:
        net = changed.source(stack.pop())
        if net in seen or net not in changed.driver or changed.signature(net) in reusable:
            continue
        seen.add(net)
        match = by_value.get(changed.value(net))
        if match is not None:
            candidates.append((released.driver[match][0], released.driver[match][1], net, match))
        stack.extend(n for _, n in changed.inputs(net))
    proved = prove_unchanged(released, changed, candidates, folder)
    equal = {net: (name, pin) for name, pin, net, _ in proved}
    print(f"cone_diff: {len(proved)} of {len(candidates)} nets of the new cones proved equal to released nets")

    def reference(net):
        """A routed net that carries the changed netlist's net, or None for a new one."""
        net = changed.source(net)
        if net not in changed.driver:
            if re.match(r"1'[bh][01]$", net):
                return None
            return ("boundary", changed.boundary(net))
        return reusable.get(changed.signature(net)) or equal.get(net)

    # Copy the cones down to the reused nets
    new_cells = {}
    order = []
    stack = list(roots)
    while stack:
        net = changed.source(stack.pop())
        if reference(net) is not None or net in new_cells:
            continue
        if net not in changed.driver:
            new_cells[net] = None
            continue
        name, pin = changed.driver[net]
        new_cells[net] = name
        order.append(net)
        cell, pins = changed.instances[name]
        stack.extend(pins[p] for p in changed.cells[cell][1] if p in pins)

    def connection(net):
        if net == "eco change":
            return connection(new)
        if net.startswith("eco new "):
            return "new {" + net + "}"
        net = changed.source(net)
        found = reference(net)
        if found is None:
            if new_cells.get(net) is None:
                return "constant " + net[-1]
            return "new " + net
        if found[0] == "boundary":
            return found[1]
        return "pin {" + found[0] + "} " + found[1]

    with open(args.out, "w") as out:
        out.write("# Generated by eco/cone_diff.py from\n")
        out.write(f"#   routed  {args.routed}\n#   changed {args.changed}\n")
        out.write("# Each gate: name in the changed netlist, cell, output pin and net, and its inputs.\n")
        out.write("set eco_gates {\n")
        for net in sorted(order):
            name = new_cells[net]
            cell, pins = changed.instances[name]
            out_pin = changed.driver[net][1]
            inputs = " ".join("{" + p + " {" + connection(pins[p]) + "}}" for p in sorted(changed.cells[cell][1])
                              if p in pins)
            out.write(f"  {{{{{name}}} {cell} {out_pin} {{{net}}} {{{inputs}}}}}\n")
        for copy, name in copies:
            cell, pins = rewired.instances[copy]
            out_pin = [p for p in cells[cell][0] if p in pins][0]

            def original(net):
                if net == "eco change" or net.startswith("eco new "):
                    return connection(net)
                net = released.source(net)
                if net in released.driver:
                    return "pin {%s} %s" % released.driver[net]
                return released.boundary(net)
            inputs = " ".join("{" + p + " {" + original(pins[p]) + "}}" for p in sorted(cells[cell][1]) if p in pins)
            out.write(f"  {{{{{name}_copy}} {cell} {out_pin} {{{pins[out_pin]}}} {{{inputs}}}}}\n")
        out.write("}\n")
        out.write("# Each pin that the patch moves, of a register, macro or gate, and what now drives it.\n")
        out.write("set eco_endpoints {\n")
        for name, pin, net in endpoints:
            out.write(f"  {{{{{name}}} {pin} {{{connection(net)}}}}}\n")
        out.write("}\n")
    print(f"cone_diff: {len(order) + len(copies)} new gates and {len(endpoints)} pins moved, written to {args.out}")
    for name, pin, _ in changed_pins:
        print(f"cone_diff: changed {name}/{pin}")


if __name__ == "__main__":
    main()
