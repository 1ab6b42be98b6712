# Almonte-TPG partition: sign-off configuration
include = "signoff/tpg_partition.common.toml"
design = "designs/tpg_partition.json"

[files]
synth = "build/syn/tpg_partition/tpg_partition.v"
def = "build/pnr/tpg_partition/final.def"
gds = "build/pnr/tpg_partition/final.gds"
