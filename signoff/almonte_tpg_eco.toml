# Almonte-TPG top after the merge drain ECO: sign-off configuration
include = "signoff/almonte_tpg_eco.base.toml"

# The kit's extra DRC rules run on one core and take over an hour on the whole die; at over 10,000 cells a release
# leaves them out too, and the run prints that they were left out
[decks]
extra_rules = false
