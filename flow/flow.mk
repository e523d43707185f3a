# Layout stages on OpenROAD-flow-scripts

# OPENROAD_EXE and SYNTH_NETLIST come from tools/tools.mk, which the Makefile
# includes after this file, so the rules read them late.
.SECONDEXPANSION:

FLOW_WORK    ?= $(BUILD)/flow
FLOW_THREADS ?= 8
FUNC_SDC     ?= constraints/rast_func.sdc
FLOW_CONFIG   = flow/config.mk
FLOW_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/rast/base
FLOW_LOGS     = $(FLOW_WORK)/logs/ihp-sg13g2/rast/base
FLOW_OUTLINE  = $(FLOW_WORK)/outline.mk
FLOW_KIT      = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_LEFS     = $(FLOW_KIT)/lef/sg13g2_tech.lef $(FLOW_KIT)/lef/sg13g2_stdcell.lef \
                $(FLOW_KIT)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
FLOW_SOURCES  = $(FLOW_CONFIG) $(wildcard flow/*.tcl flow/*.py flow/pins/*) $(FUNC_SDC)

PLACED_DEF     = $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST = $(FLOW_RESULTS)/3_place.v
SCAN_CHAINS    = $(FLOW_RESULTS)/scan_chains.txt
FLOW_PLACE_TARGET = place
FLOW_FINAL_TARGET = layout
FLOW_CHECK_TARGET = floorplan-check

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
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

$(FLOW_OUTLINE): $$(SYNTH_NETLIST) flow/floorplan.py $(FLOW_CONFIG)
	mkdir -p $(@D)
	python3 flow/floorplan.py --config $(FLOW_CONFIG) --netlist $(SYNTH_NETLIST) \
	  $(addprefix --lef ,$(filter-out %tech.lef,$(FLOW_LEFS))) --output $@

# Any change of netlist, constraints or flow scripts starts the layout afresh.
$(FLOW_RESULTS)/2_floorplan.odb: $$(SYNTH_NETLIST) $(FLOW_OUTLINE) $(FLOW_SOURCES)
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

layout: $(PLACED_DEF)
	$(ORFS_STAGE) finish

floorplan-check: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --config $(FLOW_CONFIG) --outline $(FLOW_OUTLINE) \
	  --def $(PLACED_DEF) --chains $(SCAN_CHAINS) $(addprefix --lef ,$(FLOW_LEFS))

layout-picture: $(PLACED_DEF)
	KIT=$(FLOW_KIT) SRAM_MACRO=RM_IHPSG13_1P_256x64_c2_bm_bist LAYOUT_DEF=$(abspath $(PLACED_DEF)) \
	  LAYOUT_IMAGE=$(abspath $(FLOW_WORK))/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl

.PHONY: floorplan place cts layout floorplan-check layout-picture
