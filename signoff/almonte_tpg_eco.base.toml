# Almonte-TPG top after the merge drain ECO: sign-off settings of every run on the patched top
include = "signoff/almonte_tpg.common.toml"
design = "build/eco/design.json"

[files]
synth = "build/syn/almonte_tpg_eco/almonte_tpg.v"
def = "build/eco/pnr/almonte_tpg/final.def"
gds = "build/eco/pnr/almonte_tpg/final.gds"

# Against the released routed top: the patch and its repair add cells and move none, and the clock tree stays
[frozen]
start = "build/pnr/almonte_tpg/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The ECO's own targets, from the patch's size: 32 gates whose repair may add or rebuild about one cell for each of
# the 94 nets that the patch creates or moves pins of (126), no cell taken out, and the routed nets of those 94 and
# of the cells that the repair adds (98), with as many neighbours again that the router may reopen (384)
[[goal]]
figure = "cells_added"
max = 130

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 390
