# Own checks of the layout and netlist, beside the sign-off command

# Every variable here is expanded late, so this file may be included before or
# after flow/flow.mk and tools/tools.mk. A check whose layout files are missing fails.
CHECKS_DIR = $(or $(BUILD),build)/checks
CHECK_RESULTS = $(or $(FLOW_RESULTS),$(CHECKS_DIR)/none)
CHECK_KIT = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2
CHECK_KIT_REF = $(CHECK_KIT)/libs.ref
CHECK_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist

# The newest layout wins: the ECO's routed database, the routed one, or the
# placed netlist, so a stale variant is never read.
newest = $(firstword $(shell ls -t $(1) 2>/dev/null) $(lastword $(1)))
CHECK_ECO_RESULTS = $(or $(ECO_RESULTS),$(dir $(CHECK_RESULTS))eco)
CHECK_FINAL = $(patsubst %/,%,$(dir $(call newest,$(CHECK_ECO_RESULTS)/6_final.def $(CHECK_RESULTS)/6_final.def)))
CHECK_PLACED_NETLIST = $(CHECK_RESULTS)/3_place.v
CHECK_NETLIST = $(call newest,$(CHECK_ECO_RESULTS)/6_final.v $(CHECK_RESULTS)/6_final.v $(CHECK_PLACED_NETLIST))
CHECK_CHAINS = $(CHECKS_DIR)/scan_chains.txt

# cell and SRAM models for simulation
CHECK_MODELS = $(CHECK_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(CHECK_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(CHECK_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(CHECK_KIT_REF)/sg13g2_sram/verilog/$(CHECK_SRAM).v
CHECK_MODEL_ARGS = $(addprefix --models ,$(CHECK_MODELS))

# scan shift through every chain, as traced in the routed netlist
CHECK_CHAIN_FILE = python3 scripts/scan_chain_file.py --netlist $(CHECK_NETLIST) --output $(CHECK_CHAINS)

scan-shift:
	$(CHECK_CHAIN_FILE)
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) $(CHECK_MODEL_ARGS) \
	  --simulator '$(CHECK_SIMULATOR)' --work $(CHECKS_DIR)/scan_shift

# Four-state capture of the hand-off netlist with every SRAM output unknown, against
# the hand-off mask file: 128 scan loads through the hand-off chain file for each
# of one capture pulse of clk, a launch and a capture pulse at speed, and one pulse
# of both clocks
SCAN_MASK_VIEWS = $(addprefix $(HANDOFF_DIR)/,rast.v rast_scan_masks.txt rast_scan_chains.txt) $(HANDOFF_CROSSINGS)
SCAN_MASK_XSIM = python3 scripts/scan_mask_xsim.py --netlist $(HANDOFF_DIR)/rast.v \
  --masks $(HANDOFF_DIR)/rast_scan_masks.txt --chains $(HANDOFF_DIR)/rast_scan_chains.txt \
  --crossings $(HANDOFF_CROSSINGS) $(CHECK_MODEL_ARGS) --simulator '$(CHECK_SIMULATOR)'

# The views come from handoff.mk, which is read after this file, so they are made
# by a make of their own.
scan-masks:
	$(MAKE) --no-print-directory $(SCAN_MASK_VIEWS)
	$(SCAN_MASK_XSIM) --patterns 128 --work $(CHECKS_DIR)/scan_masks

# four-state reset on the RTL and on the placed netlist, at three clock phases each
CHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_SEEDS = 1 2 3

reset-xsim:
	for seed in $(RESET_SEEDS); do \
	  python3 scripts/reset_xsim.py --sources $(CHECK_RTL) $(CHECK_MODEL_ARGS) --simulator '$(CHECK_SIMULATOR)' \
	    --work $(CHECKS_DIR)/reset_xsim --label rtl_$$seed --seed $$seed || exit 1; \
	  python3 scripts/reset_xsim.py --sources $(CHECK_PLACED_NETLIST) $(CHECK_MODEL_ARGS) --simulator '$(CHECK_SIMULATOR)' \
	    --work $(CHECKS_DIR)/reset_xsim --label placed_$$seed --seed $$seed || exit 1; \
	done

# clock tree on the routed layout, slow and fast corners side by side, with the
# flow's own views of the kit
CHECK_PLATFORM = $(or $(FLOW_KIT),$(FLOW_HOME)/platforms/ihp-sg13g2)
CHECK_LEFS = $(addprefix --lef ,$(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
             $(CHECK_PLATFORM)/lef/$(CHECK_SRAM).lef)
CHECK_SLOW = slow=$(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib,$(CHECK_PLATFORM)/lib/$(CHECK_SRAM)_slow_1p08V_125C.lib
CHECK_FAST = fast=$(CHECK_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib,$(CHECK_PLATFORM)/lib/$(CHECK_SRAM)_fast_1p32V_m55C.lib
CHECK_CLOCKS = python3 scripts/check_clocks.py --def $(CHECK_FINAL)/6_final.def --spef $(CHECK_FINAL)/6_final.spef \
	--sdc constraints/rast_func.sdc $(CHECK_LEFS) --corner $(CHECK_SLOW) --corner $(CHECK_FAST)

check-clocks:
	$(CHECK_CLOCKS) --work $(CHECKS_DIR)/clocks

# TopMetal2 in the final GDS
CHECK_LAYER_MAP = $(CHECK_KIT)/libs.tech/klayout/tech/sg13g2.map
CHECK_KLAYOUT_PYTHON = $(or $(PYTHON_EXE),python3)

check-gds-layers:
	$(CHECK_KLAYOUT_PYTHON) scripts/check_gds_layers.py --gds $(CHECK_FINAL)/6_final.gds --layer-map $(CHECK_LAYER_MAP)

OWN_CHECKS = $(FLOW_CHECK_TARGET) scan-shift scan-masks reset-xsim check-clocks check-gds-layers

# Each check on inputs that must fail it: a skipped and a swapped scan flop, two
# neighbours swapped in the chain file, a mask file short of one flop in each
# section, control
# flops without reset, a cut and a slow clock leaf, TopMetal2 pairs that break TM2.bR,
# and a placement off its outline, over its ceiling, over its die target or with a
# changed pin pitch, and in the released outline off release 1.0's pins or SRAM places.
FLOORPLAN_FAULTS_released = outline core utilization pin macro target pitch
FLOORPLAN_FAULTS_compact = outline core utilization target pitch

checks-test:
	$(MAKE) --no-print-directory $(SCAN_MASK_VIEWS)
	$(CHECK_CHAIN_FILE)
	for fault in skip swap file-swap; do \
	  python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) $(CHECK_MODEL_ARGS) \
	    --simulator '$(CHECK_SIMULATOR)' --work $(CHECKS_DIR)/scan_shift --inject $$fault || exit 1; \
	done
	for fault in rtl/rast_apb.sv:waiting rtl/rast_setup.sv:vtx_ready; do \
	  python3 scripts/reset_xsim.py --sources $(CHECK_RTL) $(CHECK_MODEL_ARGS) --simulator '$(CHECK_SIMULATOR)' \
	    --work $(CHECKS_DIR)/reset_xsim --label test --drop-reset $$fault || exit 1; \
	done
	for section in capture launch_capture crossing; do \
	  $(SCAN_MASK_XSIM) --patterns 4 --work $(CHECKS_DIR)/scan_masks_$$section --inject $$section || exit 1; \
	done
	for fault in cut late; do \
	  $(CHECK_CLOCKS) --work $(CHECKS_DIR)/clocks_$$fault --inject $$fault || exit 1; \
	done
	$(CHECK_KLAYOUT_PYTHON) scripts/check_gds_layers.py --layer-map $(CHECK_LAYER_MAP) --test $(CHECKS_DIR)/gds_layers
	for fault in $(FLOORPLAN_FAULTS_$(or $(OUTLINE),released)); do \
	  $(FLOW_CHECK) --def $(CHECK_RESULTS)/3_place.def --inject $$fault || exit 1; \
	done

# Power of the workload run by unit, cell class, clock source and register, from a
# sign-off folder and the routed DEF that the sign-off configuration names
POWER_FOLDER = $(or $(SIGNOFF_DIR),build/signoff/rast)
POWER_CONFIG = $(or $(SIGNOFF_CONFIG),signoff/rast.toml)
POWER_DEF = $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(POWER_CONFIG)", "rb"))["files"]["def"])')
POWER_BREAKDOWN = python3 scripts/power_breakdown.py

power-breakdown:
	$(if $(POWER_DEF),,$(error $(POWER_CONFIG) names no DEF))
	$(POWER_BREAKDOWN) --folder $(POWER_FOLDER) --def $(POWER_DEF) --out $(or $(BUILD),build)/power_breakdown.txt

# The breakdown of a tiny layout, then of copies with one fault each: a column
# missing, a value that is no number, a row cut short, no rows, a flop clocked
# from logic, no report.json, and for the logic cones a cell whose output reaches
# no register, a loop of logic and a load pin of no known kind. The folder is
# kept when the test fails.
POWER_TEST_DIR = $(CHECKS_DIR)/power_breakdown_test
POWER_FAULTS = column number fields empty clock missing cone loop pin

# $(call power_must_fail,FAULT,MESSAGE[,OPTIONS]): the breakdown stops with MESSAGE on one line
define power_must_fail
if $(POWER_BREAKDOWN) --folder $(POWER_TEST_DIR)/$(1) --def $(POWER_TEST_DIR)/$(1)/rast.def $(3) \
  > /dev/null 2> $(POWER_TEST_DIR)/$(1).err; then echo "the power breakdown passed the $(1) fault" >&2; exit 1; fi
test "$$(wc -l < $(POWER_TEST_DIR)/$(1).err)" = 1
grep '$(2)' $(POWER_TEST_DIR)/$(1).err
endef

power-breakdown-test:
	rm -rf $(POWER_TEST_DIR)
	$(POWER_BREAKDOWN) --example $(POWER_TEST_DIR)/good
	$(POWER_BREAKDOWN) --folder $(POWER_TEST_DIR)/good --def $(POWER_TEST_DIR)/good/rast.def --cones \
	  > $(POWER_TEST_DIR)/good.txt
	grep -E '^  u_interp\.u_pipe_gate +clk +2 ' $(POWER_TEST_DIR)/good.txt
	grep -E '^  u_interp\.u_pipe_gate +enable +2 +0\.005 +0\.000 ' $(POWER_TEST_DIR)/good.txt
	grep -E '^  every scan enable pin +scan enable +1 +0\.000 +0\.001 ' $(POWER_TEST_DIR)/good.txt
	grep -E '^  total +3 +0\.011 +0\.003 +0\.014 ' $(POWER_TEST_DIR)/good.txt
	for fault in $(POWER_FAULTS); do cp -r $(POWER_TEST_DIR)/good $(POWER_TEST_DIR)/$$fault || exit 1; done
	cut -f 1-5 $(POWER_TEST_DIR)/good/power/instances.tsv > $(POWER_TEST_DIR)/column/power/instances.tsv
	awk -F '\t' -v OFS='\t' 'NR == 3 { $$3 = "n/a" } { print }' $(POWER_TEST_DIR)/good/power/instances.tsv \
	  > $(POWER_TEST_DIR)/number/power/instances.tsv
	awk -F '\t' -v OFS='\t' 'NR == 4 { NF = 5 } { print }' $(POWER_TEST_DIR)/good/power/instances.tsv \
	  > $(POWER_TEST_DIR)/fields/power/instances.tsv
	head -n 1 $(POWER_TEST_DIR)/good/power/instances.tsv > $(POWER_TEST_DIR)/empty/power/instances.tsv
	sed 's/( PIN pclk )/( u_apb._1_ Y )/' $(POWER_TEST_DIR)/good/rast.def > $(POWER_TEST_DIR)/clock/rast.def
	grep -q '( u_apb._1_ Y ) ( u_apb.ready' $(POWER_TEST_DIR)/clock/rast.def
	rm $(POWER_TEST_DIR)/missing/report.json
	sed '/- det_next /,/;$$/d' $(POWER_TEST_DIR)/good/rast.def > $(POWER_TEST_DIR)/cone/rast.def
	sed 's/u_pipe_gate.u_cell GATE/u_pipe_gate.u_cell EN/' $(POWER_TEST_DIR)/good/rast.def > $(POWER_TEST_DIR)/pin/rast.def
	sed 's/( u_interp.u_pipe_gate.u_cell GATE )/( u_apb._1_ B )/' $(POWER_TEST_DIR)/good/rast.def \
	  > $(POWER_TEST_DIR)/loop/rast.def
	! cmp -s $(POWER_TEST_DIR)/good/rast.def $(POWER_TEST_DIR)/cone/rast.def
	! cmp -s $(POWER_TEST_DIR)/good/rast.def $(POWER_TEST_DIR)/pin/rast.def
	! cmp -s $(POWER_TEST_DIR)/good/rast.def $(POWER_TEST_DIR)/loop/rast.def
	$(call power_must_fail,column,header lacks total_w)
	$(call power_must_fail,number,internal_w .n/a. is not a number)
	$(call power_must_fail,fields,5 fields)
	$(call power_must_fail,empty,has no rows)
	$(call power_must_fail,clock,clock of u_apb.ready.* cannot be traced)
	$(call power_must_fail,missing,report.json is missing)
	$(call power_must_fail,cone,cones hold 0.005 mW of the 0.014 mW.* u_setup._4_ the largest,--cones)
	$(call power_must_fail,loop,logic loops through u_setup._4_,--cones)
	$(call power_must_fail,pin,logic reaches u_interp.u_pipe_gate.u_cell EN,--cones)
	rm -rf $(POWER_TEST_DIR)

# The power check alone on the routed layout, over the whole workload run and in
# the fragment window, each in a folder of its own, with the breakdown of each
POWER_RUNS = run window

# each outline's configuration, and its copy with the fragment window
POWER_WINDOW_CONFIG = $(patsubst %.toml,%_window.toml,$(POWER_CONFIG))
power-run: POWER_RUN_CONFIG = $(POWER_CONFIG)
power-window: POWER_RUN_CONFIG = $(POWER_WINDOW_CONFIG)

$(addprefix power-,$(POWER_RUNS)):
	$(SIGNOFF) run $(POWER_RUN_CONFIG) --only power --out $(BUILD)/$@
	$(POWER_BREAKDOWN) --folder $(BUILD)/$@ --def $(POWER_DEF) --cones --out $(BUILD)/$@/breakdown.txt

.PHONY: power-breakdown power-breakdown-test $(addprefix power-,$(POWER_RUNS))

# The kit's extra DRC decks on the final GDS, in a configuration of their own: the
# sign-off configuration with decks.extra_rules switched on. Its decks run on one
# core each and take over an hour here, so this is not part of make signoff.
DRC_EXTRA_DIR = $(or $(BUILD),build)/drc_extra

# The decks read a copy of the GDS taken when the run starts, so that a layout
# made again meanwhile cannot change what they read.
drc-extra:
	@mkdir -p $(DRC_EXTRA_DIR)
	cp $(CHECK_FINAL)/6_final.gds $(DRC_EXTRA_DIR)/rast.gds
	sed -e 's/^extra_rules = false$$/extra_rules = true/' \
	  -e 's|^gds = ".*"$$|gds = "$(DRC_EXTRA_DIR)/rast.gds"|' $(SIGNOFF_CONFIG) > $(DRC_EXTRA_DIR)/rast_extra_drc.toml
	grep -qx 'extra_rules = true' $(DRC_EXTRA_DIR)/rast_extra_drc.toml
	grep -qx 'gds = "$(DRC_EXTRA_DIR)/rast.gds"' $(DRC_EXTRA_DIR)/rast_extra_drc.toml
	sha256sum $(CHECK_FINAL)/6_final.gds $(DRC_EXTRA_DIR)/rast.gds > $(DRC_EXTRA_DIR)/gds.sha256
	$(SIGNOFF) run $(DRC_EXTRA_DIR)/rast_extra_drc.toml --only drc --out $(DRC_EXTRA_DIR)/run

.PHONY: scan-shift scan-masks reset-xsim check-clocks check-gds-layers checks-test drc-extra

# Worst paths of the known timing risks on the ECO'd layout, with setup at the
# slow corner and hold at the fast one, each corner in a session of its own
RISK_ODB = $(CHECK_ECO_RESULTS)/6_final.odb
RISK_DIR = $(CHECKS_DIR)/risk_paths
RISK_THREADS = 4
RISK_SCRIPT = scripts/risk_paths.tcl
RISK_CORNER_slow = slow_1p08V_125C
RISK_CORNER_fast = fast_1p32V_m40C
RISK_LIBS_slow = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CHECK_PLATFORM)/lib/$(CHECK_SRAM)_slow_1p08V_125C.lib
RISK_LIBS_fast = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(CHECK_PLATFORM)/lib/$(CHECK_SRAM)_fast_1p32V_m55C.lib

# Parasitics of a nominal extraction by the hand-off's script, with the wire
# capacitance scaled as at sign-off; RISK_SPEF_DIR=BUILD/SIGNOFF_OUT/parasitics
# takes a sign-off run's own.
# A SPEF of another layout leaves drivers unannotated, which stops the session.
RISK_SPEF_DIR ?= $(RISK_DIR)/parasitics
RISK_CAP_SCALE_slow_1p08V_125C = 1.12
RISK_CAP_SCALE_fast_1p32V_m40C = 0.88

# The layout is no prerequisite when it is missing, so that the check fails
# instead of starting the ECO.
$(RISK_DIR)/rast_nominal.spef: $(wildcard $(RISK_ODB)) flow/handoff/extract.tcl flow/extraction.mk
	@test -f $(RISK_ODB) || { echo "$(RISK_ODB) is missing" >&2; exit 1; }
	@mkdir -p $(@D)
	LAYOUT_ODB=$(RISK_ODB) LAYOUT_SPEF=$@ RC_RULES=$(EXTRACTION_RULES) CUT_RESISTANCE="$(EXTRACTION_CUT_RESISTANCE)" \
	  $(OPENROAD_EXE) -no_init -threads $(RISK_THREADS) -exit flow/handoff/extract.tcl > $(RISK_DIR)/extract.log 2>&1 \
	  || { tail -n 20 $(RISK_DIR)/extract.log; exit 1; }

$(RISK_DIR)/parasitics/%.spef: $(RISK_DIR)/rast_nominal.spef
	@mkdir -p $(@D)
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(RISK_CAP_SCALE_$*) PF/' $< > $@
	grep -qx '\*C_UNIT $(RISK_CAP_SCALE_$*) PF' $@

# $(call risk_session,CORNER) writes $(CHECKS_DIR)/risk_paths_CORNER.rpt and prints its summary.
define risk_session
CORNER=$(1) CORNER_LIBS="$(RISK_LIBS_$(1))" LAYOUT_ODB=$(RISK_ODB) LAYOUT_SPEF=$(RISK_SPEF_DIR)/$(RISK_CORNER_$(1)).spef \
  RISK_SDC=constraints/rast_func.sdc RISK_REPORT=$(CHECKS_DIR)/risk_paths_$(1).rpt \
  $(OPENROAD_EXE) -no_init -threads $(RISK_THREADS) -exit $(RISK_SCRIPT) > $(RISK_DIR)/session_$(1).log 2>&1 \
  || { tail -n 20 $(RISK_DIR)/session_$(1).log; exit 1; }
@sed -n '/^group /,/^$$/p' $(CHECKS_DIR)/risk_paths_$(1).rpt
endef

risk-paths: $(RISK_SPEF_DIR)/$(RISK_CORNER_slow).spef $(RISK_SPEF_DIR)/$(RISK_CORNER_fast).spef
	$(if $(OPENROAD_EXE),,$(error OPENROAD_EXE is not set))
	@test -f $(RISK_ODB) || { echo "$(RISK_ODB) is missing" >&2; exit 1; }
	@mkdir -p $(RISK_DIR)
	$(call risk_session,slow)
	$(call risk_session,fast)

.PHONY: risk-paths

# Timing with the metal fill. The sign-off's extraction leaves the fill of the
# database out, so these sessions stand in: one extraction with the sign-off's
# rules and cut resistances, its wire capacitance scaled by corner as at
# sign-off, then each mode at each corner in a session of its own. A session
# judges setup, hold and the max slew and capacitance of the Liberty files and
# the SDC. FILL=without times the same layout with its fill taken out.
FILL ?= with
FILL_TIMING_ROOT = $(CHECKS_DIR)/fill_timing
FILL_TIMING_DIR = $(FILL_TIMING_ROOT)/$(FILL)
FILL_TIMING_ODB = $(CHECK_ECO_RESULTS)/6_final.odb
FILL_TIMING_THREADS = 4
include flow/extraction.mk
FILL_RC_RULES = $(EXTRACTION_RULES)
FILL_CUT_RESISTANCE = $(EXTRACTION_CUT_RESISTANCE)
FILL_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FILL_MODES = func shift
FILL_CAP_SCALE_slow_1p08V_125C = 1.12
FILL_CAP_SCALE_typ_1p20V_25C = 1
FILL_CAP_SCALE_fast_1p32V_m40C = 0.88
FILL_SDC_func = constraints/rast_func.sdc
FILL_SDC_shift = constraints/rast_shift.sdc
FILL_TIMING_REPORTS = $(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),$(FILL_TIMING_DIR)/$(mode)_$(corner).rpt))

# The SRAM's Liberty gives the max_capacitance of A_DOUT as 6.4e-14 in a library
# whose unit is 1 pF, a limit that no wire meets. The sign-off reads it as 64 fF,
# and so do these sessions, from a copy with the value in pF.
FILL_LIBERTY = $(FILL_TIMING_ROOT)/liberty
FILL_SRAM_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C
FILL_SRAM_LIBS = $(foreach corner,$(FILL_SRAM_CORNERS),$(FILL_LIBERTY)/$(CHECK_SRAM)_$(corner).lib)
FILL_LIBS_slow_1p08V_125C = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(FILL_LIBERTY)/$(CHECK_SRAM)_slow_1p08V_125C.lib
FILL_LIBS_typ_1p20V_25C = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(FILL_LIBERTY)/$(CHECK_SRAM)_typ_1p20V_25C.lib
FILL_LIBS_fast_1p32V_m40C = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(FILL_LIBERTY)/$(CHECK_SRAM)_fast_1p32V_m55C.lib

$(FILL_SRAM_LIBS): $(FILL_LIBERTY)/%.lib: $(CHECK_PLATFORM)/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14" *;/max_capacitance : 0.064 ;/' $< > $@
	grep -q 'max_capacitance : 0.064 ;' $@
	! grep -q '6.4e-14' $@

# Clock pin slew is judged at the typical corner only, against the
# specification's clock_slew_ps.
FILL_CLOCK_SLEW_CORNER = typ_1p20V_25C
FILL_CLOCK_SLEW_PS = 150
$(if $(filter $(FILL_CLOCK_SLEW_CORNER),$(FILL_CORNERS)),,$(error FILL_CLOCK_SLEW_CORNER is none of $(FILL_CORNERS)))
fill_clock_slew = $(if $(filter $(FILL_CLOCK_SLEW_CORNER),$(1)),$(FILL_CLOCK_SLEW_PS))

# $(FILL_TIMING_ROOT)/with/rast_nominal.spef and .../without/rast_nominal.spef
$(FILL_TIMING_ROOT)/%/rast_nominal.spef: $(wildcard $(FILL_TIMING_ODB)) scripts/fill_extract.tcl
	@test -f $(FILL_TIMING_ODB) || { echo "$(FILL_TIMING_ODB) is missing" >&2; exit 1; }
	@mkdir -p $(@D)
	LAYOUT_ODB=$(FILL_TIMING_ODB) LAYOUT_SPEF=$@ FILL=$* RC_RULES=$(FILL_RC_RULES) CUT_RESISTANCE="$(FILL_CUT_RESISTANCE)" \
	  $(OPENROAD_EXE) -no_init -threads $(FILL_TIMING_THREADS) -exit scripts/fill_extract.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -n 20 $(@D)/extract.log; rm -f $@; exit 1; }

$(FILL_TIMING_ROOT)/%.spef: $(FILL_TIMING_ROOT)/$$(firstword $$(subst /, ,$$*))/rast_nominal.spef
	@mkdir -p $(@D)
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(FILL_CAP_SCALE_$(notdir $*)) PF/' $< > $@
	grep -qx '\*C_UNIT $(FILL_CAP_SCALE_$(notdir $*)) PF' $@

FILL_PARASITICS = $(foreach fill,with without,$(foreach corner,$(FILL_CORNERS),$(FILL_TIMING_ROOT)/$(fill)/parasitics/$(corner).spef))
.SECONDARY: $(FILL_PARASITICS)

# $(FILL_TIMING_DIR)/MODE_CORNER.rpt
fill_mode = $(firstword $(subst _, ,$*))
fill_corner = $(patsubst $(fill_mode)_%,%,$*)

# $(call fill_session,MODE,CORNER,SPEF,SDC,CLOCK_SLEW_PS,REPORT,LOG)
define fill_session
MODE=$(1) CORNER=$(2) CORNER_LIBS="$(FILL_LIBS_$(2))" LAYOUT_ODB=$(FILL_TIMING_ODB) LAYOUT_SPEF=$(3) \
  MODE_SDC="$(4)" CLOCK_SLEW_PS="$(5)" TIMING_REPORT=$(6) \
  $(OPENROAD_EXE) -no_init -threads $(FILL_TIMING_THREADS) -exit scripts/fill_timing.tcl > $(7) 2>&1
endef

$(FILL_TIMING_REPORTS): $(FILL_TIMING_DIR)/%.rpt: $(foreach corner,$(FILL_CORNERS),$(FILL_TIMING_DIR)/parasitics/$(corner).spef) \
                        $(FILL_SRAM_LIBS) scripts/fill_timing.tcl scripts/annotation.tcl $(CONSTRAINTS)
	$(call fill_session,$(fill_mode),$(fill_corner),$(FILL_TIMING_DIR)/parasitics/$(fill_corner).spef,$(FILL_SDC_$(fill_mode)),$(call fill_clock_slew,$(fill_corner)),$@.new,$(FILL_TIMING_DIR)/$*.log) \
	  || { tail -n 20 $(FILL_TIMING_DIR)/$*.log; exit 1; }
	mv $@.new $@

fill-timing: $(FILL_TIMING_REPORTS)
	@head -qn 1 $^ | tee $(FILL_TIMING_DIR)/summary.txt

# Power of the workload run with and without the fill: the sign-off run's
# activity, port loads and SRAM power model on the typical parasitics of each.
# The fill's cost is the difference, added to the sign-off's own figure, and
# the sign-off's worst IR drop of each rail is scaled by the same ratio.
FILL_POWER_SIGNOFF = $(or $(SIGNOFF_DIR),build/signoff/rast)

FILL_POWER_DIR = $(FILL_TIMING_ROOT)

$(FILL_POWER_DIR)/%/power.txt: $(FILL_TIMING_ROOT)/%/parasitics/typ_1p20V_25C.spef scripts/fill_power.tcl \
                               $(FILL_POWER_SIGNOFF)/report.json
	@test -f $(FILL_POWER_SIGNOFF)/activity/activity.tcl || { echo "$(FILL_POWER_SIGNOFF) holds no sign-off power run" >&2; exit 1; }
	@mkdir -p $(@D)
	POWER_LIBS="$(CHECK_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(FILL_POWER_SIGNOFF)/power/macro0.lib" \
	  LAYOUT_ODB=$(FILL_TIMING_ODB) LAYOUT_SPEF=$< POWER_PORTS=$(FILL_POWER_SIGNOFF)/power/ports.sdc \
	  POWER_ACTIVITY=$(FILL_POWER_SIGNOFF)/activity/activity.tcl \
	  $(OPENROAD_EXE) -no_init -threads $(FILL_TIMING_THREADS) -exit scripts/fill_power.tcl > $(@D)/power.log 2>&1 \
	  || { tail -n 20 $(@D)/power.log; exit 1; }
	grep '^power_mw' $(@D)/power.log > $@

# The compact outline is held to the power goal of its sign-off configuration.
# The released outline has no power bar, so its figure is only set against the
# target that release 1.3 missed.
FILL_POWER_BAR_compact = --max-mw 43.70
FILL_POWER_BAR_released = --target-mw 42.87 --target-name "release 1.3 target"
FILL_POWER_BAR = $(FILL_POWER_BAR_$(or $(OUTLINE),released))
FILL_POWER = python3 scripts/fill_power.py --signoff $(FILL_POWER_SIGNOFF)/report.json \
  --with $(FILL_POWER_DIR)/with/power.txt --without $(FILL_POWER_DIR)/without/power.txt

fill-power: $(FILL_POWER_DIR)/with/power.txt $(FILL_POWER_DIR)/without/power.txt
	$(FILL_POWER) $(FILL_POWER_BAR) > $(FILL_POWER_DIR)/power_summary.txt; \
	  status=$$?; cat $(FILL_POWER_DIR)/power_summary.txt; exit $$status

# The fill's cost in the fragment window, on the activity of make power-window.
# The goals bind the whole run, and that run checks no IR drop, so neither is
# judged here.
fill-power-window:
	$(MAKE) fill-power SIGNOFF_DIR=$(BUILD)/power-window FILL_POWER_DIR=$(FILL_TIMING_ROOT)/window \
	  FILL_POWER_BAR=--no-ir

.PHONY: fill-timing fill-power fill-power-window

# The checks above on inputs that must fail them, in sessions of func at the
# clock slew corner: an SDC that tightens max slew, one that tightens max
# capacitance, a clock pin slew bar below the tree's, and clk held at 0, which
# leaves the registers without a clock. Then the power with a bar below its
# figure, and a report.json without its IR check. The same session unchanged
# must pass first. Each fault must fail alone, with its own message.
FILL_TEST_DIR = $(FILL_TIMING_ROOT)/test
FILL_TEST_SPEF = $(FILL_TIMING_ROOT)/with/parasitics/$(FILL_CLOCK_SLEW_CORNER).spef
FILL_TEST_SDC = $(FILL_SDC_func)

# $(call fill_must_fail,FAULT,SDC,CLOCK_SLEW_PS,MESSAGE): the session stops with MESSAGE as its only fault
define fill_must_fail
if $(call fill_session,func,$(FILL_CLOCK_SLEW_CORNER),$(FILL_TEST_SPEF),$(2),$(3),$(FILL_TEST_DIR)/$(1).rpt,$(FILL_TEST_DIR)/$(1).log); \
  then echo "the session with the fill passed the $(1) fault" >&2; exit 1; fi
grep -E 'func at $(FILL_CLOCK_SLEW_CORNER): $(4)$$' $(FILL_TEST_DIR)/$(1).log
endef

fill-checks-test: $(FILL_TEST_SPEF) $(FILL_SRAM_LIBS) $(FILL_TIMING_ROOT)/with/power.txt $(FILL_TIMING_ROOT)/without/power.txt
	rm -rf $(FILL_TEST_DIR)
	mkdir -p $(FILL_TEST_DIR)
	$(call fill_session,func,$(FILL_CLOCK_SLEW_CORNER),$(FILL_TEST_SPEF),$(FILL_TEST_SDC),$(FILL_CLOCK_SLEW_PS),$(FILL_TEST_DIR)/good.rpt,$(FILL_TEST_DIR)/good.log) \
	  || { tail -n 20 $(FILL_TEST_DIR)/good.log; exit 1; }
	echo 'set_max_transition 0.3 [current_design]' > $(FILL_TEST_DIR)/slew.sdc
	echo 'set_max_capacitance 0.2 [current_design]' > $(FILL_TEST_DIR)/capacitance.sdc
	echo 'set_case_analysis 0 [get_ports clk]' > $(FILL_TEST_DIR)/unclocked.sdc
	$(call fill_must_fail,slew,$(FILL_TEST_SDC) $(FILL_TEST_DIR)/slew.sdc,$(FILL_CLOCK_SLEW_PS),max slew exceeded at [0-9]+ pins)
	$(call fill_must_fail,capacitance,$(FILL_TEST_SDC) $(FILL_TEST_DIR)/capacitance.sdc,$(FILL_CLOCK_SLEW_PS),max capacitance exceeded at [0-9]+ pins)
	$(call fill_must_fail,clock_slew,$(FILL_TEST_SDC),50,clock pin slew over 50 ps at [0-9]+ of [0-9]+ pins)
	$(call fill_must_fail,unclocked,$(FILL_TEST_SDC) $(FILL_TEST_DIR)/unclocked.sdc,$(FILL_CLOCK_SLEW_PS),[0-9]+ register clock pins see no clock)
	if $(FILL_POWER) --max-mw 1 > /dev/null 2> $(FILL_TEST_DIR)/power_bar.err; then \
	  echo "the power passed a bar of 1 mW" >&2; exit 1; fi
	grep 'is over the bar of 1.00 mW' $(FILL_TEST_DIR)/power_bar.err
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["ir"]; json.dump(report, open(sys.argv[2], "w"))' \
	  $(FILL_POWER_SIGNOFF)/report.json $(FILL_TEST_DIR)/report.json
	if $(FILL_POWER) --signoff $(FILL_TEST_DIR)/report.json > /dev/null 2> $(FILL_TEST_DIR)/power_ir.err; then \
	  echo "the power passed a report.json without its IR check" >&2; exit 1; fi
	grep 'holds no IR check' $(FILL_TEST_DIR)/power_ir.err
	rm -rf $(FILL_TEST_DIR)

.PHONY: fill-checks-test

# The stand-in's slew held to a plain timer session, pin by pin, on the layout
# without fill: func at each corner in the stand-in's own session, and in the
# plain timer on the block's netlist, the sign-off's parasitics and the Liberty
# that the sign-off reads. The pins are every SRAM A_MEN, the stand-in's
# SLEW_WORST pins of largest slew, and the leaves of the scan enable and core
# reset trees. A pin may read higher by the same share as the stand-in's
# largest excess of total capacitance over the sign-off's, among its net and the
# nets at its driver's inputs, plus SLEW_HIGHER_PS, and at most SLEW_LOWER_PS
# lower. On release 2.3 no pin read more than 2.7 ps over that share, and tree
# pins whose nets agree within 0.5% in both extractions agreed within 2.2 ps
# either way.
SLEW_DIR = $(CHECKS_DIR)/slew_compare
SLEW_NETLIST = $(CHECK_ECO_RESULTS)/6_final.v
SLEW_SIGNOFF_SPEF_DIR = $(FILL_POWER_SIGNOFF)/parasitics
SLEW_STANDIN_SPEF_DIR = $(FILL_TIMING_ROOT)/without/parasitics
SLEW_CORNERS = $(FILL_CORNERS)
SLEW_WORST = 200
SLEW_HIGHER_PS = 3
SLEW_LOWER_PS = 5
SLEW_TIMER = sta
SLEW_THREADS = 4
# The flow's copies of the kit's Liberty, as the sign-off reads them. The kit's
# own cell files are a later revision with other pin capacitances.
SLEW_PLAIN_LIBS_slow_1p08V_125C = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CHECK_PLATFORM)/lib/$(CHECK_SRAM)_slow_1p08V_125C.lib
SLEW_PLAIN_LIBS_typ_1p20V_25C = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(CHECK_PLATFORM)/lib/$(CHECK_SRAM)_typ_1p20V_25C.lib
SLEW_PLAIN_LIBS_fast_1p32V_m40C = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(CHECK_PLATFORM)/lib/$(CHECK_SRAM)_fast_1p32V_m55C.lib
SLEW_COMPARE = python3 scripts/slew_compare.py --higher-ps $(SLEW_HIGHER_PS) --lower-ps $(SLEW_LOWER_PS)

# $(call slew_standin,CORNER,SPEF,PINS) runs the stand-in's session, its report and log beside PINS.
define slew_standin
SLEW_PINS=$(3) SLEW_WORST=$(SLEW_WORST) \
  $(call fill_session,func,$(1),$(2),$(FILL_SDC_func),$(call fill_clock_slew,$(1)),$(basename $(3)).rpt,$(basename $(3)).log) \
  || { tail -n 20 $(basename $(3)).log; exit 1; }
endef

# $(call slew_plain,CORNER,SPEF,STANDIN_PINS,PINS) runs the plain session, its log beside PINS.
define slew_plain
STANDIN_PINS=$(3) SLEW_PINS=$(4) TOP=rast CORNER_LIBS="$(SLEW_PLAIN_LIBS_$(1))" NETLIST=$(SLEW_NETLIST) \
  LAYOUT_SPEF=$(2) MODE_SDC="$(FILL_SDC_func)" \
  $(SLEW_TIMER) -no_init -no_splash -threads $(SLEW_THREADS) -exit scripts/slew_plain.tcl > $(basename $(4)).log 2>&1 \
  || { grep -v '^Warning' $(basename $(4)).log | tail -n 20; exit 1; }
endef

# $(call slew_files,CORNER,STANDIN_PINS,PLAIN_PINS,STANDIN_SPEF) names one corner's files to the comparison.
slew_files = --corner $(1) --standin $(2) --plain $(3) --standin-spef $(4) --signoff-spef $(SLEW_SIGNOFF_SPEF_DIR)/$(1).spef

$(SLEW_DIR)/standin_%.tsv: $(SLEW_STANDIN_SPEF_DIR)/%.spef $(FILL_SRAM_LIBS) scripts/fill_timing.tcl scripts/slew_pins.tcl \
                           scripts/annotation.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	$(call slew_standin,$*,$<,$@)

$(SLEW_DIR)/plain_%.tsv: $(SLEW_DIR)/standin_%.tsv $(SLEW_SIGNOFF_SPEF_DIR)/%.spef scripts/slew_plain.tcl \
                         scripts/slew_pins.tcl $(CONSTRAINTS)
	@test -f $(SLEW_NETLIST) || { echo "$(SLEW_NETLIST) is missing" >&2; exit 1; }
	$(call slew_plain,$*,$(word 2,$^),$<,$@)

SLEW_FILES = $(foreach corner,$(sort $(SLEW_CORNERS) $(SLEW_TEST_CORNER)),$(SLEW_DIR)/standin_$(corner).tsv $(SLEW_DIR)/plain_$(corner).tsv)
.SECONDARY: $(SLEW_FILES)

slew-compare: $(foreach corner,$(SLEW_CORNERS),$(SLEW_DIR)/plain_$(corner).tsv)
	$(SLEW_COMPARE) --report $(SLEW_DIR)/report.txt --table $(SLEW_DIR)/pins.tsv \
	  $(foreach corner,$(SLEW_CORNERS),$(call slew_files,$(corner),$(SLEW_DIR)/standin_$(corner).tsv,$(SLEW_DIR)/plain_$(corner).tsv,$(SLEW_STANDIN_SPEF_DIR)/$(corner).spef))

# The comparison on inputs that must fail it, at the clock slew corner over the
# SRAM and core reset pins: the stand-in's parasitics with the capacitance of
# the A_MEN net of largest slew cut to a quarter, a plain slew lowered by 50 ps,
# a line that is no pin, neither file holding an SRAM pin, and a missing
# parasitics file. The same comparison unchanged must pass first, and each
# fault must fail it alone, with its own message. The other two groups are left
# out because they fail on release 2.3, where the stand-in's extraction gives
# some long nets less capacitance than the sign-off's.
SLEW_TEST_DIR = $(SLEW_DIR)/test
SLEW_TEST_CORNER = $(FILL_CLOCK_SLEW_CORNER)
SLEW_TEST_GROUPS = sram core_reset
SLEW_TEST_STANDIN = $(SLEW_DIR)/standin_$(SLEW_TEST_CORNER).tsv
SLEW_TEST_PLAIN = $(SLEW_DIR)/plain_$(SLEW_TEST_CORNER).tsv
SLEW_TEST_SPEF = $(SLEW_STANDIN_SPEF_DIR)/$(SLEW_TEST_CORNER).spef

# $(call slew_must_fail,FAULT,STANDIN_PINS,PLAIN_PINS,STANDIN_SPEF,MESSAGE): the comparison fails with MESSAGE as its only fault
define slew_must_fail
if $(SLEW_COMPARE) --groups $(SLEW_TEST_GROUPS) --report $(SLEW_TEST_DIR)/$(1).txt \
  $(call slew_files,$(SLEW_TEST_CORNER),$(2),$(3),$(4)) > /dev/null 2> $(SLEW_TEST_DIR)/$(1).err; \
  then echo "the slew comparison passed the $(1) fault" >&2; exit 1; fi
test "$$(wc -l < $(SLEW_TEST_DIR)/$(1).err)" = 1 || { cat $(SLEW_TEST_DIR)/$(1).err; exit 1; }
grep -E '$(5)' $(SLEW_TEST_DIR)/$(1).err
endef

slew-compare-test: $(SLEW_TEST_PLAIN)
	rm -rf $(SLEW_TEST_DIR)
	mkdir -p $(SLEW_TEST_DIR)
	$(SLEW_COMPARE) --groups $(SLEW_TEST_GROUPS) --report $(SLEW_TEST_DIR)/good.txt \
	  $(call slew_files,$(SLEW_TEST_CORNER),$(SLEW_TEST_STANDIN),$(SLEW_TEST_PLAIN),$(SLEW_TEST_SPEF)) > /dev/null
	python3 scripts/spef_cut_net.py $(SLEW_TEST_SPEF) \
	  "$$(awk -F '\t' '$$1 == "sram" { print $$3 "\t" $$4 }' $(SLEW_TEST_STANDIN) | sort -gr | head -n 1 | cut -f 2)" 0.25 \
	  > $(SLEW_TEST_DIR)/cut.spef
	! cmp -s $(SLEW_TEST_SPEF) $(SLEW_TEST_DIR)/cut.spef
	$(call slew_standin,$(SLEW_TEST_CORNER),$(SLEW_TEST_DIR)/cut.spef,$(SLEW_TEST_DIR)/cut.tsv)
	awk -F '\t' -v OFS='\t' '$$1 == "sram" && !done { $$3 = sprintf("%.6f", $$3 - 0.05); done = 1 } { print }' \
	  $(SLEW_TEST_PLAIN) > $(SLEW_TEST_DIR)/row.tsv
	sed '3s/^sram\t/sram pin\t/' $(SLEW_TEST_PLAIN) > $(SLEW_TEST_DIR)/line.tsv
	grep -v '^sram' $(SLEW_TEST_STANDIN) > $(SLEW_TEST_DIR)/empty_standin.tsv
	grep -v '^sram' $(SLEW_TEST_PLAIN) > $(SLEW_TEST_DIR)/empty_plain.tsv
	$(call slew_must_fail,spef,$(SLEW_TEST_DIR)/cut.tsv,$(SLEW_TEST_PLAIN),$(SLEW_TEST_DIR)/cut.spef,sram: 1 pins read more than [0-9.]+ ps lower. worst .*/A_MEN by)
	$(call slew_must_fail,row,$(SLEW_TEST_STANDIN),$(SLEW_TEST_DIR)/row.tsv,$(SLEW_TEST_SPEF),sram: 1 pins read higher than their capacitance explains)
	$(call slew_must_fail,line,$(SLEW_TEST_STANDIN),$(SLEW_TEST_DIR)/line.tsv,$(SLEW_TEST_SPEF),line.tsv: unparsed line 3)
	$(call slew_must_fail,empty,$(SLEW_TEST_DIR)/empty_standin.tsv,$(SLEW_TEST_DIR)/empty_plain.tsv,$(SLEW_TEST_SPEF),sram: no pins)
	$(call slew_must_fail,missing,$(SLEW_TEST_STANDIN),$(SLEW_TEST_PLAIN),$(SLEW_TEST_DIR)/none.spef,No such file.*none.spef)
	rm -rf $(SLEW_TEST_DIR)
	@echo "slew compare: all five faults failed the comparison"

.PHONY: slew-compare slew-compare-test

# Distribution trees of scan_en, test_mode and the two synchronized resets on the
# ECO'd layout, with the parasitics of the fill, one session a corner. scan_en is
# timed in the shift mode and the resets in func, at both corners.
# TREE_ODB and TREE_SPEF_DIR may name another build's layout and parasitics.
TREE_DIR ?= $(CHECKS_DIR)/tree_report
TREE_ODB ?= $(FILL_TIMING_ODB)
TREE_SPEF_DIR ?= $(FILL_TIMING_ROOT)/with/parasitics
TREE_THREADS = 4
TREE_CORNER_slow = slow_1p08V_125C
TREE_CORNER_fast = fast_1p32V_m40C
TREE_FUNC_SDC_slow = constraints/rast_func.sdc
TREE_FUNC_SDC_fast = constraints/rast_func.sdc
TREE_SCAN_ENABLE = scan_en

# $(call tree_session,CORNER,SPEF,RECORDS,SCAN_ENABLE) runs one session, its log beside RECORDS.
define tree_session
CORNER=$(TREE_CORNER_$(1)) CORNER_LIBS="$(RISK_LIBS_$(1))" LAYOUT_ODB=$(TREE_ODB) LAYOUT_SPEF=$(2) \
  SHIFT_SDC=constraints/rast_shift.sdc FUNC_SDC=$(TREE_FUNC_SDC_$(1)) TREE_RECORDS=$(3) \
  SCAN_ENABLE=$(4) TEST_MODE=test_mode RESET_PORTS="rst_n presetn" GATED_UNIT=u_setup \
  $(OPENROAD_EXE) -no_init -threads $(TREE_THREADS) -exit scripts/tree_report.tcl > $(basename $(3)).log 2>&1
endef

$(TREE_DIR)/slow.tsv $(TREE_DIR)/fast.tsv: $(TREE_DIR)/%.tsv: $$(TREE_SPEF_DIR)/$$(TREE_CORNER_$$*).spef \
                                          $(wildcard $(TREE_ODB)) scripts/tree_report.tcl scripts/annotation.tcl $(CONSTRAINTS)
	$(if $(OPENROAD_EXE),,$(error OPENROAD_EXE is not set))
	@test -f $(TREE_ODB) || { echo "$(TREE_ODB) is missing" >&2; exit 1; }
	@mkdir -p $(@D)
	$(call tree_session,$*,$<,$@,$(TREE_SCAN_ENABLE)) || { tail -n 20 $(@D)/$*.log; exit 1; }

# the core reset's string of release 2.3, from this report on its layouts (run 52)
TREE_EARLIER_AREA_released = rst_n=12813.3:string of 2.3
TREE_EARLIER_AREA_compact = rst_n=13344.9:string of 2.3
TREE_EARLIER_AREA = $(TREE_EARLIER_AREA_$(or $(OUTLINE),released))

tree-report: $(TREE_DIR)/slow.tsv $(TREE_DIR)/fast.tsv scripts/tree_report.py
	python3 scripts/tree_report.py --slow $(word 1,$^) --fast $(word 2,$^) --layout $(TREE_ODB) \
	  --scan-enable $(TREE_SCAN_ENABLE) --json $(TREE_DIR)/tree_report.json --summary $(TREE_DIR)/summary.txt \
	  $(if $(TREE_EARLIER_AREA),--earlier-area "$(TREE_EARLIER_AREA)")

# The session on inputs that must stop it: a scan enable port that the layout
# lacks, the clock port in its place (its loads are clock pins, of no known
# kind), and parasitics cut after their first thousand nets.
TREE_TEST_DIR = $(CHECKS_DIR)/tree_report_test

tree-report-test: $(TREE_SPEF_DIR)/$(TREE_CORNER_slow).spef
	$(if $(OPENROAD_EXE),,$(error OPENROAD_EXE is not set))
	@test -f $(TREE_ODB) || { echo "$(TREE_ODB) is missing" >&2; exit 1; }
	@mkdir -p $(TREE_TEST_DIR)
	if $(call tree_session,slow,$<,$(TREE_TEST_DIR)/port.tsv,scan_enable); then \
	  echo "the session passed a missing port" >&2; exit 1; fi
	grep -q 'no port scan_enable in ' $(TREE_TEST_DIR)/port.log || { tail -n 5 $(TREE_TEST_DIR)/port.log; exit 1; }
	if $(call tree_session,slow,$<,$(TREE_TEST_DIR)/kind.tsv,clk); then \
	  echo "the session passed a tree of clock pins" >&2; exit 1; fi
	grep -q '^Error: .* clk reaches .*/CLK, a load of no known kind' $(TREE_TEST_DIR)/kind.log \
	  || { tail -n 5 $(TREE_TEST_DIR)/kind.log; exit 1; }
	awk '{ print } /^\*END/ && ++nets == 1000 { exit }' $< > $(TREE_TEST_DIR)/cut.spef
	if $(call tree_session,slow,$(TREE_TEST_DIR)/cut.spef,$(TREE_TEST_DIR)/cut.tsv,$(TREE_SCAN_ENABLE)); then \
	  echo "the session passed parasitics of 1000 nets" >&2; exit 1; fi
	grep -q 'cut.spef does not cover ' $(TREE_TEST_DIR)/cut.log || { tail -n 5 $(TREE_TEST_DIR)/cut.log; exit 1; }
	@echo "tree report: all three faults stopped the session"

.PHONY: tree-report tree-report-test

# Recovery and removal margins of the resets in func, each corner on the
# sign-off's parasitics and on the fill's, one session each: the core reset's
# loads through the tree's root, the crossing reset's one end, and every
# asynchronous check. A record of figures; the sign-off and fill-timing judge
# them.
MARGINS_DIR ?= $(CHECKS_DIR)/reset_margins
MARGINS_ODB ?= $(FILL_TIMING_ODB)
MARGINS_SIGNOFF_SPEF_DIR ?= $(or $(SIGNOFF_DIR),build/signoff/rast)/parasitics
MARGINS_FILL_SPEF_DIR ?= $(FILL_TIMING_ROOT)/with/parasitics
MARGINS_THREADS = 2
MARGINS_CORE_RESET_STAGE = u_core_reset.sync_reg[1]$$_DFF_PN0_
MARGINS_CORE_RESET_ROOT ?= core_reset_tree_1_0/A
MARGINS_CROSSING_STAGE = u_apb_state_c.sync_reg[1]$$_DFF_PN0_
MARGINS_CROSSING_END = u_ctrl.req_seen$$_DFF_PN0_/RESET_B
MARGINS_RECORDS = $(foreach source,signoff fill,$(foreach corner,$(FILL_CORNERS),$(MARGINS_DIR)/$(source)_$(corner).tsv))
margins_source = $(firstword $(subst _, ,$*))
margins_corner = $(patsubst $(margins_source)_%,%,$*)
MARGINS_SPEF_DIR_signoff = $(MARGINS_SIGNOFF_SPEF_DIR)
MARGINS_SPEF_DIR_fill = $(MARGINS_FILL_SPEF_DIR)

$(MARGINS_RECORDS): $(MARGINS_DIR)/%.tsv: $$(MARGINS_SPEF_DIR_$$(margins_source))/$$(margins_corner).spef \
                    $(wildcard $(MARGINS_ODB)) $(FILL_SRAM_LIBS) scripts/reset_margins.tcl scripts/annotation.tcl $(CONSTRAINTS)
	@test -f $(MARGINS_ODB) || { echo "$(MARGINS_ODB) is missing" >&2; exit 1; }
	@mkdir -p $(@D)
	CORNER=$(margins_corner) CORNER_LIBS="$(FILL_LIBS_$(margins_corner))" LAYOUT_ODB=$(MARGINS_ODB) LAYOUT_SPEF=$< \
	  FUNC_SDC=constraints/rast_func.sdc CORE_RESET_STAGE='$(MARGINS_CORE_RESET_STAGE)' \
	  CORE_RESET_ROOT='$(MARGINS_CORE_RESET_ROOT)' CROSSING_STAGE='$(MARGINS_CROSSING_STAGE)' \
	  CROSSING_END='$(MARGINS_CROSSING_END)' MARGINS=$@ \
	  $(OPENROAD_EXE) -no_init -threads $(MARGINS_THREADS) -exit scripts/reset_margins.tcl > $(basename $@).log 2>&1 \
	  || { tail -n 20 $(basename $@).log; exit 1; }

reset-margins: $(MARGINS_RECORDS)
	@for record in $^; do sed "s/^/$$(basename $$record .tsv | cut -d_ -f1)\t/" $$record; done \
	  | tee $(MARGINS_DIR)/summary.tsv

.PHONY: reset-margins
