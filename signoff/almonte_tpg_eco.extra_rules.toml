# Almonte-TPG top after the merge drain ECO with the kit's extra DRC rules, run once outside CI on the final GDS
include = "signoff/almonte_tpg_eco.base.toml"

[decks]
extra_rules = true
