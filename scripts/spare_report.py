#!/usr/bin/env python3
# Spare cell report

import argparse
import collections
import math
import re
import sys
import time
import traceback

try:
    import numpy
except ImportError:
    numpy = None

PREFIX = "sg13g2_"
PHYSICAL_NAMES = re.compile(r"sg13g2_(fill|decap)_")
PHYSICAL_CLASSES = {"WELLTAP", "SPACER"}
TIE_CELLS = {"sg13g2_tielo", "sg13g2_tiehi"}
SPARE_NAME = re.compile(r"spare_(\d{3,})_(\w+?)_(\d+)$")
PLACED_STATES = {"PLACED", "FIXED", "COVER"}
ROTATED = {"E", "W", "FE", "FW"}

# A content held by fewer clusters than this share of all, or than two, is not taken as a kind of its own
KIND_SHARE = 0.05


class ReportError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.class_words = None
        self.size = None
        self.inputs = []
        self.outputs = []
        self.direction = {}

    def is_flop(self):
        return "CLK" in self.inputs and ("Q" in self.outputs or "Q_N" in self.outputs)


class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "placed")

    def __init__(self, name, master, x, y, orient, placed):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.placed = placed


def say(level, text):
    print(f"spare-report: {level}: {text}", flush=True)


def read_lef(path, macros):
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise ReportError(f"can't read the LEF {path}: {error.strerror}")
    macro = None
    pin = None
    properties = False
    ended = False
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            key = words[0]
            if properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                if key == "PROPERTYDEFINITIONS":
                    properties = True
                elif key == "MACRO":
                    if len(words) != 2:
                        raise ReportError(f"can't read the LEF line {where}: '{line.strip()}'")
                    macro = Macro(words[1])
                elif key == "END" and words[1:2] == ["LIBRARY"]:
                    ended = True
                continue
            if pin is not None:
                if key == "DIRECTION":
                    if len(words) < 3 or words[-1] != ";":
                        raise ReportError(f"can't read the LEF line {where}: '{line.strip()}'")
                    pin["direction"] = words[1]
                elif key == "USE" and len(words) >= 2:
                    pin["use"] = words[1]
                elif key == "END" and words[1:2] == [pin["name"]]:
                    if pin["use"] not in ("POWER", "GROUND"):
                        macro.direction[pin["name"]] = pin["direction"]
                        if pin["direction"] == "INPUT":
                            macro.inputs.append(pin["name"])
                        elif pin["direction"] is not None:
                            macro.outputs.append(pin["name"])
                        else:
                            raise ReportError(f"{where}: pin {pin['name']} of {macro.name} has no direction")
                    pin = None
                continue
            if key == "CLASS":
                if words[-1] != ";":
                    raise ReportError(f"can't read the LEF line {where}: '{line.strip()}'")
                macro.class_words = words[1:-1]
            elif key == "SIZE":
                try:
                    if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                        raise ValueError
                    macro.size = (float(words[1]), float(words[3]))
                except ValueError:
                    raise ReportError(f"can't read the LEF line {where}: '{line.strip()}'")
            elif key == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": None}
            elif key == "END" and words[1:2] == [macro.name]:
                if macro.size is None or macro.class_words is None:
                    raise ReportError(f"{where}: macro {macro.name} has no SIZE or CLASS")
                macros[macro.name] = macro
                macro = None
    if macro is not None:
        raise ReportError(f"the LEF {path} ends inside macro {macro.name}")
    if not ended:
        raise ReportError(f"the LEF {path} ends before END LIBRARY")


def statement_tokens(lines, first, where):
    """Tokens of one DEF statement from its first line on, up to and including its ';'."""
    tokens = first.split()
    while tokens[-1] != ";":
        try:
            number, line = next(lines)
        except StopIteration:
            raise ReportError(f"the DEF ends inside COMPONENTS, in the statement that begins at line {where}")
        tokens.extend(line.split())
    return tokens


def read_component(tokens, where):
    if len(tokens) < 4:
        raise ReportError(f"can't read the component at DEF line {where}")
    name, master = tokens[1], tokens[2]
    placed = False
    x = y = 0
    orient = "N"
    index = 3
    while index < len(tokens) - 1:
        if tokens[index] != "+":
            index += 1
            continue
        key = tokens[index + 1] if index + 1 < len(tokens) else ""
        if key in PLACED_STATES:
            try:
                if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                    raise ValueError
                x = int(tokens[index + 3])
                y = int(tokens[index + 4])
                orient = tokens[index + 6]
            except (IndexError, ValueError):
                raise ReportError(f"can't read the placement of {name} at DEF line {where}")
            placed = True
            index += 7
        else:
            index += 2
    return Component(name, master, x, y, orient, placed)


def read_connections(tokens, where):
    connections = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token != "(":
            raise ReportError(f"can't read the net connection at DEF line {where}: '{' '.join(tokens)}'")
        try:
            close = tokens.index(")", index)
        except ValueError:
            raise ReportError(f"can't read the net connection at DEF line {where}: '{' '.join(tokens)}'")
        if close - index < 3:
            raise ReportError(f"can't read the net connection at DEF line {where}: '{' '.join(tokens)}'")
        connections.append((tokens[index + 1], tokens[index + 2]))
        index = close + 1
    return connections


def read_def(path, level):
    """Components, and the nets that reach a spare, read as a stream without the routing."""
    try:
        handle = open(path, errors="replace", buffering=1 << 20)
    except OSError as error:
        raise ReportError(f"can't read the DEF {path}: {error.strerror}")
    design = None
    units = None
    components = {}
    component_count = None
    nets = {}
    net_count = None
    nets_read = 0
    section = None
    skipped = None
    ended = False
    with handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            # Skip routing and special nets, the bulk of the file
            if skipped:
                if line.startswith("END "):
                    section = skipped = None
                continue
            if section == "route":
                if ";" not in line:
                    continue
                section = "NETS"
                rest = line[line.index(";") + 1:].strip()
                if not rest:
                    continue
                line = rest
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            key = words[0]

            if section == "COMPONENTS":
                if key == "-":
                    tokens = statement_tokens(lines, stripped, number)
                    component = read_component(tokens, number)
                    if component.name in components:
                        raise ReportError(f"the DEF has the component {component.name} twice (line {number})")
                    components[component.name] = component
                elif stripped == "END COMPONENTS":
                    section = None
                else:
                    raise ReportError(f"can't read the DEF line {number} in COMPONENTS: '{stripped[:80]}'")
                continue

            if section == "NETS":
                if key == "-":
                    nets_read += 1
                    name = words[1] if len(words) > 1 else None
                    if name is None:
                        raise ReportError(f"can't read the net at DEF line {number}")
                    tokens = words[2:]
                    # Gather the connections, which come before the first option
                    while "+" not in tokens and ";" not in tokens:
                        try:
                            number, more = next(lines)
                        except StopIteration:
                            raise ReportError(f"the DEF ends inside NETS, in net {name}")
                        tokens.extend(more.split())
                    stops = [tokens.index(mark) for mark in ("+", ";") if mark in tokens]
                    stop = min(stops)
                    if "spare_" in " ".join(tokens[:stop]):
                        nets[name] = read_connections(tokens[:stop], number)
                    if ";" not in tokens[stop:]:
                        section = "route"
                elif stripped == "END NETS":
                    section = None
                else:
                    raise ReportError(f"can't read the DEF line {number} in NETS: '{stripped[:80]}'")
                continue

            if key == "DESIGN" and len(words) >= 2:
                design = words[1]
            elif key == "UNITS":
                try:
                    if words[1:3] != ["DISTANCE", "MICRONS"]:
                        raise ValueError
                    units = int(words[3])
                except (IndexError, ValueError):
                    raise ReportError(f"can't read the DEF line {number}: '{stripped}'")
            elif key == "COMPONENTS":
                try:
                    component_count = int(words[1])
                except (IndexError, ValueError):
                    raise ReportError(f"can't read the DEF line {number}: '{stripped}'")
                section = "COMPONENTS"
            elif key == "NETS":
                try:
                    net_count = int(words[1])
                except (IndexError, ValueError):
                    raise ReportError(f"can't read the DEF line {number}: '{stripped}'")
                section = "NETS"
            elif key in ("SPECIALNETS", "PINS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS",
                         "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "SLOTS", "STYLES", "SCANCHAINS",
                         "PINPROPERTIES"):
                section = skipped = key
            elif stripped == "END DESIGN":
                ended = True
                break

    if section is not None:
        raise ReportError(f"the DEF ends inside {'NETS' if section == 'route' else section}")
    if not ended:
        raise ReportError("the DEF ends before END DESIGN")
    if design != level:
        raise ReportError(f"the DEF's design is '{design}', not '{level}'")
    if units is None:
        raise ReportError("the DEF has no UNITS DISTANCE MICRONS line")
    if component_count is None:
        raise ReportError("the DEF has no COMPONENTS section")
    if len(components) != component_count:
        raise ReportError(f"the DEF declares {component_count} components and holds {len(components)}")
    if net_count is None:
        raise ReportError("the DEF has no NETS section")
    if nets_read != net_count:
        raise ReportError(f"the DEF declares {net_count} nets and holds {nets_read}")
    return design, units, components, nets, net_count


def cell_area(macro):
    return macro.size[0] * macro.size[1]


def cell_centre(component, macro, units):
    width, height = macro.size
    if component.orient in ROTATED:
        width, height = height, width
    return component.x / units + width / 2, component.y / units + height / 2


def nearest_clusters(points, centres):
    """Distance from each point to its nearest centre, and that centre's index."""
    if numpy is not None:
        cells = numpy.asarray(points, dtype=float)
        sites = numpy.asarray(centres, dtype=float)
        distances = numpy.empty(len(cells))
        indices = numpy.empty(len(cells), dtype=int)
        for start in range(0, len(cells), 4096):
            block = cells[start:start + 4096]
            squares = (block[:, None, 0] - sites[None, :, 0]) ** 2 + (block[:, None, 1] - sites[None, :, 1]) ** 2
            indices[start:start + len(block)] = squares.argmin(1)
            distances[start:start + len(block)] = numpy.sqrt(squares.min(1))
        return distances.tolist(), indices.tolist()
    distances = []
    indices = []
    for x, y in points:
        best = min(range(len(centres)), key=lambda index: (centres[index][0] - x) ** 2 + (centres[index][1] - y) ** 2)
        indices.append(best)
        distances.append(math.hypot(centres[best][0] - x, centres[best][1] - y))
    return distances, indices


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def short(master):
    return master[len(PREFIX):] if master.startswith(PREFIX) else master


def content_text(content):
    return ", ".join(f"{short(master)} {count}" for master, count in sorted(content))


def number_ranges(numbers):
    numbers = sorted(numbers)
    ranges = []
    start = previous = numbers[0]
    for number in numbers[1:] + [None]:
        if number is not None and number == previous + 1:
            previous = number
            continue
        ranges.append(f"{start:03d}" if start == previous else f"{start:03d}-{previous:03d}")
        if number is not None:
            start = previous = number
    return ", ".join(ranges)


def check_cluster_contents(clusters, report):
    """Kinds of content, and the clusters that lack a cell that their kind has."""
    contents = {number: frozenset(collections.Counter(c.master for c in cells).items())
                for number, cells in clusters.items()}
    holders = collections.defaultdict(list)
    for number, content in contents.items():
        holders[content].append(number)
    least = max(2, math.ceil(KIND_SHARE * len(clusters)))
    kinds = [content for content, numbers in holders.items() if len(numbers) >= least]

    report.append("")
    report.append(f"Clusters: {len(clusters)}, {len(holders)} distinct contents "
                  f"(a content of at least {least} clusters is a kind)")
    ordered = sorted(holders.items(), key=lambda item: (-len(item[1]), min(item[1])))
    for label, (content, numbers) in enumerate(ordered, 1):
        kind = "kind" if content in kinds else "odd"
        cells = sum(count for _, count in content)
        report.append(f"  content {label} ({kind}): {plural(len(numbers), 'cluster')} of {plural(cells, 'cell')}: "
                      f"{content_text(content)}")
        report.append(f"    clusters {number_ranges(numbers)}")

    missing = []
    if len(clusters) > 1 and not kinds:
        report.append(f"  FAIL: no content is held by {least} clusters, so no cluster can be judged")
        return None
    for content, numbers in ordered:
        if content in kinds:
            continue
        have = dict(content)
        # Hold an odd content to the nearest kind, the commoner one on a tie
        best = None
        for kind in kinds:
            want = dict(kind)
            gap = sum(abs(have.get(master, 0) - want.get(master, 0)) for master in set(have) | set(want))
            rank = (gap, -len(holders[kind]))
            if best is None or rank < best[0]:
                best = (rank, kind)
        if best is None:
            continue
        want = dict(best[1])
        lacking = [(master, want[master] - have.get(master, 0)) for master in sorted(want)
                   if have.get(master, 0) < want[master]]
        extra = [(master, have[master] - want.get(master, 0)) for master in sorted(have)
                 if have[master] > want.get(master, 0)]
        kind = f"its kind ({plural(len(holders[best[1]]), 'cluster')})"
        for number in sorted(numbers):
            if lacking:
                text = ", ".join(f"{count} {master}" for master, count in lacking)
                report.append(f"  FAIL: cluster {number:03d} lacks {text} against {kind}")
                missing.append(number)
            else:
                text = ", ".join(f"{count} {master}" for master, count in extra)
                report.append(f"  note: cluster {number:03d} has {text} beyond {kind}")
    absent = sorted(set(range(max(clusters) + 1)) - set(clusters))
    if absent:
        report.append(f"  note: no cells carry the cluster numbers {number_ranges(absent)}")
    return missing


def check_unused(spares, components, macros, nets, report):
    """Spares that are used: an output on a net, or an input not tied within its cluster."""
    pin_net = {}
    for name, connections in nets.items():
        for instance, pin in connections:
            if instance.startswith("spare_"):
                pin_net[(instance, pin)] = name

    def direction(instance, pin):
        component = components.get(instance)
        if component is None:
            raise ReportError(f"a net names the component {instance}, which COMPONENTS lacks")
        macro = macros.get(component.master)
        if macro is None:
            return None
        if pin not in macro.direction:
            raise ReportError(f"a net names the pin {instance} {pin}, which {component.master} has not")
        return macro.direction[pin]

    # Check every pin that a spare's net names
    for connections in nets.values():
        for instance, pin in connections:
            if instance != "PIN":
                direction(instance, pin)

    problems = collections.defaultdict(list)
    flops = 0
    clocked = 0
    for name, (number, component) in sorted(spares.items()):
        macro = macros[component.master]
        for pin in macro.outputs:
            net = pin_net.get((name, pin))
            if net is None:
                continue
            if component.master not in TIE_CELLS:
                problems[name].append(f"output {pin} is on net {net}")
                continue
            for instance, other in nets[net]:
                if (instance, other) == (name, pin):
                    continue
                if instance == "PIN":
                    problems[name].append(f"output {pin} reaches the port {other}")
                elif instance not in spares or spares[instance][0] != number:
                    problems[name].append(f"output {pin} reaches {instance} {other}, outside cluster {number:03d}")
        for pin in macro.inputs:
            net = pin_net.get((name, pin))
            if pin == "CLK" and macro.is_flop():
                flops += 1
                clocked += net is not None
                continue
            if net is None:
                problems[name].append(f"input {pin} is on no net")
                continue
            drivers = [(instance, other) for instance, other in nets[net]
                       if instance == "PIN" or direction(instance, other) != "INPUT"]
            ties = [instance for instance, _ in drivers
                    if instance in spares and spares[instance][0] == number
                    and spares[instance][1].master in TIE_CELLS]
            if len(drivers) != 1 or len(ties) != 1:
                source = ", ".join(f"{instance} {other}" for instance, other in drivers) or "nothing"
                problems[name].append(f"input {pin} is on net {net}, driven by {source}, "
                                      f"not by a tie cell of cluster {number:03d}")

    report.append("")
    report.append(f"Unused check: {len(spares)} spares, {len(problems)} used; "
                  f"{clocked} of {flops} spare flops have CLK on a net")
    for name in sorted(problems):
        for problem in problems[name]:
            report.append(f"  FAIL: {name}: {problem}")
    return sorted(problems)


def measure(arguments):
    level = arguments.level
    report = []
    reasons = []

    # Read the cell sizes
    start = time.time()
    macros = {}
    for path in arguments.lef:
        say(level, f"reading the LEF {path}")
        read_lef(path, macros)
    if not macros:
        raise ReportError("the LEF holds no macros")
    say(level, f"{len(macros)} LEF macros read in {time.time() - start:.1f} s")

    # Read the components and the spares' nets
    start = time.time()
    say(level, f"reading the DEF {arguments.def_path}")
    design, units, components, nets, net_count = read_def(arguments.def_path, level)
    say(level, f"{len(components)} components and {net_count} nets read in {time.time() - start:.1f} s "
               f"({len(nets)} nets reach a spare)")

    # Sort the components
    start = time.time()
    placed = []
    physical = collections.Counter()
    blocks = collections.Counter()
    spares = {}
    stray = []
    for component in components.values():
        master = component.master
        macro = macros.get(master)
        if not master.startswith(PREFIX):
            blocks[master] += 1
            continue
        if macro is None:
            raise ReportError(f"the master {master} of {component.name} is missing from the LEF")
        if not macro.class_words or macro.class_words[0] != "CORE":
            blocks[master] += 1
            continue
        if PHYSICAL_NAMES.match(master) or set(macro.class_words[1:]) & PHYSICAL_CLASSES:
            physical[master] += 1
            continue
        if not component.placed:
            raise ReportError(f"the standard cell {component.name} is not placed")
        placed.append(component)
        if component.name.startswith("spare_"):
            found = SPARE_NAME.match(component.name)
            if not found or found.group(2) != short(master):
                stray.append(component)
            else:
                spares[component.name] = (int(found.group(1)), component)
    # Catch spare names on physical cells and macros too
    named = {component.name for component in stray} | set(spares)
    for component in components.values():
        if component.name.startswith("spare_") and component.name not in named:
            stray.append(component)

    placed_area = sum(cell_area(macros[c.master]) for c in placed)
    spare_area = sum(cell_area(macros[c.master]) for _, c in spares.values())
    report.append(f"Spare cells of {level}")
    report.append(f"  DEF  {arguments.def_path} (design {design}, {len(components)} components, {net_count} nets)")
    report.append(f"  LEF  {', '.join(arguments.lef)} ({len(macros)} macros)")
    report.append("")
    report.append("Components")
    report.append(f"  placed standard cells  {len(placed):>8}  {placed_area:>12.1f} um2, spares included")
    report.append(f"  physical-only cells    {sum(physical.values()):>8}  not counted: "
                  + ", ".join(f"{short(m)} {n}" for m, n in sorted(physical.items())))
    report.append(f"  macros                 {sum(blocks.values()):>8}  "
                  + (", ".join(f"{m} {n}" for m, n in sorted(blocks.items())) or "none"))

    if stray:
        for component in sorted(stray, key=lambda c: c.name):
            report.append(f"  FAIL: {component.name} ({component.master}) is named as a spare "
                          f"but not as spare_<NNN>_<cell>_<k> of its master")
        reasons.append(f"{len(stray)} spare names off the convention")

    if not spares:
        report.append("")
        report.append("Spares: none, so the share and the distances are not measured")
        reasons.append("no spares")
        return report, reasons

    # Count the spares by cell
    by_cell = collections.Counter(c.master for _, c in spares.values())
    report.append("")
    report.append("Spares by cell")
    report.append(f"  {'cell':<20} {'count':>7} {'area um2':>12}")
    for master in sorted(by_cell):
        area = by_cell[master] * cell_area(macros[master])
        report.append(f"  {master:<20} {by_cell[master]:>7} {area:>12.1f}")
    report.append(f"  {'total':<20} {len(spares):>7} {spare_area:>12.1f}")

    # Group the spares into clusters
    clusters = collections.defaultdict(list)
    for number, component in spares.values():
        clusters[number].append(component)
    missing = check_cluster_contents(clusters, report)
    if missing is None:
        reasons.append("no content kind shared by enough clusters")
    elif missing:
        reasons.append(f"{plural(len(missing), 'cluster')} with a cell missing")

    # Measure the share
    share = 100.0 * spare_area / placed_area
    low, high = arguments.share
    inside = low <= share <= high
    report.append("")
    report.append(f"Share of the placed standard-cell area: {share:.2f}% ({spare_area:.1f} of {placed_area:.1f} um2), "
                  f"limits {low:g} to {high:g}%: {'met' if inside else 'FAIL'}")
    if not inside:
        reasons.append(f"share {share:.2f}% outside {low:g} to {high:g}%")

    # Measure the distance from each cell to its nearest cluster
    numbers = sorted(clusters)
    centres = []
    for number in numbers:
        points = [cell_centre(c, macros[c.master], units) for c in clusters[number]]
        centres.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
    logic = [c for c in placed if c.name not in spares and not c.name.startswith("spare_")]
    points = [cell_centre(c, macros[c.master], units) for c in logic]
    report.append("")
    report.append("Distance from a placed standard cell to its nearest cluster centre, "
                  f"limit {arguments.max_distance:g} um")
    if not logic:
        report.append("  FAIL: no placed standard cell beside the spares")
        reasons.append("no placed standard cell to measure")
    else:
        distances, indices = nearest_clusters(points, centres)
        worst = max(range(len(logic)), key=distances.__getitem__)
        far = sum(1 for distance in distances if distance > arguments.max_distance)
        cell = logic[worst]
        x, y = points[worst]
        report.append(f"  largest  {distances[worst]:8.1f} um  {cell.name} ({cell.master}) at ({x:.2f}, {y:.2f}) um, "
                      f"cluster {numbers[indices[worst]]:03d} at ({centres[indices[worst]][0]:.2f}, "
                      f"{centres[indices[worst]][1]:.2f}) um")
        report.append(f"  mean     {sum(distances) / len(distances):8.1f} um  over {len(logic)} cells")
        report.append(f"  cells over the limit: {far}")
        # List the farthest few, which usually share one cause
        over = sorted((index for index in range(len(logic)) if distances[index] > arguments.max_distance),
                      key=lambda index: -distances[index])
        for index in over[:10]:
            report.append(f"    {distances[index]:8.1f} um  {logic[index].name} ({logic[index].master}) "
                          f"at ({points[index][0]:.2f}, {points[index][1]:.2f}) um")
        if len(over) > 10:
            report.append(f"    and {len(over) - 10} more")
        if far:
            reasons.append(f"largest distance {distances[worst]:.1f} um over {arguments.max_distance:g} um")
    say(level, f"measured in {time.time() - start:.1f} s ({'numpy' if numpy is not None else 'plain Python'})")

    # Check that the spares are unused
    if arguments.unused:
        used = check_unused(spares, components, macros, nets, report)
        if used:
            reasons.append(f"{plural(len(used), 'spare')} used")
    else:
        report.append("")
        report.append("Unused check: not run (no --unused)")
    return report, reasons


def main():
    parser = argparse.ArgumentParser(description="Measure the spare cells of a routed level.")
    parser.add_argument("--level", required=True, help="the level's design name, as in the DEF")
    parser.add_argument("--def", dest="def_path", required=True, help="the level's routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="the kit's cell LEF (repeatable)")
    parser.add_argument("--max-distance", type=float, required=True, metavar="UM",
                        help="largest distance from a cell to its nearest cluster centre")
    parser.add_argument("--share", type=float, nargs=2, required=True, metavar=("LOW", "HIGH"),
                        help="limits of the spares' share of the placed standard-cell area, in percent")
    parser.add_argument("--unused", action="store_true", help="check that every spare is unused")
    parser.add_argument("--out", help="report file")
    arguments = parser.parse_args()
    level = arguments.level

    started = time.time()
    try:
        report, reasons = measure(arguments)
    except ReportError as error:
        report, reasons = [f"Spare cells of {level}", f"  FAIL: {error}"], [str(error)]
    except Exception as error:
        traceback.print_exc()
        report, reasons = [f"Spare cells of {level}", f"  FAIL: script error: {error!r}"], ["script error"]

    if reasons:
        verdict = f"spare-report: {level} FAILED ({'; '.join(reasons)})"
    else:
        verdict = f"spare-report: {level} passed"
    report.append("")
    report.append(verdict)
    print("\n".join(report[:-1]))
    say(level, f"done in {time.time() - started:.1f} s")
    if arguments.out:
        try:
            with open(arguments.out, "w") as out:
                out.write("\n".join(report) + "\n")
        except OSError as error:
            verdict = f"spare-report: {level} FAILED (can't write the report {arguments.out}: {error.strerror})"
            reasons.append("report not written")
    print(verdict)
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
