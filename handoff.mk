# Hand-off views of the routed block for chip integration and both neighbours

HANDOFF_DIR     = $(BUILD)/handoff
HANDOFF_WORK    = $(HANDOFF_DIR)/work
HANDOFF_SOURCE ?= $(ECO_RESULTS)
HANDOFF_THREADS = 4
HANDOFF_KIT     = $(or $(FLOW_KIT),$(FLOW_HOME)/platforms/ihp-sg13g2)
HANDOFF_SRAM    = RM_IHPSG13_1P_256x64_c2_bm_bist
HANDOFF_CORNERS = slow typ fast

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,rast.gds rast.lef rast.v rast_func.sdc rast_shift.sdc \
                  rast_pins.txt rast_banks.txt) \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rast_$(corner).lib $(HANDOFF_DIR)/rast_$(corner).spef)

# routed layout after the ECO
HANDOFF_LAYOUT = $(addprefix $(HANDOFF_SOURCE)/6_final.,odb def gds v)

$(HANDOFF_LAYOUT) &:
	$(MAKE) --no-print-directory $(FLOW_FINAL_TARGET)

# $(call handoff_session,SCRIPT,LOG,SETTINGS) runs a script of flow/handoff/ in a
# session of the router of its own, with SETTINGS in its environment, and shows
# the end of the log when it fails.
define handoff_session
@mkdir -p $(HANDOFF_WORK)
$(3) $(OPENROAD_EXE) -no_init -threads $(HANDOFF_THREADS) -exit flow/handoff/$(1) > $(HANDOFF_WORK)/$(2) 2>&1 \
  || { tail -n 20 $(HANDOFF_WORK)/$(2); exit 1; }
endef

# copies
$(HANDOFF_DIR)/rast.gds: $(HANDOFF_SOURCE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/rast.v: $(HANDOFF_SOURCE)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/rast_%.sdc: constraints/rast_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/rast_%.txt: flow/pins/rast_%.txt
	@mkdir -p $(@D)
	cp $< $@

# abstract
$(HANDOFF_DIR)/rast.lef: $(HANDOFF_SOURCE)/6_final.odb flow/handoff/abstract.tcl
	$(call handoff_session,abstract.tcl,abstract.log,LAYOUT_ODB=$< ABSTRACT_LEF=$@)

# parasitics
# The flow's rules hold a single, nominal model, so we extract once. Sign-off
# times the slow corner with the wire capacitance 12% above nominal and the
# fast corner 12% below, and each corner's file carries the same scale.
HANDOFF_CAP_SCALE_slow = 1.12
HANDOFF_CAP_SCALE_typ  = 1
HANDOFF_CAP_SCALE_fast = 0.88

$(HANDOFF_WORK)/rast_nominal.spef: $(HANDOFF_SOURCE)/6_final.odb flow/handoff/extract.tcl
	$(call handoff_session,extract.tcl,extract.log,LAYOUT_ODB=$< LAYOUT_SPEF=$@ \
	  PLATFORM_DIR=$(HANDOFF_KIT) RC_RULES=$(HANDOFF_KIT)/rcx_patterns.rules)

$(HANDOFF_DIR)/rast_%.spef: $(HANDOFF_WORK)/rast_nominal.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(HANDOFF_CAP_SCALE_$*) PF/' $< > $@
	grep -qx '\*C_UNIT $(HANDOFF_CAP_SCALE_$*) PF' $@

# timing models
# The driving cells of the functional constraints name the slow library, and the
# model would count their delay into every arc, so they are left out here.
HANDOFF_LIBS_slow = $(HANDOFF_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(HANDOFF_KIT)/lib/$(HANDOFF_SRAM)_slow_1p08V_125C.lib
HANDOFF_LIBS_typ  = $(HANDOFF_KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(HANDOFF_KIT)/lib/$(HANDOFF_SRAM)_typ_1p20V_25C.lib
HANDOFF_LIBS_fast = $(HANDOFF_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(HANDOFF_KIT)/lib/$(HANDOFF_SRAM)_fast_1p32V_m55C.lib

$(HANDOFF_WORK)/rast_model.sdc: constraints/rast_func.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# Each corner is a session of its own, since a session with several corners
# loaded gives the fast model the slow corner's clock-to-output times.
$(HANDOFF_DIR)/rast_%.lib: $(HANDOFF_DIR)/rast_%.spef $(HANDOFF_WORK)/rast_model.sdc $(HANDOFF_SOURCE)/6_final.odb \
                           flow/handoff/timing_model.tcl
	$(call handoff_session,timing_model.tcl,timing_model_$*.log,CORNER=$* CORNER_LIBS="$(HANDOFF_LIBS_$*)" \
	  LAYOUT_ODB=$(HANDOFF_SOURCE)/6_final.odb LAYOUT_SPEF=$< MODEL_SDC=$(HANDOFF_WORK)/rast_model.sdc TIMING_MODEL=$@)
	@grep -E '^worst slack' $(HANDOFF_WORK)/timing_model_$*.log | sed 's/^/$*: /'

handoff: $(HANDOFF_VIEWS)

# ports, directions, pin order, clock pins and size of the views
handoff-check: handoff
	python3 scripts/check_handoff.py --rtl rtl/rast_pkg.sv rtl/rast.sv --interface doc/interface.rst \
	  --pins $(HANDOFF_DIR)/rast_pins.txt --lef $(HANDOFF_DIR)/rast.lef --def $(HANDOFF_SOURCE)/6_final.def \
	  $(foreach corner,$(HANDOFF_CORNERS),--liberty $(HANDOFF_DIR)/rast_$(corner).lib) --views $(HANDOFF_VIEWS)

.PHONY: handoff handoff-check
