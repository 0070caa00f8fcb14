# Simulation checks of the pfb block

ifeq ($(BUILD),)
$(error tools/simulation.mk needs BUILD)
endif
SIM_BUILD := $(B)

SIM_THREADS ?= 2
SIM_SEED ?= 1
SIMULATE = poppy sim --threads $(SIM_THREADS) --seed $(SIM_SEED) --timescale 1ns/1ps $(addprefix -D ,$(LEVEL_DEFINES))

.PHONY: check-scan check-fourstate

flow_setting = $(shell awk '$$1 == "set" && $$2 == "$(1)" { print $$3 }' flow/settings.tcl)

# A stage's netlist and the chain order are written beside its database
$(SIM_BUILD)/%/$(TOP).v: $(SIM_BUILD)/%/$(TOP).odb ;
$(SIM_BUILD)/global_place/$(call flow_setting,scan_order_file): $(SIM_BUILD)/global_place/$(TOP).odb ;

# Scan shift through every chain, with the kit's cell models from an
# unknown start. Timing paths are left out, because the kit's cells only
# carry zero delays there.
SCAN_STAGE ?= place
SCAN_NETLIST ?= $(SIM_BUILD)/$(SCAN_STAGE)/$(TOP).v
SCAN_ORDER ?= $(SIM_BUILD)/global_place/$(call flow_setting,scan_order_file)
SCAN_CHAINS := $(call flow_setting,scan_chains)
SCAN_DIR = $(SIM_BUILD)/checks/scan

check-scan: $(SCAN_NETLIST) $(SCAN_ORDER)
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_bench_setup.py $(SCAN_NETLIST) $(SCAN_ORDER) --chains $(SCAN_CHAINS) \
	  --plusargs $(SCAN_DIR)/lengths.f --include $(SCAN_DIR)/memory_enables.svh
	@echo "check-scan: simulating $(SCAN_NETLIST), log in $(SCAN_DIR)/scan.log"
	@start=$$(date +%s); \
	  $(SIMULATE) --top pfb_scan_tb -nospecify -I $(SCAN_DIR) -f $(SCAN_DIR)/lengths.f \
	    -F tests/scan/bench.f -F tests/scan/models.f $(SCAN_NETLIST) > $(SCAN_DIR)/scan.log 2>&1; \
	  status=$$?; \
	  grep -E "^scan: (chain [0-9]+ (passed|FAILED)|memory|PASSED|FAILED)|^(ERROR|FATAL|error)" $(SCAN_DIR)/scan.log | head -40; \
	  echo "check-scan: simulation ended with status $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -q "^scan: PASSED" $(SCAN_DIR)/scan.log; then echo "check-scan: FAIL"; exit 1; fi
	@echo "check-scan: PASS"

# Start-up from an unknown state, of the RTL and of the synthesized netlist
FOURSTATE_RTL ?= $(RTL_FILES)
FOURSTATE_NETLIST ?= $(SIM_BUILD)/synth/$(TOP).v
FOURSTATE_PLUSARGS ?=
FOURSTATE_BENCH ?= tests/fourstate
FOURSTATE_DIR = $(SIM_BUILD)/checks/fourstate

define fourstate_run
	@echo "check-fourstate: simulating the $(1), log in $(FOURSTATE_DIR)/$(1).log"
	@$(SIMULATE) --top pfb_fourstate_tb $(2) $(FOURSTATE_PLUSARGS) -F $(FOURSTATE_BENCH)/bench.f -F $(FOURSTATE_BENCH)/models.f $(3) \
	  > $(FOURSTATE_DIR)/$(1).log 2>&1; \
	  status=$$?; \
	  grep -E "^fourstate: |^(ERROR|FATAL|error)" $(FOURSTATE_DIR)/$(1).log | head -30; \
	  if [ $$status -ne 0 ] || ! grep -q "^fourstate: PASSED" $(FOURSTATE_DIR)/$(1).log; then \
	    echo "check-fourstate: $(1) FAILED"; echo FAILED > $(FOURSTATE_DIR)/$(1).result; \
	  else \
	    echo "check-fourstate: $(1) passed"; echo passed > $(FOURSTATE_DIR)/$(1).result; \
	  fi
endef

check-fourstate: $(FOURSTATE_NETLIST)
	@mkdir -p $(FOURSTATE_DIR)
	@rm -f $(FOURSTATE_DIR)/*.result
	$(call fourstate_run,rtl,,$(FOURSTATE_RTL))
	$(call fourstate_run,netlist,-nospecify,$(FOURSTATE_NETLIST))
	@for run in rtl netlist; do grep -qx passed $(FOURSTATE_DIR)/$$run.result || failed=1; done; \
	  if [ -n "$$failed" ]; then echo "check-fourstate: FAIL"; exit 1; fi
	@echo "check-fourstate: PASS"
