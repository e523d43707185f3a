# Layout stages on OpenROAD-flow-scripts

# OPENROAD_EXE and SYNTH_NETLIST come from tools/tools.mk, which the Makefile
# includes after this file, so the rules read them late.
.SECONDEXPANSION:

FLOW_WORK    ?= $(BUILD)/flow
FLOW_THREADS ?= 8
FUNC_SDC     ?= constraints/rast_func.sdc
# Each outline's settings: the released outline's flow/config.mk, and the compact
# outline's flow/compact.mk, which includes it and sets what differs.
FLOW_CONFIG_released = flow/config.mk
FLOW_CONFIG_compact  = flow/compact.mk
FLOW_CONFIG   = $(FLOW_CONFIG_$(or $(OUTLINE),released))
FLOW_CONFIGS  = flow/config.mk $(filter-out flow/config.mk,$(FLOW_CONFIG))
FLOW_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/rast/base
FLOW_LOGS     = $(FLOW_WORK)/logs/ihp-sg13g2/rast/base
FLOW_OUTLINE  = $(FLOW_WORK)/outline.mk
FLOW_KIT      = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_LEFS     = $(FLOW_KIT)/lef/sg13g2_tech.lef $(FLOW_KIT)/lef/sg13g2_stdcell.lef \
                $(FLOW_KIT)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
FLOW_SOURCES  = $(FLOW_CONFIGS) $(wildcard flow/*.tcl flow/*.py flow/*.json flow/*.txt flow/pins/*) $(FUNC_SDC)

PLACED_DEF     = $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST = $(FLOW_RESULTS)/3_place.v
SCAN_CHAINS    = $(FLOW_RESULTS)/scan_chains.txt
FLOW_PLACE_TARGET = place
FLOW_FINAL_TARGET = eco
FLOW_CHECK_TARGET = floorplan-check

# The platform's settings name its own fill rules after ours are read, so the
# project's rules are given on the command line.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	FILL_CONFIG=$(abspath flow/fill_rules.json) \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	FLOW_OUTLINE=$(abspath $(FLOW_OUTLINE)) \
	FUNC_SDC=$(abspath $(FUNC_SDC)) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	NUM_CORES=$(FLOW_THREADS)

# Once the netlist is copied in, later calls must not copy it again, or
# every stage would run anew.
ORFS_STAGE = $(ORFS) -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

# OpenSTA's warnings for a constraint whose object list is empty
UNMATCHED_CONSTRAINTS = STA-0349|STA-0351|STA-0353|STA-0361|STA-0363|STA-0366|STA-0471

$(FLOW_OUTLINE): $(STAMPS)/layout.sha
	mkdir -p $(@D)
	python3 flow/floorplan.py $(addprefix --config ,$(FLOW_CONFIGS)) --netlist $(SYNTH_NETLIST) \
	  $(addprefix --lef ,$(filter-out %tech.lef,$(FLOW_LEFS))) --output $@

# Any change of the content of netlist, constraints or flow scripts starts the
# layout afresh.
$(eval $(call content_stamp,layout,$(SYNTH_NETLIST) $(FLOW_SOURCES) tools/tools.mk,))

$(FLOW_RESULTS)/2_floorplan.odb: $(STAMPS)/layout.sha $(FLOW_OUTLINE)
	$(if $(OPENROAD_EXE),,$(error OPENROAD_EXE is not set))
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	$(ORFS) synth
	$(ORFS_STAGE) floorplan

$(PLACED_DEF) $(PLACED_NETLIST) $(SCAN_CHAINS) &: $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS_STAGE) place
	@if grep -hE '$(UNMATCHED_CONSTRAINTS)' $(FLOW_LOGS)/*.log; then \
	  echo "constraints above match nothing" >&2; exit 1; fi

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(PLACED_DEF)

cts: $(PLACED_DEF)
	$(ORFS_STAGE) cts

global-route: $(PLACED_DEF)
	$(ORFS_STAGE) grt

# Routing, fill, the final report and the GDS. The stream puts each pin on its
# metal's pin purpose only, so the GDS of record has them drawn as well.
FINAL_DEF = $(FLOW_RESULTS)/6_final.def
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/rast/base
FLOW_CHECK = python3 scripts/check_floorplan.py $(addprefix --config ,$(FLOW_CONFIGS)) --outline $(FLOW_OUTLINE) \
	--released $(RELEASED_DEF) --chains $(SCAN_CHAINS) $(addprefix --lef ,$(FLOW_LEFS))

# Routing and finishing redo when the placed layout's content changes, or the
# layout's own stamp: a new script starts the layout afresh and empties the
# results, even where placement comes out the same. The flow's own stages below
# it go by the dates inside the build folder.
$(eval $(call content_stamp,finish,$(PLACED_DEF) $(STAMPS)/layout.sha,))

$(FINAL_GDS): $(STAMPS)/finish.sha
	$(ORFS_STAGE) finish
	klayout -zz -r flow/gds_pins.py -rd input=$(FLOW_RESULTS)/6_1_merged.gds -rd output=$(FINAL_GDS)
	$(FLOW_CHECK) --def $(FINAL_DEF)

layout: $(FINAL_GDS)
	cat $(FLOW_REPORTS)/6_summary.rpt

floorplan-check: $(PLACED_DEF)
	$(FLOW_CHECK) --def $(PLACED_DEF)

# Release 1.0's outline, pins and SRAM places, from its routed layout. The
# target writes them again from RELEASED_LAYOUT, the results folder of that
# layout's ECO, and fails where they differ from the committed DEF.
RELEASED_DEF = flow/released/rast_1.0.def
RELEASED_NAME = release 1.0 (commit f658074, run 11)
RELEASED_GDS_SHA256 = c2c9789a4b499a6aa5864c9cd1e0f5ed0ad15c06a5ed2aba8b99acef0a06d3d2
RELEASED_COPY = $(FLOW_WORK)/released/$(notdir $(RELEASED_DEF))

released-outline:
	@test -n "$(RELEASED_LAYOUT)" || { echo "RELEASED_LAYOUT must name the folder of 1.0's 6_final.def and .gds" >&2; exit 1; }
	@mkdir -p $(dir $(RELEASED_COPY))
	python3 scripts/released_outline.py --def $(RELEASED_LAYOUT)/6_final.def --gds $(RELEASED_LAYOUT)/6_final.gds \
	  --gds-sha256 $(RELEASED_GDS_SHA256) --release "$(RELEASED_NAME)" --output $(RELEASED_COPY)
	diff $(RELEASED_DEF) $(RELEASED_COPY)

# Congestion map of the global route, from its guides, for judging a floorplan:
# use by tile and layer against the tracks that the adjustments of
# flow/global_route.tcl leave, in the spine, the pin channels and north of the
# macros, with a picture. It reads the global route in FLOW_RESULTS as it is.
CONGESTION_DIR = $(FLOW_WORK)/congestion
CONGESTION_MAP = python3 scripts/congestion_map.py --layer Metal2:v:0.48:0.65 --layer Metal3:h:0.42:0.5 \
  --layer Metal4:v:0.48:0.15 --layer Metal5:h:0.42:0.15

congestion-map:
	@test -f $(FLOW_RESULTS)/route.guide || { echo "$(FLOW_RESULTS) holds no global route: make global-route first" >&2; exit 1; }
	@mkdir -p $(CONGESTION_DIR)
	$(CONGESTION_MAP) --guides $(FLOW_RESULTS)/route.guide --def $(PLACED_DEF) \
	  --png $(CONGESTION_DIR)/congestion.png --output $(CONGESTION_DIR)/congestion.txt

# The map must refuse a guide file with a rectangle cut short and one with a
# layer that no --layer names.
congestion-map-test:
	@test -f $(FLOW_RESULTS)/route.guide || { echo "$(FLOW_RESULTS) holds no global route: make global-route first" >&2; exit 1; }
	@mkdir -p $(CONGESTION_DIR)/test
	awk 'NR == 3 { NF = 4 } { print }' $(FLOW_RESULTS)/route.guide > $(CONGESTION_DIR)/test/short.guide
	awk 'NR == 3 { $$5 = "TopMetal2" } { print }' $(FLOW_RESULTS)/route.guide > $(CONGESTION_DIR)/test/layer.guide
	for bad in short layer; do \
	  if $(CONGESTION_MAP) --guides $(CONGESTION_DIR)/test/$$bad.guide --def $(PLACED_DEF) \
	    --output $(CONGESTION_DIR)/test/$$bad.txt 2> $(CONGESTION_DIR)/test/$$bad.err; then \
	    echo "the congestion map passed $$bad.guide" >&2; exit 1; fi; \
	  cat $(CONGESTION_DIR)/test/$$bad.err; done

# After a release of the compact outline, its outline, pins and SRAM places for
# the frozen check of its later releases, written by the script that wrote
# release 1.0's, from the release's routed layout in this build (the ECO's DEF
# and GDS), never copied from a routed DEF:
#   make reference-outline-compact REFERENCE_RELEASE="release 2.0 (commit ..., run ...)" REFERENCE_GDS_SHA256=...
REFERENCE_DEF_compact = flow/released/rast_compact_2.0.def

reference-outline:
	@test -n "$(REFERENCE_DEF_$(OUTLINE))" || { echo "the $(OUTLINE) outline has no reference to write" >&2; exit 1; }
	@test -n "$(REFERENCE_RELEASE)" -a -n "$(REFERENCE_GDS_SHA256)" || \
	  { echo "give REFERENCE_RELEASE and REFERENCE_GDS_SHA256 of the released layout" >&2; exit 1; }
	python3 scripts/released_outline.py --def $(ECO_RESULTS)/6_final.def --gds $(ECO_RESULTS)/6_final.gds \
	  --gds-sha256 $(REFERENCE_GDS_SHA256) --release "$(REFERENCE_RELEASE)" --output $(REFERENCE_DEF_$(OUTLINE))

# pictures of the routed layouts: the released outline's in the README, the
# compact outline's beside it in doc/
LAYOUT_PICTURE_released = doc/rast_layout.png
LAYOUT_PICTURE_compact = doc/rast_layout_compact.png
LAYOUT_PICTURE = $(LAYOUT_PICTURE_$(or $(OUTLINE),released))
PICTURE_LIMIT = 300000

$(LAYOUT_PICTURE): $(FINAL_DEF) flow/picture.tcl
	KIT=$(FLOW_KIT) SRAM_MACRO=RM_IHPSG13_1P_256x64_c2_bm_bist LAYOUT_DEF=$(abspath $(FINAL_DEF)) \
	  LAYOUT_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(FLOW_THREADS) -exit flow/picture.tcl
	@if [ $$(stat -c %s $@) -gt $(PICTURE_LIMIT) ]; then \
	  echo "$@ is over $(PICTURE_LIMIT) bytes" >&2; rm -f $@; exit 1; fi

layout-picture: layout
	$(MAKE) --no-print-directory $(LAYOUT_PICTURE)

# ECO on the routed database, as a variant of its own with its final report and GDS
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/rast/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/rast/$(ECO_VARIANT)
ORFS_ECO = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) ECO_SOURCE=base

# The ECO redoes when the routed database's content changes, and so does not
# write its GDS again under a check that reads it.
ECO_GDS = $(ECO_RESULTS)/6_final.gds
$(eval $(call content_stamp,eco,$(FINAL_GDS) $(FLOW_RESULTS)/6_final.odb $(STAMPS)/layout.sha,))

# The routed database is written by the finish stage with the GDS.
$(FLOW_RESULTS)/6_final.odb: $(FINAL_GDS) ;

# ECO_RESULTS given on the command line to read another build's layout must
# never let this rule empty that folder.
ECO_OWN_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/rast/$(ECO_VARIANT)

$(ECO_GDS): $(STAMPS)/eco.sha
	@test "$(ECO_RESULTS)" = "$(ECO_OWN_RESULTS)" || \
	  { echo "ECO_RESULTS is $(ECO_RESULTS), not this build's $(ECO_OWN_RESULTS): the ECO is not run there" >&2; exit 1; }
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(FLOW_WORK)/logs/ihp-sg13g2/rast/$(ECO_VARIANT)
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco
	$(ORFS_ECO) do-6_report do-gds
	klayout -zz -r flow/gds_pins.py -rd input=$(ECO_RESULTS)/6_1_merged.gds -rd output=$(ECO_GDS)
	$(FLOW_CHECK) --def $(ECO_RESULTS)/6_final.def

eco: $(ECO_GDS)
	cat $(ECO_REPORTS)/6_summary.rpt

.PHONY: floorplan place cts global-route layout floorplan-check released-outline layout-picture eco \
        congestion-map congestion-map-test reference-outline
