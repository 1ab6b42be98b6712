# Almonte-TPG partition with a metal-only ECO: sign-off of the patched layout
#
# The design file names the patched RTL that make eco-source writes. The bench checks the released function,
# so the function group and the checks that read the bench (power, ir) are not run on a patch.
include = "signoff/tpg_partition.common.toml"
design = "build/eco/$change/design.json"

[vars]
change = "apply_seen"

[files]
synth = "build/eco/$change/syn/tpg_partition.v"
def = "build/eco/$change/pnr/tpg_partition/final.def"
gds = "build/eco/$change/pnr/tpg_partition/final.gds"

# A metal-only change: the released cells in their places, fill included, with the same pins and outline
[frozen]
start = "build/pnr/tpg_partition/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a fix between lots changes only the metal masks; spares are reconnected and no instance is added or moved"
