# Deliberate faults in copies of the finished layout

# Keep every path relative to the project's root. A fault runs in a copy of
# the project and its build, and an absolute path would damage the original.
LEVEL ?= pfb
THREADS ?= 4
include flow/levels/$(LEVEL).mk
LB := build$(LEVEL_FOLDER)
include tools/tools.mk

# The finished layout: the ECO stage's database where there is one, else the
# routed one. The netlist and GDS are the hand-off copies of the same layout.
FINAL_STAGE ?= $(if $(wildcard $(LB)/eco/$(TOP).odb),eco,route)
FINAL_DB := $(LB)/$(FINAL_STAGE)/$(TOP).odb
FINAL_NETLIST := $(LB)/$(TOP)/final.v
FINAL_GDS := $(LB)/$(TOP)/final.gds
SCAN_ORDER_FILE := $(LB)/global_place/scan_chains.txt

# Write damaged databases to the stage "fault", which has no rule in the main
# Makefile. A check of a stage that has one would rebuild it in a copy,
# because the stage stamps hold the absolute path of the build.
FAULT_STAGE := $(LB)/fault
DATABASE_FAULTS := turned_macro pin_off_edge broken_chain clock_sink port_register_moved
.PHONY: fault_stage $(DATABASE_FAULTS) missing_spare skipped_flop withdrawn_macro topmetal2_shape unreset_request netlist_only

# Give the stage "fault" an undamaged copy of the finished layout, unless a
# fault has written one
fault_stage: $(FAULT_STAGE)/$(TOP).odb
$(FAULT_STAGE)/$(TOP).odb:
	@mkdir -p $(@D)
	cp $(FINAL_DB) $@

# Damage a copy of the database, and write its netlist beside it
$(DATABASE_FAULTS):
	@mkdir -p $(FAULT_STAGE)
	@echo "fault: $@ from $(FINAL_DB) into $(FAULT_STAGE)"
	PFB_IN=$(FINAL_DB) PFB_OUT=$(FAULT_STAGE) PFB_ORDER=$(SCAN_ORDER_FILE) PFB_TOP=$(TOP) \
	  $(LAYOUT) tests/faults/$@.tcl > $(FAULT_STAGE)/$@.log 2>&1 || { tail -20 $(FAULT_STAGE)/$@.log; exit 1; }
	@grep "^fault:" $(FAULT_STAGE)/$@.log

# Finished layout with one spare cluster taken out
missing_spare:
	@mkdir -p $(FAULT_STAGE)
	@echo "fault: $@ from $(FINAL_DB) into $(FAULT_STAGE)"
	PFB_IN=$(FINAL_DB) PFB_OUT=$(FAULT_STAGE) PFB_TOP=$(TOP) PFB_LEVEL=$(LEVEL) PFB_THREADS=$(THREADS) \
	  $(LAYOUT) tests/floorplan/missing_spare.tcl > $(FAULT_STAGE)/$@.log 2>&1 || { tail -20 $(FAULT_STAGE)/$@.log; exit 1; }
	@grep "^missing_spare:" $(FAULT_STAGE)/$@.log

# Finished netlist with a flop left out of a scan chain
skipped_flop: broken_chain
	cp $(FAULT_STAGE)/$(TOP).v $(FINAL_NETLIST)

# Finished netlist that instantiates the withdrawn SRAM
withdrawn_macro:
	python3 tests/faults/withdrawn_macro.py $(FINAL_NETLIST)

# Finished GDS with a shape on TopMetal2
topmetal2_shape:
	python3 tests/faults/topmetal2_shape.py $(FINAL_GDS)

# Finished netlist whose register port request level has no reset
unreset_request:
	python3 tests/faults/unreset_flop.py $(FINAL_NETLIST) 'u_regport.request_level$$'

# Synthesized and linked design of the patched RTL, in place of the layout
# that the sign-off configuration names, for checks of the netlist alone
netlist_only:
	$(MAKE) --no-print-directory floorplan LEVEL=$(LEVEL) BUILD=build THREADS=$(THREADS)
	python3 tests/faults/replace_layout.py signoff/$(TOP).toml $(LB)/floorplan/$(TOP)
