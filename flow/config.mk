# rast layout settings for OpenROAD-flow-scripts, by stage

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))

export DESIGN_NAME = rast
export DESIGN_NICKNAME = rast
export PLATFORM = ihp-sg13g2

# netlist, constraints and libraries
export SRAM_MACRO = RM_IHPSG13_1P_256x64_c2_bm_bist
export SDC_FILE = $(FUNC_SDC)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_MACRO).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM_MACRO).gds
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/$(SRAM_MACRO)_typ_1p20V_25C.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/$(SRAM_MACRO)_fast_1p32V_m55C.lib

# floorplan: release 1.0's outline, long edge north. The 52% starting
# utilization of 1.0's netlist set it. It stays fixed now that the chip has
# placed the block, so later netlists are laid out inside it.
export DIE_AREA = 0 0 2220.48 1716.12
export CORE_AREA = 7.68 7.56 2212.80 1708.56
include $(FLOW_OUTLINE)
# The floorplan check holds the die to the specification's outline goal, the long
# edge north at about 1.3:1, and keeps every pin, the pin order and the SRAM places
# of release 1.0 (flow/released/rast_1.0.def).
DIE_AREA_MAX_UM2 = 3812000
DIE_ASPECT_RANGE = 1.25 1.35
RELEASED_KEEP = outline pins srams
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# pins
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE = $(FLOW_DIR)/pins/rast_pins.txt
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL = Metal4
export IO_PLACER_H = $(PIN_LAYER_HORIZONTAL)
export IO_PLACER_V = $(PIN_LAYER_VERTICAL)

# macros: rows, channels, halos, then blockages and bank regions
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 10 10
export MACRO_PIN_CHANNEL = 80
export MACRO_ROW_GAP = 20
export SPINE_WIDTH = 320

# power grid
export PDN_TCL = $(FLOW_DIR)/grid.tcl

# placement
# Timing-driven global placement stays off with scan cells on this kit. The
# placer judges routes against the layers' whole capacity, while the global
# router keeps back the adjustments of global_route.tcl, so cells swell from
# 90% of it. Setup is padded, since its wires overfilled Metal2 (padding.tcl).
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_placed.tcl
export SCAN_CHAINS = clk:7 pclk:1
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.txt
# Distribution trees of scan_en and the core reset, built on the placed loads
# from the table (plan, "Scan enable tree" and "Core reset tree")
export DISTRIBUTION_TREES = $(FLOW_DIR)/distribution_trees.txt
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/placed.tcl
# Ceiling on the utilization of cells and macros in the fixed core, placed and
# routed. The first 2.5 netlist, with both plane formats, ended at 59.11% with
# no routing violation (run 60); the first 1.3 netlist placed at 56.82%,
# routed globally with 8 tracks over and ended at 57.2% (run 24); 1.2 ended at
# 57.22% (run 18), 1.1 at 55.3% (run 13), 1.0 at 53.7%. The ceiling stays 1.8
# points over the routed figure, as set at 1.2.
export PLACED_UTILIZATION_MAX = 61

# clock tree
# Port budgets follow the tree, so timing is repaired only after the POST_CTS
# hook has read the constraints again with the tree in place.
# The cells' fanout limit of 8 binds the tree's leaves too. CTS_ARGS takes the
# place of the single settings, so it gives them in full, followed by the tree
# builder's own bound on skew (CLOCK_TREE_BOUNDS, set in tools/).
# Hold into the SRAMs needs a margin of 0.1 ns at the fast corner.
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) $(CLOCK_TREE_BOUNDS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# global routing: layer adjustments, then antenna diodes with a margin
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl

# detailed routing and finishing: plain fill cells, since decap cells break
# Metal1 spacing on this kit, and a summary of the routed figures
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# Metal fill on Metal1 to Metal5 and TopMetal1, by the rules of
# fill_rules.json, to the die's edge, then cleared beside the clock nets on
# the layers that have density to spare (plan, "Metal fill and timing with
# the fill"). The rules reach the flow on its command line (flow.mk).
export USE_FILL = 1
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/fill.tcl
export FILL_CLOCK_LAYERS = Metal4 Metal5 TopMetal1
export FILL_CLOCK_CLEARANCE = 1.0
export FILL_CLOCK_OVERLAP = 0

# ECO on the routed and filled database. The first compact layout met setup by
# +0.062 ns on the ECO's nominal parasitics and missed it by 0.124 ns at
# sign-off, whose slow corner scales the wire capacitance by 1.12 (run 33), so
# the ECO times on the sign-off's scales and keeps a small setup margin. With
# the fill, the released outline does the same (review D1).
# It extracts with the sign-off's rules and cut resistances, as the timing
# with the fill does: with the flow's rules, its setup margin of 0.05 ns read
# +0.021 ns there (run 44).
include $(FLOW_DIR)/extraction.mk
export ECO_RC_RULES = $(EXTRACTION_RULES)
export ECO_CUT_RESISTANCE = $(EXTRACTION_CUT_RESISTANCE)
export ECO_CAP_SCALE = slow:1.12 fast:0.88
export ECO_SETUP_MARGIN = 0.05
export FILL_ECO_MARGIN = 2.0
# Rounds: a net that a round repairs is routed again and gets its fill back,
# which moved the compact outline's setup from +0.050 ns after repair to
# -0.054 ns (run 44); the next round repairs on that.
export ECO_ROUNDS = 3
