# rast layout settings of the compact outline (release 2.0)
#
# The released outline's settings, flow/config.mk, with a smaller die. What
# differs is set below; every stage, script and hook is the same.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Die at most 3,239,000 um2 (85% of the released die), about 1.3:1 with the
# long edge north: 2052.00 x 1576.26 um (3,234,486 um2), a whole number of
# tracks wide (0.48 um) and high (0.42 um). The core keeps the released
# margins and holds 413 rows.
export DIE_AREA = 0 0 2052.00 1576.26
export CORE_AREA = 7.68 7.56 2044.32 1568.70
DIE_AREA_MAX_UM2 = 3239000
RELEASED_KEEP =

# Pins: the same order file. The vertex and fragment groups keep the pitch and
# span that release 1.0's die width gives them and move along the north edge by
# whole tracks, each 69.264 um from its end of the edge.
export PIN_REFERENCE_WIDTH = 2220.48
export PIN_VERTEX_SHIFT = -41.76
export PIN_FRAGMENT_SHIFT = -126.72

# Macros: the same two columns and four rows. The spine between the columns is
# 467.68 um wide (636.16 in the released outline); its soft trunk is narrowed
# in the same proportion.
export SPINE_WIDTH = 240

# Placement: the 1.3 netlist fills 63.4% of this core (53.8% of the released
# one), so the cells' target density rises with it (0.696 is the least the
# placer finds feasible). The ceiling on the utilization of cells and macros,
# placed and routed, stays 1.4 points over the routed figure of the trial of
# the netlist: 1.3's ended at 66.6% (run 33: 65.9% placed, no overflow), the
# first 2.5 netlist, with both plane formats, at 69.40% (run 60).
export PLACE_DENSITY = 0.70
export PLACED_UTILIZATION_MAX = 71
