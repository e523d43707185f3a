# Hand-off views of the routed block for chip integration and both neighbours

HANDOFF_DIR     = $(BUILD)/handoff
HANDOFF_WORK    = $(HANDOFF_DIR)/work
HANDOFF_SOURCE ?= $(ECO_RESULTS)
HANDOFF_THREADS = 4
HANDOFF_KIT     = $(or $(FLOW_KIT),$(FLOW_HOME)/platforms/ihp-sg13g2)
HANDOFF_SRAM    = RM_IHPSG13_1P_256x64_c2_bm_bist
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES   = func shift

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

$(HANDOFF_DIR)/rast.v: $(HANDOFF_SOURCE)/6_final.odb flow/handoff/netlist.tcl
	$(call handoff_session,netlist.tcl,netlist.log,LAYOUT_ODB=$< LAYOUT_NETLIST=$@)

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

# constraints
# The project's constraints count the port budgets from the mean clock arrival at
# the registers, which at_mean_arrival of the sign-off command finds in the session.
# The hand-off copies source nothing: each budget counts from the clock pin of one
# register, the one nearest that mean at every corner. The arrivals are taken per
# mode and corner (stem MODE_CORNER), one session each.
handoff_mode = $(firstword $(subst _, ,$*))
handoff_corner = $(lastword $(subst _, ,$*))

$(HANDOFF_WORK)/arrivals_%.tsv: $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_DIR)/rast_$$(handoff_corner).spef \
                                constraints/rast_$$(handoff_mode).sdc flow/handoff/clock_arrival.tcl
	$(call handoff_session,clock_arrival.tcl,clock_arrival_$*.log,CORNER_LIBS="$(HANDOFF_LIBS_$(handoff_corner))" \
	  LAYOUT_ODB=$< LAYOUT_SPEF=$(HANDOFF_DIR)/rast_$(handoff_corner).spef SOURCE_SDC=constraints/rast_$(handoff_mode).sdc \
	  ARRIVALS=$@)

HANDOFF_ARRIVALS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arrivals_$(mode)_$(corner).tsv))
.SECONDARY: $(HANDOFF_ARRIVALS)

$(HANDOFF_DIR)/rast_%.sdc: constraints/rast_%.sdc scripts/handoff_sdc.py \
                           $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arrivals_%_$(corner).tsv)
	python3 scripts/handoff_sdc.py --source $< --output $@ \
	  $(foreach corner,$(HANDOFF_CORNERS),--arrivals $(corner)=$(HANDOFF_WORK)/arrivals_$*_$(corner).tsv)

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

# Port slack under each hand-off SDC in a plain timer session of the hand-off netlist,
# parasitics and the kit's Liberty, against the project's own SDC in the same session,
# per mode and corner.
HANDOFF_STA ?= sta
HANDOFF_PORT_SLACK = python3 scripts/check_handoff_sdc.py --sta $(HANDOFF_STA) --jobs $(HANDOFF_THREADS) \
  --netlist $(HANDOFF_DIR)/rast.v \
  $(foreach corner,$(HANDOFF_CORNERS),--spef $(corner)=$(HANDOFF_DIR)/rast_$(corner).spef \
    $(addprefix --liberty $(corner)=,$(HANDOFF_LIBS_$(corner))))

# ports, directions, pin order, clock pins and size of the views; port slack
handoff-check: handoff
	python3 scripts/check_handoff.py --rtl rtl/rast_pkg.sv rtl/rast.sv --interface doc/interface.rst \
	  --pins $(HANDOFF_DIR)/rast_pins.txt --lef $(HANDOFF_DIR)/rast.lef --def $(HANDOFF_SOURCE)/6_final.def \
	  $(foreach corner,$(HANDOFF_CORNERS),--liberty $(HANDOFF_DIR)/rast_$(corner).lib) --views $(HANDOFF_VIEWS)
	$(HANDOFF_PORT_SLACK) --work $(HANDOFF_WORK)/port_slack --report $(HANDOFF_WORK)/port_slack.txt \
	  $(foreach mode,$(HANDOFF_MODES),--handoff $(mode)=$(HANDOFF_DIR)/rast_$(mode).sdc --project $(mode)=constraints/rast_$(mode).sdc)

# The port slack check on a functional SDC whose vertex input budget is 1 ns longer,
# at the slow corner: it must fail.
HANDOFF_BAD_SDC = $(HANDOFF_WORK)/bad/rast_func.sdc

handoff-check-test: handoff
	@mkdir -p $(dir $(HANDOFF_BAD_SDC))
	sed '/get_ports {vtx_valid vtx_data\[\*\]}/s/-max 3\.4 /-max 4.4 /' $(HANDOFF_DIR)/rast_func.sdc > $(HANDOFF_BAD_SDC)
	test "$$(diff $(HANDOFF_DIR)/rast_func.sdc $(HANDOFF_BAD_SDC) | grep -c '^>')" = 1
	if $(HANDOFF_PORT_SLACK) --work $(HANDOFF_WORK)/bad --only slow \
	  --handoff func=$(HANDOFF_BAD_SDC) --project func=constraints/rast_func.sdc; then \
	  echo "the port slack check passed $(HANDOFF_BAD_SDC)" >&2; exit 1; fi

# Tables of the timing models against the port budgets, with the clock insertion delay
# from the functional arrivals
HANDOFF_TABLES = doc/handoff_timing.rst

handoff-tables: $(HANDOFF_DIR)/rast_func.sdc \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rast_$(corner).lib $(HANDOFF_WORK)/arrivals_func_$(corner).tsv)
	python3 scripts/handoff_tables.py --sdc $(HANDOFF_DIR)/rast_func.sdc --command "make handoff-tables" \
	  $(foreach corner,$(HANDOFF_CORNERS),--model $(corner)=$(HANDOFF_DIR)/rast_$(corner).lib \
	    --kit $(corner)=$(firstword $(HANDOFF_LIBS_$(corner))) --arrivals $(corner)=$(HANDOFF_WORK)/arrivals_func_$(corner).tsv) \
	  --output $(HANDOFF_TABLES)

.PHONY: handoff handoff-check handoff-check-test handoff-tables
