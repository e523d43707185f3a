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
CHECK_CHAINS = $(CHECK_RESULTS)/scan_chains.txt

# cell and SRAM models for simulation
CHECK_MODELS = $(CHECK_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(CHECK_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(CHECK_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(CHECK_KIT_REF)/sg13g2_sram/verilog/$(CHECK_SRAM).v
CHECK_MODEL_ARGS = $(addprefix --models ,$(CHECK_MODELS))

# scan shift through every chain
scan-shift:
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) $(CHECK_MODEL_ARGS) \
	  --simulator '$(CHECK_SIMULATOR)' --work $(CHECKS_DIR)/scan_shift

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

OWN_CHECKS = $(FLOW_CHECK_TARGET) scan-shift reset-xsim check-clocks check-gds-layers

# Each check on inputs that must fail it: a skipped and a swapped scan flop, control
# flops without reset, a cut and a slow clock leaf, and TopMetal2 pairs that break TM2.bR.
checks-test:
	for fault in skip swap; do \
	  python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) $(CHECK_MODEL_ARGS) \
	    --simulator '$(CHECK_SIMULATOR)' --work $(CHECKS_DIR)/scan_shift --inject $$fault || exit 1; \
	done
	for fault in rtl/rast_apb.sv:waiting rtl/rast_setup.sv:vtx_ready; do \
	  python3 scripts/reset_xsim.py --sources $(CHECK_RTL) $(CHECK_MODEL_ARGS) --simulator '$(CHECK_SIMULATOR)' \
	    --work $(CHECKS_DIR)/reset_xsim --label test --drop-reset $$fault || exit 1; \
	done
	for fault in cut late; do \
	  $(CHECK_CLOCKS) --work $(CHECKS_DIR)/clocks_$$fault --inject $$fault || exit 1; \
	done
	$(CHECK_KLAYOUT_PYTHON) scripts/check_gds_layers.py --layer-map $(CHECK_LAYER_MAP) --test $(CHECKS_DIR)/gds_layers

.PHONY: scan-shift reset-xsim check-clocks check-gds-layers checks-test
