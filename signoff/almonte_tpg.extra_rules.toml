# Almonte-TPG top with the kit's extra DRC rules, run once outside CI on the final GDS
include = "signoff/almonte_tpg.base.toml"

[decks]
extra_rules = true
