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

# The ECO's own targets, from the patch's size: 26 gates and 2 copied gates that move 5 pins of one net, whose
# 557 registers the timing repair may buffer (about 11 cells for each patched cell), no cell taken out, and three
# routed nets for each added cell
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 1200
