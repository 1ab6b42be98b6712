# Layer-by-layer XOR of two GDS files
#
# Run by KLayout in batch mode:
#   klayout -b -r scripts/gds_xor.py -rd release=A.gds -rd patched=B.gds -rd layers=sg13g2.lyp -rd report=OUT
#     [-rd metal="Metal1 Via1 ..."] [-rd inside=CELL]
# Every layer and datatype of either file is compared in deep mode from the top cells. A layer differs when the XOR
# holds any area. With 'metal' (layer names), the check fails when a layer whose name is not listed differs, and
# the report counts the masks that change: one for each drawn layer number that differs. With 'inside', the
# differences that lie inside the outlines of that cell's instances in the release are left out first, and the
# check fails on any that remain.

import re
import sys

import pya

arguments = {name: globals().get(name) for name in ("release", "patched", "layers", "report", "metal", "inside")}


def fail(message):
    print(f"gds-xor: {message}")
    sys.exit(1)


for name in ("release", "patched", "layers", "report"):
    if not arguments[name]:
        fail(f"no {name} given")

# Names of the kit's layers, from its layer properties
names = {}
with open(arguments["layers"]) as properties:
    text = properties.read()
for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
    match = re.match(r"(\d+)/(\d+)", source)
    if match:
        names[(int(match.group(1)), int(match.group(2)))] = name.split(" ")[0]
if not names:
    fail(f"no layer names in {arguments['layers']}")


def layer_name(layer, datatype):
    return names.get((layer, datatype), f"{layer}/{datatype}")


def load(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"can't read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


print(f"gds-xor: reading {arguments['release']} and {arguments['patched']}")
release, release_top = load(arguments["release"])
patched, patched_top = load(arguments["patched"])
if release_top.name != patched_top.name:
    fail(f"top cells differ: {release_top.name} and {patched_top.name}")
if abs(release.dbu - patched.dbu) > 1e-12:
    fail(f"database units differ: {release.dbu} and {patched.dbu}")

keys = set()
for layout in (release, patched):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

# Outlines of the kept cell's instances in the release, where differences may lie
outlines = pya.Region()
if arguments["inside"]:
    target = release.cell(arguments["inside"])
    if target is None:
        fail(f"no cell {arguments['inside']} in {arguments['release']}")
    instances = 0
    for instance in release_top.each_inst():
        if instance.cell_index == target.cell_index():
            outlines.insert(instance.bbox())
            instances += 1
    if instances == 0:
        fail(f"no instance of {arguments['inside']} in {arguments['release']}")
    print(f"gds-xor: differences inside {instances} instances of {arguments['inside']} are left out")

store = pya.DeepShapeStore()
differing = []
lines = []
for layer, datatype in sorted(keys):
    regions = []
    for layout, top in ((release, release_top), (patched, patched_top)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(pya.Region())
        else:
            regions.append(pya.Region(top.begin_shapes_rec(index), store))
    xor = regions[0] ^ regions[1]
    if arguments["inside"]:
        xor = xor - outlines
    polygons = xor.count()
    area = xor.area() * release.dbu * release.dbu
    name = layer_name(layer, datatype)
    lines.append(f"{layer:>4}/{datatype:<3} {name:<22} {polygons:>9} {area:>14.4f}")
    if polygons:
        differing.append((layer, datatype, name))

metal = set(arguments["metal"].split()) if arguments["metal"] else None
base = [entry for entry in differing if metal is not None and entry[2].split(".")[0] not in metal]
masks = sorted({layer_name(layer, 0).split(".")[0] for layer, datatype, name in differing})
with open(arguments["report"], "w") as out:
    out.write(f"XOR of {arguments['patched']} against {arguments['release']}, top cell {release_top.name}\n")
    if arguments["inside"]:
        out.write(f"differences inside the instances of {arguments['inside']} left out\n")
    out.write(f"{'layer':<8} {'name':<22} {'polygons':>9} {'area_um2':>14}\n")
    out.write("\n".join(lines) + "\n")
    out.write(f"layers that differ: {', '.join(name for _, _, name in differing) or 'none'}\n")
    out.write(f"masks that change: {len(masks)} ({', '.join(masks) or 'none'})\n")
    if metal is not None:
        out.write(f"layers that differ outside {' '.join(sorted(metal))}: "
                  f"{', '.join(name for _, _, name in base) or 'none'}\n")
print(f"gds-xor: {len(keys)} layers compared, {len(differing)} differ: "
      f"{', '.join(name for _, _, name in differing) or 'none'}")
print(f"gds-xor: masks that change: {len(masks)} ({', '.join(masks) or 'none'})")
if base:
    fail(f"FAILED, base layers differ: {', '.join(name for _, _, name in base)}")
if arguments["inside"] and differing:
    fail(f"FAILED, {len(differing)} layers differ outside the instances of {arguments['inside']}")
print("gds-xor: passed")
