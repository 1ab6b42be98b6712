#!/usr/bin/env python3
# Compare a patched layout with its release

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?:SOURCE|WEIGHT)\s+\S+\s+)*\+\s+"
                       r"(PLACED|FIXED|COVER|FIRM|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class CompareError(Exception):
    pass


def read_def(path):
    """Components as name -> (master, status, x, y, orientation), and nets as name -> (pins, routing text)."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise CompareError(f"can't read {path}: {error}")
    components = {}
    nets = {}
    section = None
    statement = []
    ended = set()
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if section is None:
            match = re.match(r"^(COMPONENTS|NETS)\s+(\d+)\s*;", stripped)
            if match:
                section = match.group(1)
                expected = int(match.group(2))
                statement = []
            continue
        if stripped == f"END {section}":
            count = len(components) if section == "COMPONENTS" else len(nets)
            if count != expected:
                raise CompareError(f"{path}: {section} says {expected} and holds {count}")
            ended.add(section)
            section = None
            continue
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            match = COMPONENT.match(text)
            if not match:
                raise CompareError(f"{path}:{number}: unread component line '{text[:80]}'")
            name, master, status, x, y, orientation = match.groups()
            components[name] = (master, "FIXED" if status == "FIRM" else status, x, y, orientation)
        else:
            match = re.match(r"^-\s+(\S+)\s*(.*);$", text)
            if not match:
                raise CompareError(f"{path}:{number}: unread net line '{text[:80]}'")
            name, body = match.groups()
            head, _, routing = body.partition("+ ROUTED")
            pins = frozenset(PIN.findall(head.split(" + ")[0]))
            nets[name] = (pins, routing.strip())
    for section in ("COMPONENTS", "NETS"):
        if section not in ended:
            raise CompareError(f"{path}: no complete {section} section")
    return components, nets


def read_edits(path):
    edits = []
    try:
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    raise CompareError(f"{path}:{number}: expected 'instance pin from to', got '{line.strip()}'")
                edits.append(tuple(fields))
    except OSError as error:
        raise CompareError(f"can't read {path}: {error}")
    if not edits:
        raise CompareError(f"{path} lists no edit")
    return edits


def main():
    parser = argparse.ArgumentParser(description="Compare a patched DEF with the release's")
    parser.add_argument("--release", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--edits", required=True, help="the stage's list of moved pins")
    parser.add_argument("--spares", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    faults = []
    lines = []
    try:
        print(f"eco-compare: reading {options.release}")
        release_cells, release_nets = read_def(options.release)
        print(f"eco-compare: reading {options.patched}")
        patched_cells, patched_nets = read_def(options.patched)
        edits = read_edits(options.edits)
    except CompareError as error:
        print(f"eco-compare: FAILED ({error})")
        return 1

    # Instances: the same names, masters, places and orientations
    added = sorted(set(patched_cells) - set(release_cells))
    removed = sorted(set(release_cells) - set(patched_cells))
    changed = sorted(name for name in set(release_cells) & set(patched_cells)
                     if release_cells[name] != patched_cells[name])
    for kind, names in (("added", added), ("removed", removed), ("moved, resized or re-fixed", changed)):
        for name in names[:20]:
            faults.append(f"instance {name} {kind}")
        if len(names) > 20:
            faults.append(f"and {len(names) - 20} more instances {kind}")
    lines.append(f"instances: {len(release_cells)} in the release, {len(patched_cells)} patched; "
                 f"{len(added)} added, {len(removed)} removed, {len(changed)} moved, resized or re-fixed")

    # Connections: pins that moved between nets, against the stage's list
    def pin_nets(nets):
        where = {}
        for name, (pins, _) in nets.items():
            for pin in pins:
                where[pin] = name
        return where
    release_pins = pin_nets(release_nets)
    patched_pins = pin_nets(patched_nets)
    moved = {}
    for pin in set(release_pins) | set(patched_pins):
        before = release_pins.get(pin, "-")
        after = patched_pins.get(pin, "-")
        if before != after:
            moved[pin] = (before, after)
    listed = {}
    for instance, pin, before, after in edits:
        listed[(instance, pin)] = (before, after)
    for pin, nets in sorted(moved.items()):
        if pin not in listed:
            faults.append(f"pin {pin[0]}/{pin[1]} moved from {nets[0]} to {nets[1]}, which the edit does not name")
    for pin, nets in sorted(listed.items()):
        if moved.get(pin) != nets:
            faults.append(f"the edit moves {pin[0]}/{pin[1]} from {nets[0]} to {nets[1]}, and the layout shows "
                          f"{moved.get(pin, 'no move')}")
    on_spares = sum(1 for instance, _ in moved if instance.startswith(options.spares))
    lines.append(f"pins moved: {len(moved)}, {on_spares} of them on spares, "
                 f"{len(moved) - on_spares} on released cells; the edit lists {len(listed)}")
    for (instance, pin), (before, after) in sorted(listed.items()):
        lines.append(f"  {instance}/{pin}: {before} -> {after}")

    # Wires: every net whose pins did not change keeps its wires
    touched = {net for nets in moved.values() for net in nets if net != "-"}
    new_nets = sorted(set(patched_nets) - set(release_nets))
    gone_nets = sorted(set(release_nets) - set(patched_nets))
    for name in gone_nets:
        faults.append(f"net {name} removed")
    for name in new_nets:
        if name not in touched:
            faults.append(f"net {name} added with no pin that the edit moved")
    rerouted = 0
    kept = 0
    for name in sorted(set(release_nets) & set(patched_nets)):
        same = release_nets[name][1] == patched_nets[name][1]
        if name in touched:
            rerouted += 0 if same else 1
        elif not same:
            faults.append(f"net {name} changed its wires, though none of its pins moved")
        else:
            kept += 1
    lines.append(f"nets: {len(new_nets)} added ({', '.join(new_nets)}), {rerouted} routed again, "
                 f"{kept} kept wire for wire")

    with open(options.out, "w") as out:
        out.write(f"Comparison of {options.patched} with {options.release}\n")
        out.write("\n".join(lines) + "\n")
        out.write(f"faults: {len(faults)}\n")
        for fault in faults:
            out.write(f"  {fault}\n")
    for line in lines:
        print(f"eco-compare: {line}")
    for fault in faults[:40]:
        print(f"eco-compare: {fault}")
    if faults:
        print(f"eco-compare: FAILED ({len(faults)} faults)")
        return 1
    print("eco-compare: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
