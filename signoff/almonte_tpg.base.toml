# Almonte-TPG top: sign-off configuration shared by the release run and the extra rules run
include = "signoff/almonte_tpg.common.toml"
design = "design.json"

[files]
synth = "build/syn/almonte_tpg/almonte_tpg.v"
def = "build/pnr/almonte_tpg/final.def"
gds = "build/pnr/almonte_tpg/final.gds"
