# Synthesis, simulation, equivalence and the layout tool, included by the Makefile

GATESYN ?= gatesyn
POPPY ?= poppy
EQCHECK ?= eqcheck
LAYPNR ?= laypnr

# The flow's OpenROAD steps run on laypnr.
PNR_EXE ?= $(shell command -v $(LAYPNR))
export OPENROAD_EXE := $(PNR_EXE)

# slow-corner views for synthesis and equivalence
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_CELL_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_SRAM_LIB := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# synthesis
# Both outlines share the netlist and its stamp. A make of each outline at once
# synthesizes once: the run holds a lock on the folder, and the second make, once
# it gets the lock, finds the netlist made from the stamp it wants and keeps it.
$(eval $(call content_stamp,synth,design.json $(RTL_FILES) tools/synth.tcl constraints/rast_func.sdc,$(shell $(GATESYN) --version),$(SYNTH_STAMPS)))

SYNTH_LOCK = $(SYNTH_STAMPS)/synth.lock
SYNTH_MADE_FROM = $(SYNTH_DIR)/made_from.sha

$(SYNTH_NETLIST): $(SYNTH_STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	flock $(SYNTH_LOCK) sh -c 'if cmp -s $< $(SYNTH_MADE_FROM) && test -s $@; then \
	    echo "$@ was made from this stamp by another make"; exit 0; fi; \
	  rm -f $(SYNTH_MADE_FROM); \
	  $(GATESYN) tools/synth.tcl design.json $(SYNTH_DIR) constraints/rast_func.sdc > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }; \
	  cp $< $(SYNTH_MADE_FROM)'
	@grep -E 'FLOW-04[0-2]|ERROR' $(SYNTH_DIR)/synth.log || true

# Equivalence of the last placed layout, else the synthesized netlist, with the RTL. The
# checker refuses links and inputs in its own folder, so it runs in the real folder of
# build/eq with its inputs in in/. The scan outputs leave both designs, since the
# chains exist only in the layout, and scan_en is held at 0.
EQ_DIR := $(BUILD)/eq
EQ_SOURCE := $(if $(wildcard $(PLACED_DEF)),$(PLACED_DEF),$(SYNTH_NETLIST))
EQ_NETLIST := $(if $(filter $(PLACED_DEF),$(EQ_SOURCE)),$(EQ_DIR)/placed.v,$(SYNTH_NETLIST))
EQ_BUDGET_S ?= 1800

$(eval $(call content_stamp,eqcheck,$(EQ_SOURCE) design.json $(RTL_FILES) tools/tools.mk tools/def_netlist.tcl,$(shell $(EQCHECK) --version)))

$(EQ_DIR)/passed: $(STAMPS)/eqcheck.sha $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
ifneq ($(EQ_NETLIST),$(SYNTH_NETLIST))
	LAYOUT_DEF=$(PLACED_DEF) LAYOUT_NETLIST=$(EQ_NETLIST) $(LAYPNR) -no_init -exit tools/def_netlist.tcl \
	  > $(EQ_DIR)/def_netlist.log 2>&1 || { tail -n 20 $(EQ_DIR)/def_netlist.log; exit 1; }
endif
	$(GATESYN) ref --top rast --lib $(SLOW_CELL_LIB) --lib $(SLOW_SRAM_LIB) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) 2> $(EQ_DIR)/ref.log \
	  || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }
	perl -0pe 's/(module\s+rast\s*\([^;]*?),\s*scan_out\b/$$1/; s/(module\s+rast\s*\(\s*)scan_out\s*,\s*/$$1/; s/\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;/wire $$1scan_out;/' \
	  $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'rast'"; \
	  echo "verilog_design2_top: 'rast'"; \
	  echo "liberty_files: ['$(SLOW_CELL_LIB)', '$(SLOW_SRAM_LIB)']"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings; \
	    then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_DIR)/job.yaml
	@echo "equivalence of $(EQ_SOURCE) with the RTL"
	cd "$$(realpath $(EQ_DIR))" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -E 'Verdict' eqcheck.out; exit $$status
	touch $@

# simulation of the testbench on the RTL, one run a call
SIM_DIR := $(BUILD)/sim
SIM_SEED ?= 1
SIM_PLUSARGS ?= +test=workload
SIM_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

sim: $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p $(SIM_DIR)
	$(POPPY) sim --threads 4 $(addprefix -v ,$(SIM_MODELS)) $(addprefix -I,$(BENCH_INCLUDES)) \
	  $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) --seed $(SIM_SEED) $(SIM_PLUSARGS) +period_ns=7.5

.PHONY: sim

# Every normalized divisor through the reciprocal, with the kit's clock gate model.
# The run takes about two minutes; its last lines hold the verdict.
RECIP_DIR := $(BUILD)/recip_test
RECIP_MODELS = $(filter %/sg13g2_udp.v %/sg13g2_stdcell.v,$(CHECK_MODELS))

recip-test:
	@rm -rf $(RECIP_DIR) && mkdir -p $(RECIP_DIR)
	@echo "reciprocal test in $(RECIP_DIR)"
	@cd $(RECIP_DIR) && $(POPPY) sim --threads 4 --build-threads 4 -nospecify $(addprefix -v ,$(RECIP_MODELS)) \
	  -F $(CURDIR)/tests/recip/files.f --top rast_recip_tb > recip.log 2>&1; \
	  status=$$?; grep '^recip:' recip.log | tail -n 14; \
	  if [ $$status -ne 0 ]; then tail -n 20 recip.log; echo "recip test: the simulator exited with $$status"; exit 1; fi; \
	  if grep -q '^recip: FAIL' recip.log; then exit 1; fi; \
	  if ! grep -q '^recip: PASS' recip.log; then echo "recip test: no verdict in recip.log"; exit 1; fi

.PHONY: recip-test

# ---- project's own checks (checks.mk): simulator command ----
# The checks write a file list and name a top; they run four-state and zero-delay,
# so the cell and SRAM models' timing checks stay off.
CHECK_SIMULATOR = $(POPPY) sim --threads 4 -nospecify -f {files} --top {top}
# ---- end of the project's own checks ----

# The tree builder spends skew on setup unless it is bounded. The bound stays
# under 2% of the clk period, the window sign-off allows port registers.
export CLOCK_TREE_BOUNDS := -max_skew 0.15

# Net toggles of two routed netlists with and without typical-corner delays, by unit.
# Each netlist runs the workload three times in the simulator: up to its first fragment,
# which sets the window, then over the window without delays and with the SDF. Every
# variable starts at 0 (--x-initial 0): data registers without a reset and SRAM words not
# yet written otherwise leave half the nets unknown for part of the window, and an unknown
# net counts no toggles. Both layouts are named, so that no layout is built on the way.
#   make toggle-compare TOGGLE_BASE_NETLIST=... TOGGLE_BASE_SPEF=... TOGGLE_NEW_NETLIST=... TOGGLE_NEW_SPEF=...
TOGGLE_DIR := $(BUILD)/toggle
TOGGLE_BASE_LABEL ?= base
TOGGLE_NEW_LABEL ?= new
TOGGLE_WINDOW_CYCLES ?= 10000
TOGGLE_SETTLE_CYCLES ?= 500
TYP_CELL_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TYP_SRAM_LIB := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
TOGGLE_SIM = $(POPPY) sim --threads 4 --timescale-override 1ns/1ps --x-initial 0 $(addprefix -v ,$(SIM_MODELS)) \
  scripts/toggle_bench.sv --top toggle_bench +settle_cycles=$(TOGGLE_SETTLE_CYCLES) +window_cycles=$(TOGGLE_WINDOW_CYCLES)

TOGGLE_SOURCES := scripts/toggle_bench.sv scripts/toggle_compare.py scripts/write_sdf.tcl tools/tools.mk

# $(call toggle_run,NAME,NETLIST,SPEF) makes $(TOGGLE_DIR)/NAME/units.tsv
define toggle_run
$(TOGGLE_DIR)/$(1)/units.tsv: $(STAMPS)/toggle_$(1).sha
	@test -n "$(2)" -a -n "$(3)" || { echo "give the $(1) layout's netlist and typical SPEF" >&2; exit 1; }
	rm -rf $(TOGGLE_DIR)/$(1) && mkdir -p $(TOGGLE_DIR)/$(1)
	CELL_LIB=$(TYP_CELL_LIB) SRAM_LIB=$(TYP_SRAM_LIB) NETLIST=$(2) SPEF=$(3) SDF=$(TOGGLE_DIR)/$(1)/typ.sdf \
	  $(LAYPNR) -no_init -threads 4 -exit scripts/write_sdf.tcl > $(TOGGLE_DIR)/$(1)/write_sdf.log 2>&1 \
	  || { tail -n 20 $(TOGGLE_DIR)/$(1)/write_sdf.log; exit 1; }
	$(TOGGLE_SIM) -nospecify $(2) +stop_at_first > $(TOGGLE_DIR)/$(1)/first.log 2>&1 \
	  || { tail -n 20 $(TOGGLE_DIR)/$(1)/first.log; exit 1; }
	start=$$$$(python3 scripts/toggle_compare.py window $(TOGGLE_DIR)/$(1)/first.log) && \
	$(TOGGLE_SIM) -nospecify $(2) --activity $(TOGGLE_DIR)/$(1)/zero.saif --activity-from $$$$start \
	  > $(TOGGLE_DIR)/$(1)/zero.log 2>&1 || { tail -n 20 $(TOGGLE_DIR)/$(1)/zero.log; exit 1; }
	start=$$$$(python3 scripts/toggle_compare.py window $(TOGGLE_DIR)/$(1)/first.log) && \
	$(TOGGLE_SIM) $(2) -sdf typ:toggle_bench.dut=$(TOGGLE_DIR)/$(1)/typ.sdf \
	  -tchk_report $(TOGGLE_DIR)/$(1)/timing_checks.tsv --activity $(TOGGLE_DIR)/$(1)/sdf.saif --activity-from $$$$start \
	  > $(TOGGLE_DIR)/$(1)/sdf.log 2>&1 || { tail -n 20 $(TOGGLE_DIR)/$(1)/sdf.log; exit 1; }
	python3 scripts/toggle_compare.py units $(TOGGLE_DIR)/$(1) --spef $(3) --lib $(TYP_CELL_LIB) --lib $(TYP_SRAM_LIB)
endef

$(eval $(call content_stamp,toggle_base,$(TOGGLE_BASE_NETLIST) $(TOGGLE_BASE_SPEF) $(TOGGLE_SOURCES),$(TOGGLE_SETTLE_CYCLES) $(TOGGLE_WINDOW_CYCLES)))
$(eval $(call content_stamp,toggle_new,$(TOGGLE_NEW_NETLIST) $(TOGGLE_NEW_SPEF) $(TOGGLE_SOURCES),$(TOGGLE_SETTLE_CYCLES) $(TOGGLE_WINDOW_CYCLES)))
$(eval $(call toggle_run,base,$(TOGGLE_BASE_NETLIST),$(TOGGLE_BASE_SPEF)))
$(eval $(call toggle_run,new,$(TOGGLE_NEW_NETLIST),$(TOGGLE_NEW_SPEF)))

toggle-compare: $(TOGGLE_DIR)/base/units.tsv $(TOGGLE_DIR)/new/units.tsv
	python3 scripts/toggle_compare.py compare --label $(TOGGLE_BASE_LABEL) --run $(TOGGLE_DIR)/base \
	  --label $(TOGGLE_NEW_LABEL) --run $(TOGGLE_DIR)/new > $(TOGGLE_DIR)/compare.txt
	@cat $(TOGGLE_DIR)/compare.txt

.PHONY: toggle-compare
