# Hand-off views of the routed block for chip integration and both neighbours

HANDOFF_DIR     = $(BUILD)/handoff
HANDOFF_WORK    = $(HANDOFF_DIR)/work
HANDOFF_SOURCE ?= $(ECO_RESULTS)
HANDOFF_THREADS = 4
HANDOFF_KIT     = $(or $(FLOW_KIT),$(FLOW_HOME)/platforms/ihp-sg13g2)
HANDOFF_SRAM    = RM_IHPSG13_1P_256x64_c2_bm_bist
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES   = func shift

# The functional models keep the names of release 1.0, and the shift models carry the mode.
# $(call handoff_model,MODE,CORNER) names one of them.
handoff_model = $(HANDOFF_DIR)/rast_$(if $(filter shift,$(1)),shift_)$(2).lib
HANDOFF_FUNC_MODELS  = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_model,func,$(corner)))
HANDOFF_SHIFT_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_model,shift,$(corner)))

# Releases 1.2 and 1.3 run clk at 7.50 ns. A chip that runs them at 117.5 MHz, the
# clock of releases 1.0 and 1.1, takes the functional constraints with clk at 8.51 ns.
HANDOFF_SLOW_GRADE_PERIOD = 8.51
HANDOFF_SLOW_GRADE_SDC = $(HANDOFF_DIR)/rast_func_117p5mhz.sdc

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,rast.gds rast.lef rast.v rast_func.sdc rast_shift.sdc \
                  rast_pins.txt rast_banks.txt rast_scan_chains.txt rast_scan_masks.txt) $(HANDOFF_SLOW_GRADE_SDC) \
                $(HANDOFF_FUNC_MODELS) $(HANDOFF_SHIFT_MODELS) \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rast_$(corner).spef)

# Routed layout after the ECO. The flow's rule makes the GDS, and the database,
# DEF and netlist beside it.
HANDOFF_LAYOUT = $(addprefix $(HANDOFF_SOURCE)/6_final.,odb def v)

$(HANDOFF_LAYOUT): | $(HANDOFF_SOURCE)/6_final.gds
	@test -f $@ || { echo "$@ is missing beside $(HANDOFF_SOURCE)/6_final.gds" >&2; exit 1; }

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

# scan chains traced in the hand-off netlist
$(HANDOFF_DIR)/rast_scan_chains.txt: $(HANDOFF_DIR)/rast.v scripts/scan_chain_file.py
	python3 scripts/scan_chain_file.py --netlist $< --output $@

# Scan masks for pattern generation: the SRAM outputs, the flops that capture an
# unknown from them in test mode, and the receivers of the crossings between the
# clocks, as the sign-off's crossing check of the routed layout lists them. The
# check runs alone into a folder of the hand-off's own.
HANDOFF_CROSSINGS ?= $(HANDOFF_WORK)/crossings/crossings/crossings.tsv

$(HANDOFF_WORK)/crossings/crossings/crossings.tsv: $(HANDOFF_SOURCE)/6_final.def $(CONSTRAINTS) $(SIGNOFF_CONFIG) \
                                                   signoff/rast_common.toml
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only crossings -j $(HANDOFF_THREADS) --out $(HANDOFF_WORK)/crossings \
	  > $(HANDOFF_WORK)/crossings.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/crossings.log; exit 1; }
	test -s $@

$(HANDOFF_DIR)/rast_scan_masks.txt: $(HANDOFF_DIR)/rast.v $(HANDOFF_CROSSINGS) scripts/scan_masks.py
	python3 scripts/scan_masks.py --netlist $< $(addprefix --liberty ,$(HANDOFF_LIBS_slow)) \
	  --crossings $(HANDOFF_CROSSINGS) --output $@

# abstract
$(HANDOFF_DIR)/rast.lef: $(HANDOFF_SOURCE)/6_final.odb flow/handoff/abstract.tcl
	$(call handoff_session,abstract.tcl,abstract.log,LAYOUT_ODB=$< ABSTRACT_LEF=$@)

# parasitics
# The flow's rules hold a single, nominal model, so we extract once, with the
# rules and cut resistances of the sign-off's extraction, as the ECO and the
# timing with the fill do. Sign-off times the slow corner with the wire
# capacitance 12% above nominal and the fast corner 12% below, and each
# corner's file carries the same scale.
include flow/extraction.mk
HANDOFF_CAP_SCALE_slow = 1.12
HANDOFF_CAP_SCALE_typ  = 1
HANDOFF_CAP_SCALE_fast = 0.88

$(HANDOFF_WORK)/rast_nominal.spef: $(HANDOFF_SOURCE)/6_final.odb flow/handoff/extract.tcl flow/extraction.mk
	$(call handoff_session,extract.tcl,extract.log,LAYOUT_ODB=$< LAYOUT_SPEF=$@ \
	  RC_RULES=$(EXTRACTION_RULES) CUT_RESISTANCE="$(EXTRACTION_CUT_RESISTANCE)")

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

$(HANDOFF_SLOW_GRADE_SDC): constraints/rast_func.sdc scripts/handoff_sdc.py \
                           $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arrivals_func_$(corner).tsv)
	python3 scripts/handoff_sdc.py --source $< --output $@ --env CLK_PERIOD=$(HANDOFF_SLOW_GRADE_PERIOD) \
	  $(foreach corner,$(HANDOFF_CORNERS),--arrivals $(corner)=$(HANDOFF_WORK)/arrivals_func_$(corner).tsv)
	grep -q '^create_clock -name clk -period $(HANDOFF_SLOW_GRADE_PERIOD) ' $@

# timing models
# The driving cells of the functional constraints name the slow library, and the
# model would count their delay into every arc, so they are left out here.
HANDOFF_LIBS_slow = $(HANDOFF_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(HANDOFF_KIT)/lib/$(HANDOFF_SRAM)_slow_1p08V_125C.lib
HANDOFF_LIBS_typ  = $(HANDOFF_KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(HANDOFF_KIT)/lib/$(HANDOFF_SRAM)_typ_1p20V_25C.lib
HANDOFF_LIBS_fast = $(HANDOFF_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(HANDOFF_KIT)/lib/$(HANDOFF_SRAM)_fast_1p32V_m55C.lib

$(HANDOFF_WORK)/rast_model_%.sdc: constraints/rast_%.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# $(call timing_model,MODE) writes the model of MODE at the corner of the stem.
# Each corner is a session of its own, since a session with several corners
# loaded gives the fast model the slow corner's clock-to-output times.
define timing_model
$(call handoff_session,timing_model.tcl,timing_model_$(1)_$*.log,CORNER_LIBS="$(HANDOFF_LIBS_$*)" \
  LAYOUT_ODB=$(HANDOFF_SOURCE)/6_final.odb LAYOUT_SPEF=$< MODEL_SDC=$(HANDOFF_WORK)/rast_model_$(1).sdc \
  LIBRARY_NAME=$(basename $(@F)) TIMING_MODEL=$@)
@grep -E '^worst slack' $(HANDOFF_WORK)/timing_model_$(1)_$*.log | sed 's/^/$(1) $*: /'
endef

$(HANDOFF_DIR)/rast_%.lib: $(HANDOFF_DIR)/rast_%.spef $(HANDOFF_WORK)/rast_model_func.sdc $(HANDOFF_SOURCE)/6_final.odb \
                           flow/handoff/timing_model.tcl
	$(call timing_model,func)

# The test mode holds test_mode at 1 and times scan_en as an input on both clocks,
# so the shift models time every chain through the scan inputs of its flops, give
# scan_en setup and hold arcs on clk and on pclk, and give test_mode none.
$(HANDOFF_DIR)/rast_shift_%.lib: $(HANDOFF_DIR)/rast_%.spef $(HANDOFF_WORK)/rast_model_shift.sdc \
                                 $(HANDOFF_SOURCE)/6_final.odb flow/handoff/timing_model.tcl
	$(call timing_model,shift)

handoff: $(HANDOFF_VIEWS)

# Port slack under each hand-off SDC in a plain timer session of the hand-off netlist,
# parasitics and the kit's Liberty, against the project's own SDC in the same session,
# per mode and corner. Each timing model is timed likewise in a session of its own,
# against the netlist under the same SDC, and the resets are compared per port and
# capture clock, counted from that clock's arrival at each load.
HANDOFF_STA ?= sta
HANDOFF_PORT_SLACK = python3 scripts/check_handoff_sdc.py --sta $(HANDOFF_STA) --jobs $(HANDOFF_THREADS) \
  --netlist $(HANDOFF_DIR)/rast.v \
  $(foreach corner,$(HANDOFF_CORNERS),--spef $(corner)=$(HANDOFF_DIR)/rast_$(corner).spef \
    $(addprefix --liberty $(corner)=,$(HANDOFF_LIBS_$(corner))))

# chains of the hand-off netlist, for the clocks of the shift models' scan arcs
HANDOFF_CHAINS ?= $(HANDOFF_DIR)/rast_scan_chains.txt

# Reference parasitics of the same layout, extracted as the sign-off describes
# its own: the flow's rules, and the cut resistances of the kit's technology
# LEF, whatever the platform sets. The fill stand-in's script extracts them,
# with the fill, which the hand-off SPEF holds too.
HANDOFF_TECH_LEF = $(HANDOFF_KIT)/lef/sg13g2_tech.lef
HANDOFF_REFERENCE = $(HANDOFF_WORK)/reference

$(HANDOFF_REFERENCE)/rast_nominal.spef: $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_TECH_LEF) scripts/cut_resistance.py \
                                        scripts/fill_extract.tcl
	@mkdir -p $(@D)
	python3 scripts/cut_resistance.py --lef $(HANDOFF_TECH_LEF) > $(@D)/cut_resistance.txt
	LAYOUT_ODB=$< LAYOUT_SPEF=$@ FILL=with RC_RULES=$(HANDOFF_KIT)/rcx_patterns.rules \
	  CUT_RESISTANCE="$$(cat $(@D)/cut_resistance.txt)" \
	  $(OPENROAD_EXE) -no_init -threads $(HANDOFF_THREADS) -exit scripts/fill_extract.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -n 20 $(@D)/extract.log; exit 1; }

# Resistance of every net of each hand-off SPEF against the reference, also in
# groups found in the routed DEF (the clock roots, both clock trees, the
# longest signal nets and those with the most vias), and the cut resistances
# of the hand-off extraction's log against the kit's
HANDOFF_SPEF_CHECK = python3 scripts/check_handoff_spef.py --lef $(HANDOFF_TECH_LEF) --def $(HANDOFF_SOURCE)/6_final.def \
  --reference $(HANDOFF_REFERENCE)/rast_nominal.spef

# ports, directions, pin order, clock pins and size of the views; parasitics; port slack
handoff-check: handoff $(HANDOFF_REFERENCE)/rast_nominal.spef
	python3 scripts/check_handoff.py --rtl rtl/rast_pkg.sv rtl/rast.sv --interface doc/interface.rst \
	  --pins $(HANDOFF_DIR)/rast_pins.txt --lef $(HANDOFF_DIR)/rast.lef --def $(HANDOFF_SOURCE)/6_final.def \
	  $(addprefix --liberty ,$(HANDOFF_FUNC_MODELS) $(HANDOFF_SHIFT_MODELS)) \
	  $(addprefix --shift-liberty ,$(HANDOFF_SHIFT_MODELS)) --chains $(HANDOFF_CHAINS) --views $(HANDOFF_VIEWS)
	$(HANDOFF_SPEF_CHECK) --extraction-log $(HANDOFF_WORK)/extract.log --report $(HANDOFF_WORK)/parasitics.txt \
	  $(foreach corner,$(HANDOFF_CORNERS),--spef $(corner)=$(HANDOFF_DIR)/rast_$(corner).spef)
	$(HANDOFF_PORT_SLACK) --work $(HANDOFF_WORK)/port_slack --report $(HANDOFF_WORK)/port_slack.txt \
	  $(foreach mode,$(HANDOFF_MODES),--handoff $(mode)=$(HANDOFF_DIR)/rast_$(mode).sdc --project $(mode)=constraints/rast_$(mode).sdc) \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--model $(mode)/$(corner)=$(call handoff_model,$(mode),$(corner))))
	CLK_PERIOD=$(HANDOFF_SLOW_GRADE_PERIOD) $(HANDOFF_PORT_SLACK) --work $(HANDOFF_WORK)/port_slack_117p5mhz \
	  --report $(HANDOFF_WORK)/port_slack_117p5mhz.txt \
	  --handoff func=$(HANDOFF_SLOW_GRADE_SDC) --project func=constraints/rast_func.sdc

# Nine inputs that the checks must refuse:
# - a functional SDC whose vertex input budget is 1 ns longer, at the slow corner
# - the slow shift model in place of the fast one, as a session with both corners
#   loaded would write it, at the fast corner
# - a chain list that puts chain 7 on clk
# - the slow shift model without scan_en's arcs on pclk, to both the view check
#   and the port slack check
# - an abstract with one of its TopMetal1 blockages taken out
# - the slow functional model with rst_n's arc on clk 1 ns longer
# - the fast shift model with presetn's arc on pclk 1 ns longer
# - a functional SDC without the hold cut at the resets, at the typical corner,
#   where the netlist then times removal and the model cannot
# - the slow SPEF extracted with the platform's via resistances, and the log
#   of that extraction
HANDOFF_BAD = $(HANDOFF_WORK)/bad
HANDOFF_BAD_SDC = $(HANDOFF_BAD)/rast_func.sdc
HANDOFF_BAD_CHAINS = $(HANDOFF_BAD)/scan_chains.txt
HANDOFF_BAD_MODEL = $(HANDOFF_BAD)/rast_shift_slow.lib
HANDOFF_BAD_LEF = $(HANDOFF_BAD)/rast.lef

# Drops the timing groups of pin scan_en that relate to pclk. The model writes a
# pin at four spaces and its timing groups at six.
HANDOFF_DROP_PCLK_ARCS = '$$0 ~ /^    pin\("scan_en"\)/ { pin = 1 } pin && $$0 == "    }" { pin = 0 } \
  pin && $$0 == "      timing() {" { held = $$0 "\n"; next } \
  held != "" { held = held $$0 "\n"; if ($$0 == "      }") { if (held !~ /related_pin : "pclk"/) printf "%s", held; held = "" } next } \
  { print }'
HANDOFF_BAD_MODEL_ROW = ^shift +slow +model +scan_en_pclk +(setup|hold) +none .*FAIL$$

# Adds 1 ns to every value of the setup arcs of pin PIN on clock CLOCK, which
# the model writer gives a reset in place of recovery.
HANDOFF_RAISE_RESET_ARC = '$$0 == "    pin(\"" pin "\") {" { inside = 1 } inside && $$0 == "    }" { inside = 0 } \
  inside && $$0 == "      timing() {" { related = setup = 0 } \
  inside && $$0 == "        related_pin : \"" clock "\";" { related = 1 } \
  inside && $$0 == "        timing_type : setup_rising;" { setup = 1 } \
  inside && related && setup && /^ (values\()?"/ { line = $$0; raised = ""; \
    while (match(line, /-?[0-9]+(\.[0-9]+)?/)) { \
      raised = raised substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) + 1); \
      line = substr(line, RSTART + RLENGTH) } \
    $$0 = raised line } \
  { print }'
HANDOFF_BAD_RST_N = $(HANDOFF_BAD)/rast_slow_rst_n.lib
HANDOFF_BAD_PRESETN = $(HANDOFF_BAD)/rast_shift_fast_presetn.lib
HANDOFF_BAD_REMOVAL = $(HANDOFF_BAD)/rast_func_removal.sdc

# The platform's via resistances in ohm, from its set_layer_rc lines in kohm
HANDOFF_PLATFORM_CUTS = '$$1 == "set_layer_rc" && $$2 == "-via" && $$4 == "-resistance" { printf "%s %g ", $$3, $$5 * 1000 }'
HANDOFF_BAD_SPEF = $(HANDOFF_BAD)/rast_slow.spef
HANDOFF_BAD_EXTRACTION = $(HANDOFF_BAD)/platform_extract.log

handoff-check-test: handoff $(HANDOFF_REFERENCE)/rast_nominal.spef
	@mkdir -p $(HANDOFF_BAD)
	sed '/get_ports {vtx_valid vtx_data\[\*\]}/s/-max 3\.4 /-max 4.4 /' $(HANDOFF_DIR)/rast_func.sdc > $(HANDOFF_BAD_SDC)
	test "$$(diff $(HANDOFF_DIR)/rast_func.sdc $(HANDOFF_BAD_SDC) | grep -c '^>')" = 1
	if $(HANDOFF_PORT_SLACK) --work $(HANDOFF_BAD)/sdc --only slow \
	  --handoff func=$(HANDOFF_BAD_SDC) --project func=constraints/rast_func.sdc; then \
	  echo "the port slack check passed $(HANDOFF_BAD_SDC)" >&2; exit 1; fi

	if $(HANDOFF_PORT_SLACK) --work $(HANDOFF_BAD)/model --only fast \
	  --handoff shift=$(HANDOFF_DIR)/rast_shift.sdc --project shift=constraints/rast_shift.sdc \
	  --model shift/fast=$(call handoff_model,shift,slow) > $(HANDOFF_BAD)/model.txt; then \
	  echo "the model check passed $(call handoff_model,shift,slow) at the fast corner" >&2; exit 1; fi
	grep -E '^shift +fast +model +scan_[a-z_]+ .*FAIL$$' $(HANDOFF_BAD)/model.txt

	sed 's/^\(chain 7 .* clock \)pclk /\1clk /' $(HANDOFF_CHAINS) > $(HANDOFF_BAD_CHAINS)
	test "$$(diff $(HANDOFF_CHAINS) $(HANDOFF_BAD_CHAINS) | grep -c '^>')" = 1
	if python3 scripts/check_handoff.py --rtl rtl/rast_pkg.sv rtl/rast.sv --interface doc/interface.rst \
	  --pins $(HANDOFF_DIR)/rast_pins.txt --lef $(HANDOFF_DIR)/rast.lef --def $(HANDOFF_SOURCE)/6_final.def \
	  --liberty $(call handoff_model,shift,slow) --shift-liberty $(call handoff_model,shift,slow) \
	  --chains $(HANDOFF_BAD_CHAINS) > $(HANDOFF_BAD)/chains.txt; then \
	  echo "the view check passed $(HANDOFF_BAD_CHAINS)" >&2; exit 1; fi
	grep -E '^FAIL .*scan_(in|out)\[7\] of chain 7 ' $(HANDOFF_BAD)/chains.txt

	awk $(HANDOFF_DROP_PCLK_ARCS) $(call handoff_model,shift,slow) > $(HANDOFF_BAD_MODEL)
	test "$$(grep -c 'timing()' $(call handoff_model,shift,slow))" = "$$(($$(grep -c 'timing()' $(HANDOFF_BAD_MODEL)) + 2))"
	if python3 scripts/check_handoff.py --rtl rtl/rast_pkg.sv rtl/rast.sv --interface doc/interface.rst \
	  --pins $(HANDOFF_DIR)/rast_pins.txt --lef $(HANDOFF_DIR)/rast.lef --def $(HANDOFF_SOURCE)/6_final.def \
	  --liberty $(HANDOFF_BAD_MODEL) --shift-liberty $(HANDOFF_BAD_MODEL) \
	  --chains $(HANDOFF_CHAINS) > $(HANDOFF_BAD)/scan_en.txt; then \
	  echo "the view check passed $(HANDOFF_BAD_MODEL)" >&2; exit 1; fi
	grep -E '^FAIL .*: scan_en has no hold_rising or setup_rising arc from pclk$$' $(HANDOFF_BAD)/scan_en.txt
	if $(HANDOFF_PORT_SLACK) --work $(HANDOFF_BAD)/scan_en --only slow \
	  --handoff shift=$(HANDOFF_DIR)/rast_shift.sdc --project shift=constraints/rast_shift.sdc \
	  --model shift/slow=$(HANDOFF_BAD_MODEL) > $(HANDOFF_BAD)/scan_en_slack.txt; then \
	  echo "the model check passed $(HANDOFF_BAD_MODEL)" >&2; exit 1; fi
	grep -E '$(HANDOFF_BAD_MODEL_ROW)' $(HANDOFF_BAD)/scan_en_slack.txt
	test "$$(grep -cE '$(HANDOFF_BAD_MODEL_ROW)' $(HANDOFF_BAD)/scan_en_slack.txt)" = 2

	awk '/^ *OBS *$$/ { obstructions = 1 } obstructions && /^ *LAYER TopMetal1 ;/ { supply = 1 } \
	  supply && /^ *RECT / && !dropped { dropped = 1; next } { print }' \
	  $(HANDOFF_DIR)/rast.lef > $(HANDOFF_BAD_LEF)
	test "$$(diff $(HANDOFF_DIR)/rast.lef $(HANDOFF_BAD_LEF) | grep -c '^<')" = 1
	if python3 scripts/check_handoff.py --rtl rtl/rast_pkg.sv rtl/rast.sv --interface doc/interface.rst \
	  --pins $(HANDOFF_DIR)/rast_pins.txt --lef $(HANDOFF_BAD_LEF) --def $(HANDOFF_SOURCE)/6_final.def \
	  --liberty $(call handoff_model,shift,slow) --shift-liberty $(call handoff_model,shift,slow) \
	  --chains $(HANDOFF_CHAINS) > $(HANDOFF_BAD)/supply_layer.txt; then \
	  echo "the view check passed $(HANDOFF_BAD_LEF)" >&2; exit 1; fi
	grep -E '^FAIL .*LEF: TopMetal1 is open at ' $(HANDOFF_BAD)/supply_layer.txt

	awk -v pin=rst_n -v clock=clk $(HANDOFF_RAISE_RESET_ARC) $(call handoff_model,func,slow) > $(HANDOFF_BAD_RST_N)
	test "$$(diff $(call handoff_model,func,slow) $(HANDOFF_BAD_RST_N) | grep -c '^>')" = 9
	if $(HANDOFF_PORT_SLACK) --work $(HANDOFF_BAD)/rst_n --only slow \
	  --handoff func=$(HANDOFF_DIR)/rast_func.sdc --project func=constraints/rast_func.sdc \
	  --model func/slow=$(HANDOFF_BAD_RST_N) > $(HANDOFF_BAD)/rst_n.txt; then \
	  echo "the model check passed $(HANDOFF_BAD_RST_N)" >&2; exit 1; fi
	grep -E '^func +slow +model +rst_n_clk +recovery .*FAIL$$' $(HANDOFF_BAD)/rst_n.txt
	test "$$(grep -c 'FAIL$$' $(HANDOFF_BAD)/rst_n.txt)" = 1

	awk -v pin=presetn -v clock=pclk $(HANDOFF_RAISE_RESET_ARC) $(call handoff_model,shift,fast) > $(HANDOFF_BAD_PRESETN)
	test "$$(diff $(call handoff_model,shift,fast) $(HANDOFF_BAD_PRESETN) | grep -c '^>')" = 9
	if $(HANDOFF_PORT_SLACK) --work $(HANDOFF_BAD)/presetn --only fast \
	  --handoff shift=$(HANDOFF_DIR)/rast_shift.sdc --project shift=constraints/rast_shift.sdc \
	  --model shift/fast=$(HANDOFF_BAD_PRESETN) > $(HANDOFF_BAD)/presetn.txt; then \
	  echo "the model check passed $(HANDOFF_BAD_PRESETN)" >&2; exit 1; fi
	grep -E '^shift +fast +model +presetn_pclk +recovery .*FAIL$$' $(HANDOFF_BAD)/presetn.txt
	test "$$(grep -c 'FAIL$$' $(HANDOFF_BAD)/presetn.txt)" = 1

	sed '/^set_false_path -hold -from \[get_ports {rst_n presetn}\]$$/d' $(HANDOFF_DIR)/rast_func.sdc > $(HANDOFF_BAD_REMOVAL)
	test "$$(diff $(HANDOFF_DIR)/rast_func.sdc $(HANDOFF_BAD_REMOVAL) | grep -c '^<')" = 1
	if $(HANDOFF_PORT_SLACK) --work $(HANDOFF_BAD)/removal --only typ \
	  --handoff func=$(HANDOFF_BAD_REMOVAL) --project func=constraints/rast_func.sdc \
	  --model func/typ=$(call handoff_model,func,typ) > $(HANDOFF_BAD)/removal.txt; then \
	  echo "the model check passed $(HANDOFF_BAD_REMOVAL)" >&2; exit 1; fi
	grep -E '^func +typ +model +(rst_n_clk|presetn_pclk) +removal .*FAIL$$' $(HANDOFF_BAD)/removal.txt
	test "$$(grep -cE '^func +typ +model +[a-z_]+ +removal .*FAIL$$' $(HANDOFF_BAD)/removal.txt)" = 2

	awk $(HANDOFF_PLATFORM_CUTS) $(HANDOFF_KIT)/setRC.tcl > $(HANDOFF_BAD)/platform_cuts.txt
	test "$$(wc -w < $(HANDOFF_BAD)/platform_cuts.txt)" = 12
	$(call handoff_session,extract.tcl,bad/$(notdir $(HANDOFF_BAD_EXTRACTION)),LAYOUT_ODB=$(HANDOFF_SOURCE)/6_final.odb \
	  LAYOUT_SPEF=$(HANDOFF_BAD)/platform_nominal.spef RC_RULES=$(EXTRACTION_RULES) \
	  CUT_RESISTANCE="$$(cat $(HANDOFF_BAD)/platform_cuts.txt)")
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(HANDOFF_CAP_SCALE_slow) PF/' $(HANDOFF_BAD)/platform_nominal.spef > $(HANDOFF_BAD_SPEF)
	if $(HANDOFF_SPEF_CHECK) --extraction-log $(HANDOFF_WORK)/extract.log --spef slow=$(HANDOFF_BAD_SPEF) \
	  > $(HANDOFF_BAD)/spef.txt; then \
	  echo "the parasitics check passed $(HANDOFF_BAD_SPEF)" >&2; exit 1; fi
	test "$$(grep -cE '^slow +(roots|clock|long|vias|all) .*FAIL$$' $(HANDOFF_BAD)/spef.txt)" = 5
	! grep -E ' FAIL$$' $(HANDOFF_BAD)/spef.txt | grep -vE '^slow '
	if $(HANDOFF_SPEF_CHECK) --extraction-log $(HANDOFF_BAD_EXTRACTION) --spef slow=$(HANDOFF_DIR)/rast_slow.spef \
	  > $(HANDOFF_BAD)/cuts.txt; then \
	  echo "the parasitics check passed $(HANDOFF_BAD_EXTRACTION)" >&2; exit 1; fi
	test "$$(grep -cE '^(Via[1-4]|TopVia[12]) .*FAIL$$' $(HANDOFF_BAD)/cuts.txt)" = 6
	test "$$(grep -c ' FAIL$$' $(HANDOFF_BAD)/cuts.txt)" = 6

# Tables of the timing models against the port budgets, with the clock insertion delay
# from the arrivals of each mode
HANDOFF_TABLES_released = doc/handoff_timing.rst
HANDOFF_TABLES_compact = doc/handoff_timing_compact.rst
HANDOFF_TABLES = $(HANDOFF_TABLES_$(or $(OUTLINE),released))
HANDOFF_TABLES_TITLE_released = Hand-off timing
HANDOFF_TABLES_TITLE_compact = Hand-off timing, compact outline
HANDOFF_TABLES_COMMAND_released = make handoff-tables
HANDOFF_TABLES_COMMAND_compact = make handoff-tables-compact
handoff-tables: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/rast_$(mode).sdc) $(HANDOFF_FUNC_MODELS) $(HANDOFF_SHIFT_MODELS) \
                $(HANDOFF_ARRIVALS)
	python3 scripts/handoff_tables.py --command "$(HANDOFF_TABLES_COMMAND_$(or $(OUTLINE),released))" \
	  --title "$(HANDOFF_TABLES_TITLE_$(or $(OUTLINE),released))" \
	  $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(HANDOFF_DIR)/rast_$(mode).sdc) \
	  $(foreach corner,$(HANDOFF_CORNERS),--kit $(corner)=$(firstword $(HANDOFF_LIBS_$(corner)))) \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	    --model $(mode)/$(corner)=$(call handoff_model,$(mode),$(corner)) \
	    --arrivals $(mode)/$(corner)=$(HANDOFF_WORK)/arrivals_$(mode)_$(corner).tsv)) \
	  --output $(HANDOFF_TABLES)

# Trial route of a small top around the abstract. Every signal pin of the block
# gets a port on the top's die edge across the margin, and the router joins
# each pair on Metal2 to Metal5. The facing top puts each port straight out
# from its pin, as an abutting neighbour would. The spread top spaces the ports
# of an edge evenly, so that every route turns in the margin. Supplies are not
# routed.
TRIAL_DIR    = $(HANDOFF_WORK)/trial
TRIAL_TECH   = $(HANDOFF_KIT)/lef/sg13g2_tech.lef
TRIAL_MARGIN = 33.6
TRIAL_TOPS   = facing spread
TRIAL_PORTS_facing =
TRIAL_PORTS_spread = --spread

# $(call trial_layout,NAME,LEF,OPTIONS) writes the top of LEF into $(TRIAL_DIR)/NAME and routes it.
trial_files = TECH_LEF=$(TRIAL_TECH) ABSTRACT_LEF=$(2) TOP_DEF=$(TRIAL_DIR)/$(1)/top.def \
  ROUTED_DEF=$(TRIAL_DIR)/$(1)/routed.def CONGESTION_REPORT=$(TRIAL_DIR)/$(1)/congestion.rpt \
  DRC_REPORT=$(TRIAL_DIR)/$(1)/drc.rpt

define trial_layout
@mkdir -p $(TRIAL_DIR)/$(1)
python3 flow/handoff/trial_top.py --lef $(2) --def $(TRIAL_DIR)/$(1)/top.def $(3)
$(call handoff_session,trial_route.tcl,trial/$(1)/route.log,$(call trial_files,$(1),$(2)))
endef

# $(call trial_count,NAME,LEF) counts the pins reached, the overflow and the
# violations, and fails unless every pin is reached and both counts are 0.
trial_count = python3 flow/handoff/trial_count.py --tech $(TRIAL_TECH) --lef $(2) --def $(TRIAL_DIR)/$(1)/routed.def \
  --congestion $(TRIAL_DIR)/$(1)/congestion.rpt --drc $(TRIAL_DIR)/$(1)/drc.rpt

TRIAL_TARGETS = $(addprefix trial-route-,$(TRIAL_TOPS))

$(TRIAL_TARGETS): trial-route-%: $(HANDOFF_DIR)/rast.lef flow/handoff/trial_top.py flow/handoff/trial_route.tcl \
                                 flow/handoff/trial_count.py
	$(call trial_layout,$*,$<,--margin $(TRIAL_MARGIN) $(TRIAL_PORTS_$*))
	$(call trial_count,$*,$<) --output $(TRIAL_DIR)/$*/summary.txt

trial-route: $(TRIAL_TARGETS)

# Three bad inputs that the trial must fail: an abstract whose obstructions
# reach 2 um past the die edge over every pin, the spread top with a margin of
# 3.36 um, too narrow for its routes, and the facing route with the wire of
# one net taken out.
TRIAL_BAD_LEF = $(TRIAL_DIR)/obstructed/rast.lef

trial-route-test: trial-route
	@mkdir -p $(dir $(TRIAL_BAD_LEF))
	awk '$$1 == "OBS" { obs = 1 } obs && $$1 == "RECT" { $$0 = sprintf("     RECT %.3f %.3f %.3f %.3f ;", $$2 - 2, $$3 - 2, $$4 + 2, $$5 + 2) } { print }' \
	  $(HANDOFF_DIR)/rast.lef > $(TRIAL_BAD_LEF)
	test "$$(diff $(HANDOFF_DIR)/rast.lef $(TRIAL_BAD_LEF) | grep -c '^>')" -gt 0
	$(call trial_layout,obstructed,$(TRIAL_BAD_LEF),--margin $(TRIAL_MARGIN))
	if $(call trial_count,obstructed,$(TRIAL_BAD_LEF)); then \
	  echo "the trial route passed $(TRIAL_BAD_LEF)" >&2; exit 1; fi
	$(call trial_layout,crowded,$(HANDOFF_DIR)/rast.lef,--spread --margin 3.36)
	if $(call trial_count,crowded,$(HANDOFF_DIR)/rast.lef); then \
	  echo "the trial route passed a margin of 3.36 um" >&2; exit 1; fi
	@mkdir -p $(TRIAL_DIR)/open
	cp $(TRIAL_DIR)/facing/congestion.rpt $(TRIAL_DIR)/facing/drc.rpt $(TRIAL_DIR)/open/
	sed '0,/ + ROUTED .*;$$/s// ;/' $(TRIAL_DIR)/facing/routed.def > $(TRIAL_DIR)/open/routed.def
	test "$$(diff $(TRIAL_DIR)/facing/routed.def $(TRIAL_DIR)/open/routed.def | grep -c '^>')" = 1
	if $(call trial_count,open,$(HANDOFF_DIR)/rast.lef); then \
	  echo "the trial route passed $(TRIAL_DIR)/open/routed.def" >&2; exit 1; fi

# Antenna figures of this build's abstract against a released one, for the chip's
# antenna check. RELEASED_LEF names the released rast.lef and must be given.
ANTENNA_CHANGES ?= doc/antenna_changes.rst
ANTENNA_LEF    ?= $(HANDOFF_DIR)/rast.lef
ANTENNA_LABELS ?= 1.0 1.3
ANTENNA_WORK   ?= $(HANDOFF_WORK)/antenna
ANTENNA_SCRIPT  = python3 scripts/antenna_changes.py --labels $(ANTENNA_LABELS) \
  --command "make antenna-changes RELEASED_LEF=<rast.lef of $(firstword $(ANTENNA_LABELS))>"

ifneq ($(filter antenna-changes,$(MAKECMDGOALS)),)
ifeq ($(RELEASED_LEF),)
$(error make antenna-changes needs RELEASED_LEF, the abstract of the released block)
endif
endif

antenna-changes: $(ANTENNA_LEF) scripts/antenna_changes.py
	$(ANTENNA_SCRIPT) --released $(RELEASED_LEF) --current $(ANTENNA_LEF) --output $(ANTENNA_CHANGES)

# Two abstracts that the script must refuse, made from this build's: one without
# the pin vtx_ready and one without any pin. A third, with one gate area of
# vtx_valid doubled, must give exactly that one row.
ANTENNA_BAD = $(ANTENNA_WORK)/bad

antenna-changes-test: $(ANTENNA_LEF) scripts/antenna_changes.py
	@mkdir -p $(ANTENNA_BAD)
	awk '$$1 == "PIN" && $$2 == "vtx_ready" { skip = 1 } !skip { print } $$1 == "END" && $$2 == "vtx_ready" { skip = 0 }' \
	  $(ANTENNA_LEF) > $(ANTENNA_BAD)/one_missing.lef
	test "$$(grep -c '^ *PIN ' $(ANTENNA_BAD)/one_missing.lef)" = "$$(($$(grep -c '^ *PIN ' $(ANTENNA_LEF)) - 1))"
	if $(ANTENNA_SCRIPT) --released $(ANTENNA_LEF) --current $(ANTENNA_BAD)/one_missing.lef \
	  --output $(ANTENNA_BAD)/one_missing.rst 2> $(ANTENNA_BAD)/one_missing.txt; then \
	  echo "the antenna table passed $(ANTENNA_BAD)/one_missing.lef" >&2; exit 1; fi
	grep -F 'no PIN vtx_ready (1 pin)' $(ANTENNA_BAD)/one_missing.txt

	awk '$$1 == "PIN" { skip = $$2 } skip == "" { print } $$1 == "END" && $$2 == skip { skip = "" }' \
	  $(ANTENNA_LEF) > $(ANTENNA_BAD)/no_pins.lef
	test "$$(grep -c '^ *PIN ' $(ANTENNA_BAD)/no_pins.lef)" = 0
	if $(ANTENNA_SCRIPT) --released $(ANTENNA_BAD)/no_pins.lef --current $(ANTENNA_LEF) \
	  --output $(ANTENNA_BAD)/no_pins.rst 2> $(ANTENNA_BAD)/no_pins.txt; then \
	  echo "the antenna table passed $(ANTENNA_BAD)/no_pins.lef" >&2; exit 1; fi
	grep -F 'has no PIN' $(ANTENNA_BAD)/no_pins.txt

	awk '$$1 == "PIN" { pin = $$2 } pin == "vtx_valid" && $$1 == "ANTENNAGATEAREA" && !done { $$2 = sprintf("%.6f", 2 * $$2); done = 1 } { print }' \
	  $(ANTENNA_LEF) > $(ANTENNA_BAD)/one_changed.lef
	$(ANTENNA_SCRIPT) --released $(ANTENNA_LEF) --current $(ANTENNA_BAD)/one_changed.lef --output $(ANTENNA_BAD)/one_changed.rst
	test "$$(grep -c '^[a-z]' $(ANTENNA_BAD)/one_changed.rst)" = 2
	grep -E '^vtx_valid +Metal4 +gate area' $(ANTENNA_BAD)/one_changed.rst

.PHONY: handoff handoff-check handoff-check-test handoff-tables trial-route trial-route-test $(TRIAL_TARGETS) \
        antenna-changes antenna-changes-test
