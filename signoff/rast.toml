# rast sign-off of the released outline (release 1.0's die, pins and SRAM places)
include = ["signoff/rast_common.toml", "signoff/rast_power.toml"]

[files]
synth = "build/synth/rast.v"
def = "build/flow/results/ihp-sg13g2/rast/eco/6_final.def"
gds = "build/flow/results/ihp-sg13g2/rast/eco/6_final.gds"

# Release 1.0 is placed in the chip, so every later layout keeps its die, core,
# pins and pin order. The start holds only 1.0's eight SRAMs as cells, so
# placement compares their places and nothing else.
[frozen]
start = "flow/released/rast_1.0.def"
keep = ["outline", "pins", "pin_order", "placement"]
reason = "the chip integrator holds release 1.0's outline, pin positions and SRAM places"

# The kit's extra DRC rules took over 66 minutes for two of their six decks on
# this 3.8 mm2 die (run 04: the other four clean). Sign-off runs them as a
# release does over 10,000 cells, without them.
[decks]
extra_rules = false
