"""ECO confinement check"""

import argparse
import hashlib
import re
import subprocess
import sys

FILL_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Components with master and place, and nets with their pins and a digest of their wiring"""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    components[plain(name)] = (master, int(x), int(y), orient)
                elif line.strip().startswith("- "):
                    raise SystemExit(f"eco_guard: unparsed component line in {path}: {line.strip()}")
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(statement)
                statement = []
                head = text.split("+", 1)[0]
                name = plain(head.split()[1])
                pins = frozenset((plain(a), plain(b)) for a, b in CONNECTION.findall(head))
                nets[name] = (pins, hashlib.sha1(text.encode()).hexdigest())
    if not components or not nets:
        raise SystemExit(f"eco_guard: no components or nets read from {path}")
    return components, nets


def read_patch(path):
    """The patch's new nets and the pins that it reads or moves, through tclsh"""
    script = f"""
source {{{path}}}
proc eco_name {{prefix name}} {{ return $prefix[string trim [regsub -all {{[^A-Za-z0-9]+}} $name _] _] }}
proc show {{reference}} {{
  lassign $reference kind first second
  switch $kind {{
    new {{ puts "new [eco_name eco_net_ $first]" }}
    pin {{ puts "pin $first $second" }}
    port {{ puts "port $first" }}
    constant {{ }}
    default {{ error "unknown reference $reference" }}
  }}
}}
foreach gate $eco_gates {{
  puts "new [eco_name eco_net_ [lindex $gate 3]]"
  foreach input [lindex $gate 4] {{ show [lindex $input 1] }}
}}
foreach endpoint $eco_endpoints {{
  lassign $endpoint name pin reference
  puts "pin $name $pin"
  show $reference
}}
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"eco_guard: cannot read {path}: {result.stderr.strip()}")
    return [line.split(" ") for line in result.stdout.splitlines() if line]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the released routed layout")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--patch", required=True, help="the patch's gates and changed pins")
    parser.add_argument("--removed", help="cells that the patch swept, one 'name master' a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    print(f"eco_guard: reading {args.start}", flush=True)
    start_cells, start_nets = read_def(args.start)
    print(f"eco_guard: reading {args.final}", flush=True)
    final_cells, final_nets = read_def(args.final)

    # Index the released layout's pins by net
    net_of_pin = {}
    net_of_port = {}
    for name, (pins, _) in start_nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                net_of_port[pin] = name
            else:
                net_of_pin[(inst, pin)] = name

    # Collect the nets that the patch creates, reads or moves pins of
    patch_nets = set()
    for fields in read_patch(args.patch):
        kind = fields[0]
        if kind == "new":
            patch_nets.add(fields[1])
        elif kind == "pin":
            inst, pin = fields[1], fields[2]
            if (plain(inst), pin) not in net_of_pin:
                raise SystemExit(f"eco_guard: the patch names {inst}/{pin}, which has no net in the released layout")
            patch_nets.add(net_of_pin[(plain(inst), pin)])
        elif kind == "port":
            patch_nets.add(net_of_port[fields[1]])
    swept = set()
    if args.removed:
        with open(args.removed) as handle:
            swept = {plain(line.split()[0]) for line in handle if line.strip()}
    for name, (pins, _) in start_nets.items():
        if any(inst in swept for inst, _ in pins):
            patch_nets.add(name)

    # Judge the old cells
    faults = []
    old_cells = [name for name, cell in start_cells.items() if not cell[0].startswith(FILL_PREFIXES)]
    for name in old_cells:
        master, x, y, orient = start_cells[name]
        if name not in final_cells:
            if name not in swept:
                faults.append(f"old cell {name} ({master}) removed")
            continue
        final_master, final_x, final_y, final_orient = final_cells[name]
        if final_master != master:
            faults.append(f"old cell {name} resized from {master} to {final_master}")
        if (final_x, final_y, final_orient) != (x, y, orient):
            faults.append(f"old cell {name} ({master}) moved from ({x} {y}) {orient} to "
                          f"({final_x} {final_y}) {final_orient}")
    added = [name for name, cell in final_cells.items()
             if name not in start_cells and not cell[0].startswith(FILL_PREFIXES)]

    # Judge the old nets outside the patch
    reopened = []
    rerouted_patch = 0
    for name, (pins, digest) in start_nets.items():
        if name in patch_nets:
            if name in final_nets and final_nets[name][1] != digest:
                rerouted_patch += 1
            continue
        if name not in final_nets:
            faults.append(f"old net {name} removed")
            continue
        final_pins, final_digest = final_nets[name]
        if final_pins != pins:
            gained = " ".join(f"{inst}/{pin}" for inst, pin in sorted(final_pins - pins))
            lost = " ".join(f"{inst}/{pin}" for inst, pin in sorted(pins - final_pins))
            faults.append(f"old net {name} changed pins: gained [{gained}] lost [{lost}]")
        elif final_digest != digest:
            reopened.append(name)
    new_nets = [name for name in final_nets if name not in start_nets]

    # Write the report
    lines = [
        f"old cells: {len(old_cells)}, swept by the patch: {len(swept)}",
        f"cells added: {len(added)}",
        f"nets of the patch in the released layout: {len(patch_nets & set(start_nets))}, rerouted: {rerouted_patch}",
        f"new nets: {len(new_nets)}",
        f"old nets outside the patch that the router reopened: {len(reopened)}",
        f"faults: {len(faults)}",
        "",
    ]
    lines += [f"FAULT {fault}" for fault in faults]
    lines += [f"reopened {name}" for name in sorted(reopened)]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[:6]:
        print(f"eco_guard: {line}")
    for fault in faults[:20]:
        print(f"eco_guard: FAULT {fault}")
    if len(faults) > 20:
        print(f"eco_guard: ... {len(faults) - 20} more faults in {args.report}")
    if faults:
        print("eco_guard: FAIL, the ECO changed cells or nets outside the patch")
        return 1
    print("eco_guard: PASS, every old cell and every old net outside the patch is as released")
    return 0


if __name__ == "__main__":
    sys.exit(main())
