# rast: synthesis, layout and checks

# Two outlines from one tree: the released outline of release 1.0 (the default)
# and the compact outline of release 2.0 (OUTLINE=compact, or a target's name
# with -compact). Each has its own flow settings, layout build folder, sign-off
# configuration and record; both lay out the one netlist of build/synth.
OUTLINES := released compact
OUTLINE ?= released
ifeq ($(filter $(OUTLINE),$(OUTLINES)),)
$(error OUTLINE is '$(OUTLINE)', not one of $(OUTLINES))
endif

TOP_BUILD := build
BUILD_released := $(TOP_BUILD)
BUILD_compact := $(TOP_BUILD)/compact
BUILD := $(BUILD_$(OUTLINE))
STAMPS := $(BUILD)/stamps
SYNTH_STAMPS := $(TOP_BUILD)/stamps
export PDK_ROOT ?= /opt/pdk

SIGNOFF ?= signoff
SIGNOFF_NAME_released := rast
SIGNOFF_NAME_compact := rast-compact
SIGNOFF_NAME := $(SIGNOFF_NAME_$(OUTLINE))
SIGNOFF_CONFIG_released := signoff/rast.toml
SIGNOFF_CONFIG_compact := signoff/rast_compact.toml
SIGNOFF_CONFIG := $(SIGNOFF_CONFIG_$(OUTLINE))
# the sign-off command's own folder for the configuration
SIGNOFF_DIR := $(TOP_BUILD)/signoff/$(SIGNOFF_NAME)
# feed points of the power check, written from the outline's routed straps
POWER_SOURCES_released := signoff/rast_power.toml
POWER_SOURCES_compact := signoff/rast_compact_power.toml

# sources and bench, as design.json lists them
design_field = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL_FILES := $(call design_field,d["files"])
BENCH_TOP := $(call design_field,[d["bench"]["top"]])
BENCH_FILES := $(call design_field,d["bench"]["files"])
BENCH_INCLUDES := $(call design_field,d["bench"]["inc"])
BENCH_DATA := $(shell find $(call design_field,d["bench"]["data"]) -type f 2>/dev/null | sort)
CONSTRAINTS := constraints/rast_func.sdc constraints/rast_shift.sdc
SYNTH_DIR := $(TOP_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/rast.v

# A stage reruns when the content of its inputs changes, not their dates. Its stamp
# holds their hashes and is rewritten only when one of them differs.
# $(call content_stamp,NAME,FILES,WORDS[,FOLDER]) makes FOLDER/NAME.sha, by
# default $(STAMPS)/NAME.sha.
# The new hashes go to a file of the make's own, so that two makes of a shared
# stamp (the synthesis stamp of both outlines) never write one file at once.
define content_stamp
$(or $(4),$(STAMPS))/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; { sha256sum $(2); echo '$(3)'; } > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

# layout stages
-include flow/flow.mk
-include checks.mk
-include handoff.mk
FLOW_RESULTS ?= $(BUILD)/flow/results/ihp-sg13g2/rast/base
PLACED_DEF ?= $(FLOW_RESULTS)/3_place.def
FLOW_PLACE_TARGET ?= layout-place
FLOW_FINAL_TARGET ?= layout
FLOW_CHECK_TARGET ?= check-floorplan
OWN_CHECKS ?= $(FLOW_CHECK_TARGET)

include tools/tools.mk

ifeq ($(wildcard flow/flow.mk),)
$(FLOW_PLACE_TARGET) $(FLOW_FINAL_TARGET) $(FLOW_CHECK_TARGET):
	@echo "flow/flow.mk is missing, so there are no layout stages" >&2
	@exit 1
endif

# netlist and cells by unit
synth: $(SYNTH_NETLIST)
	@cat $(SYNTH_DIR)/cells_by_unit.txt

equiv: $(EQ_DIR)/passed

# bench, mutants and coverage on the RTL through the sign-off command
BENCH_CHECKS ?= lock,design,bench,mutants,coverage

$(eval $(call content_stamp,bench,design.json $(RTL_FILES) $(BENCH_FILES) $(BENCH_DATA) $(SIGNOFF_CONFIG) signoff/rast_common.toml,$(BENCH_CHECKS)))

$(BUILD)/bench.passed: $(STAMPS)/bench.sha
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS)
	touch $@

bench: $(BUILD)/bench.passed

# Streams with header-only items between their triangles, each a folder of
# tests/cases with its own workload case. The bench's workload run measures the
# rate on the case of the folder that +cases names and fails below 0.85
# fragments a cycle. design.json already lists the twelve runs that the sign-off
# allows the bench, so these run here.
RATE_CASES := $(patsubst %/workload.vtx,%,$(wildcard tests/cases/*/workload.vtx))
RATE_DIR := $(BUILD)/rate_cases

rate-cases:
	@test -n "$(RATE_CASES)" || { echo "rate-cases: no case folder in tests/cases" >&2; exit 1; }
	@mkdir -p $(RATE_DIR)
	@for dir in $(RATE_CASES); do \
	  name=$$(basename $$dir); log=$(RATE_DIR)/$$name.log; \
	  $(MAKE) --no-print-directory sim SIM_PLUSARGS="+test=workload +cases=$$dir" > $$log 2>&1; status=$$?; \
	  grep -E 'fragments in|fragments_per_cycle|BENCH' $$log | sed "s|^|$$name: |"; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log; then echo "rate-cases: $$name failed, see $$log"; exit 1; fi; \
	done

# constraints and taps on the placed DEF, else on the synthesized netlist
EARLY_INPUT = $(if $(wildcard $(PLACED_DEF)),$(PLACED_DEF),$(SYNTH_NETLIST))

$(eval $(call content_stamp,early,$(EARLY_INPUT) $(CONSTRAINTS) $(SIGNOFF_CONFIG) signoff/rast_common.toml signoff/rast.limits.toml,))

$(BUILD)/early.passed: $(STAMPS)/early.sha
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)
	touch $@

early: $(BUILD)/early.passed

# the model's accuracy check and sweep, short form; --long for a run record
model-check:
	python3 model/check_model.py

# Each step is a make of its own, so that the equivalence check and early see what placement wrote.
# The compact outline is placed from the same netlist and held to its own floorplan
# and scan check, and early on its placed DEF.
ci:
	$(MAKE) model-check
	$(MAKE) bench
	$(MAKE) rate-cases
	$(MAKE) $(FLOW_PLACE_TARGET)
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) $(FLOW_CHECK_TARGET)
	$(MAKE) OUTLINE=compact $(FLOW_PLACE_TARGET)
	$(MAKE) OUTLINE=compact early
	$(MAKE) OUTLINE=compact $(FLOW_CHECK_TARGET)

# Any target of the compact outline: make signoff-compact is make OUTLINE=compact signoff.
%-compact: FORCE
	$(MAKE) OUTLINE=compact $*

# IR feed points where the chip's assumed TopMetal2 grid crosses the block's straps
feed-points: $(FLOW_FINAL_TARGET)
	python3 scripts/feed_points.py --def $(ECO_RESULTS)/6_final.def --output $(POWER_SOURCES_$(OUTLINE))

# SIGNOFF_FLAGS=--record renews runs/signoff.csv; without it the record check compares.
SIGNOFF_FLAGS ?=

# The sign-off's extraction leaves the metal fill out, so the timing and power
# with the fill, and the named risks on its parasitics, follow it (checks.mk).
signoff:
	$(MAKE) $(FLOW_FINAL_TARGET)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) $(OWN_CHECKS)
	$(MAKE) fill-timing fill-power
	$(MAKE) tree-report
	$(MAKE) reset-margins
	$(MAKE) risk-paths RISK_SPEF_DIR=$(FILL_TIMING_DIR)/parasitics

# The same layout at 117.5 MHz, the clock of releases 1.0 and 1.1: the sign-off's
# timing checks with clk at 8.51 ns, in a folder of their own. The sdc check is
# left out, since it holds the period to design.json's target of 7.50 ns; at
# 7.50 ns it passes on the same constraints.
SLOW_GRADE_PERIOD = 8.51
SLOW_GRADE_CHECKS = corners,parasitics,slack,clocks,electrical,constrained,exceptions

signoff-117p5:
	$(MAKE) $(FLOW_FINAL_TARGET)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D clk_period=$(SLOW_GRADE_PERIOD) --only $(SLOW_GRADE_CHECKS) \
	  --out $(BUILD)/signoff-117p5

# The kit's density rules on the routed GDS with its fill: the DRC check of a
# configuration of the outline's own, with density on
DENSITY_CONFIG_released := signoff/rast_density.toml
DENSITY_CONFIG_compact := signoff/rast_compact_density.toml
DENSITY_NAME_released := rast-density
DENSITY_NAME_compact := rast-compact-density

density:
	$(MAKE) $(FLOW_FINAL_TARGET)
	$(SIGNOFF) run $(DENSITY_CONFIG_$(OUTLINE)) --only drc --out $(TOP_BUILD)/density/$(DENSITY_NAME_$(OUTLINE))

FORCE:

.PHONY: synth equiv bench rate-cases early ci signoff signoff-117p5 density feed-points model-check FORCE
