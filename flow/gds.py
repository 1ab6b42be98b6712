# GDS merge
#
# klayout -zz -r flow/gds.py -rd source=FINAL.def -rd lefs="TECH.lef CELLS.lef ..." -rd cells="CELLS.gds ..."
#   -rd layer_map=LAYERS.map -rd allow_empty=REGEXP -rd out=FINAL.gds

import re
import sys

import klayout.db as db


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# Read the cell layouts, which replace the abstracts of the LEF
macro_layouts = []
for path in cells.split():
    layout = db.Layout()
    layout.read(path)
    macro_layouts.append(layout)
    print(f"gds: cells from {path}: {layout.cells()}")

# Read the routed DEF with the technology's vias and the kit's layer map; LEF paths are absolute, so that no via
# is lost to a path that counts from the DEF's folder
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.map_file = layer_map
lefdef.macro_layouts = macro_layouts
lefdef.macro_resolution_mode = 2
lefdef.produce_cell_outlines = False
layout = db.Layout()
layout.read(source, options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"expected one top cell, found {[cell.name for cell in tops]}")
top = tops[0]

# Stop on a placed cell without layout
pattern = globals().get("allow_empty", "")
allowed = re.compile(pattern) if pattern else None
empty = set()
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.name.startswith("VIA_"):
        continue
    if child.is_empty() or child.bbox().empty():
        if not (allowed and allowed.fullmatch(child.name)):
            empty.add(child.name)
if empty:
    fail(f"cells without layout: {sorted(empty)}")

# Count what was written
shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
vias = sum(1 for index in top.each_child_cell() if layout.cell(index).name.startswith("VIA_"))
instances = top.child_instances()
if shapes == 0 or vias == 0:
    fail(f"top cell {top.name} has {shapes} shapes and {vias} via cells")
# Write without time stamps, so that a rebuild of the same layout gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"gds: wrote {out}: top {top.name}, {instances} instances, {shapes} shapes, {vias} via cells")
