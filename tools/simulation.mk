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

# Sustained workload on the routed netlist for glitch power, once with the
# typical corner's delays (timed) and once without (zero). The first run of
# each must pass and prints the sustained window. A second run of the same
# stimulus writes the activity of that window alone and is stopped at its
# end, which exits 1, so its status file must show that stop. The stop is
# recorded at the last event before the end. Times are in ticks of the
# bench's 1 ps precision. Timing checks are reported, not turned into
# unknowns, because the synchronizers miss them by design.
GLITCH_NETLIST ?= $(SIM_BUILD)/$(TOP)/final.v
GLITCH_DIR = $(SIM_BUILD)/checks/glitch
GLITCH_SDF = $(GLITCH_DIR)/$(TOP)_typ.sdf
GLITCH_WORKLOAD = +test=workload +period_ns=$(LEVEL_CORE_PERIOD)
GLITCH_FILES = -F tests/glitch/bench.f -F tests/glitch/models.f $(GLITCH_NETLIST)
GLITCH_DELAYS_zero = -nospecify
GLITCH_DELAYS_timed = -sdf max:pfb_tb.dut=$(GLITCH_SDF) +no_notifier -tchk_report $(basename $@)_checks.txt

$(GLITCH_DIR)/timed_bench.log $(GLITCH_DIR)/timed.saif: $(GLITCH_SDF)

$(GLITCH_DIR)/%_bench.log: $(GLITCH_NETLIST) tests/glitch/bench.f tests/glitch/models.f $(wildcard tb/*.sv)
	@mkdir -p $(@D)
	@echo "glitch-power: simulating the workload ($*), log in $@"
	@start=$$(date +%s); \
	  $(SIMULATE) --top pfb_tb $(GLITCH_DELAYS_$*) $(GLITCH_FILES) $(GLITCH_WORKLOAD) > $@.new 2>&1; \
	  status=$$?; \
	  grep -E "^(\[sdf\]|\[tchk\]|FIGURE|BENCH|MISMATCH|ERROR|FATAL|error)" $@.new | cut -c1-200 | head -20; \
	  echo "glitch-power: $* run ended with status $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $@.new; then echo "glitch-power: FAIL, the $* run did not pass"; exit 1; fi
	@mv $@.new $@

$(GLITCH_DIR)/%.saif: $(GLITCH_DIR)/%_bench.log
	@start=$$(awk '$$1 == "FIGURE" && $$2 == "sustained_start_ns" { print $$3 }' $<); \
	  end=$$(awk '$$1 == "FIGURE" && $$2 == "sustained_end_ns" { print $$3 }' $<); \
	  if [ -z "$$start" ] || [ -z "$$end" ]; then echo "glitch-power: FAIL, $< gives no sustained window"; exit 1; fi; \
	  echo "glitch-power: activity of the $* run from $$start to $$end ns, log in $(@D)/$*_window.log"; \
	  begun=$$(date +%s); \
	  $(SIMULATE) --top pfb_tb $(GLITCH_DELAYS_$*) $(GLITCH_FILES) $(GLITCH_WORKLOAD) \
	    --activity $@.new --activity-scope pfb_tb.dut --activity-from $$((start * 1000)) -timeout $$((end * 1000)) \
	    --status $(@D)/$*_status.txt --status-ended > $(@D)/$*_window.log 2>&1; \
	  echo "glitch-power: $* window run stopped after $$(( $$(date +%s) - begun )) s: $$(tr '\n' ' ' < $(@D)/$*_status.txt)"; \
	  if ! grep -q "^timeout " $(@D)/$*_status.txt || [ ! -s $@.new ]; then \
	    echo "glitch-power: FAIL, the $* window run did not reach the end of the window"; tail -5 $(@D)/$*_window.log; exit 1; fi
	@mv $@.new $@

# Summary of each run in plain keys for the report: the delays annotated
# (timed run), where the window run stopped, and the time in ps of each
# timing check that the window run missed
$(GLITCH_DIR)/%_summary.txt: $(GLITCH_DIR)/%.saif
	@{ grep -m1 '^\[sdf\]' $(@D)/$*_bench.log | sed -n \
	     's/.* cells \([0-9]*\)\/\([0-9]*\) matched.* IOPATH \([0-9]*\) (\([0-9]*\) applied).* parse errors \([0-9]*\);.*/cells_matched \1\ncells \2\ncell_delays \3\ncell_delays_applied \4\ndelay_file_errors \5/p'; \
	   awk '$$1 == "timeout" { printf "stop_ns %.3f\n", $$2 / 1000.0 }' $(@D)/$*_status.txt; \
	   if [ -f $(@D)/$*_checks.txt ]; then awk -F'\t' 'NR > 1 && NF { print "missed_check_ps", $$1 }' $(@D)/$*_checks.txt; fi; \
	 } > $@


# Output stage limits at the ports, on the RTL: every channel of frames
# whose value lies at the edges of the 12-bit range for shifts 0 to 3, and
# the saturation count (tests/limits). The fault target runs the same bench
# on a copy of the RTL in which a shifted 2047 with its rounding bit set
# wraps to -2048, and passes only when the bench fails there.
LIMITS_RTL ?= $(RTL_FILES)
LIMITS_DIR = $(SIM_BUILD)/checks/limits
LIMITS_FAULT = tests/faults/output_maximum_wraps.patch
LIMITS_PERIOD = +period_ns=$(LEVEL_CORE_PERIOD)

define limits_run
	@mkdir -p $(LIMITS_DIR)
	@echo "$(1): simulating $(2), log in $(LIMITS_DIR)/$(2).log"
	@$(SIMULATE) --top pfb_limits_tb -F tests/limits/bench.f -F tests/limits/models.f $(3) $(LIMITS_PERIOD) \
	  > $(LIMITS_DIR)/$(2).log 2>&1; \
	  echo $$? > $(LIMITS_DIR)/$(2).status; \
	  grep -E "^(MISMATCH|BENCH|SUMMARY|ERROR|FATAL|error)" $(LIMITS_DIR)/$(2).log | head -20
endef

# A run passes when the simulator ends with status 0 and the last line of
# the bench is BENCH PASS, with no BENCH FAIL or MISMATCH before it
limits_passed = [ "$$(cat $(LIMITS_DIR)/$(1).status)" = 0 ] && \
  [ "$$(grep -E '^BENCH ' $(LIMITS_DIR)/$(1).log | tail -n 1)" = "BENCH PASS" ] && \
  ! grep -qE '^(BENCH FAIL|MISMATCH)' $(LIMITS_DIR)/$(1).log

.PHONY: check-limits check-limits-fault

check-limits:
	$(call limits_run,check-limits,rtl,$(LIMITS_RTL))
	@if $(call limits_passed,rtl); then echo "check-limits: PASS"; else echo "check-limits: FAIL"; exit 1; fi

check-limits-fault:
	@rm -rf $(LIMITS_DIR)/fault && mkdir -p $(LIMITS_DIR)/fault/rtl
	@cp $(LIMITS_RTL) $(LIMITS_DIR)/fault/rtl/
	@patch -s -p1 -d $(LIMITS_DIR)/fault < $(LIMITS_FAULT) || { echo "check-limits-fault: FAIL, $(LIMITS_FAULT) does not apply"; exit 1; }
	$(call limits_run,check-limits-fault,fault_rtl,$(addprefix $(LIMITS_DIR)/fault/,$(LIMITS_RTL)))
	@if $(call limits_passed,fault_rtl); then \
	  echo "check-limits-fault: FAIL, the bench passed on $(LIMITS_FAULT)"; exit 1; \
	elif ! grep -q '^MISMATCH' $(LIMITS_DIR)/fault_rtl.log; then \
	  echo "check-limits-fault: FAIL, the run on $(LIMITS_FAULT) ended without a mismatch"; exit 1; \
	else \
	  echo "check-limits-fault: PASS, the bench failed on $(LIMITS_FAULT)"; fi
