# rast density sign-off of the released outline: the kit's density rules on
# the routed GDS. The main sign-off (signoff/rast.toml) keeps its decks as
# they are; this configuration runs the DRC check with the density rules
# added, on the same files (make density).
name = "rast-density"
include = ["signoff/rast_common.toml", "signoff/rast_power.toml"]

[files]
synth = "build/synth/rast.v"
def = "build/flow/results/ihp-sg13g2/rast/eco/6_final.def"
gds = "build/flow/results/ihp-sg13g2/rast/eco/6_final.gds"

[decks]
extra_rules = false
density = true
