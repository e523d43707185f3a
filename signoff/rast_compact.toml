# rast sign-off of the compact outline (release 2.0): the same design, modes,
# crossings and faults as the released outline, its own layout, feed points and
# record (rows named rast-compact), and goals of its own, tighter than the
# specification's limits.
name = "rast-compact"
include = ["signoff/rast_common.toml", "signoff/rast_compact_power.toml"]

[files]
synth = "build/synth/rast.v"
def = "build/compact/flow/results/ihp-sg13g2/rast/eco/6_final.def"
gds = "build/compact/flow/results/ihp-sg13g2/rast/eco/6_final.gds"

# The compact outline has a die, core, pin places and SRAM places of its own,
# so only the pin order (edge and order) is kept from release 1.0; the
# floorplan check holds the wide groups' pitch and span as well.
[frozen]
start = "flow/released/rast_1.0.def"
keep = ["pin_order"]
reason = "an abutting neighbour meets the compact outline's ports in release 1.0's order"

# die at most 85% of the released die (3,810,610 um2)
[[goal]]
figure = "die_area_um2"
max = 3239000

# power over the bench workload run at most release 1.3's, at 7.50 ns
[[goal]]
figure = "power_mw"
max = 43.70

# Sign-off runs without the kit's extra DRC rules, as a release does over
# 10,000 cells; make drc-extra-compact runs them on the compact GDS.
[decks]
extra_rules = false
