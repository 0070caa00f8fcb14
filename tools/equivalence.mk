# Equivalence of the flow's netlists to the RTL

EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_WALL_S ?= 420

# Synthesis holds the two registers that reset to 1 (u_history.clear_busy,
# u_regs.waiting_coefficients) as the complement of a reset flop, which a
# register-by-register claim refuses. Use paired once both reset to 0.
EQUIVALENCE_REGISTERS ?= paired
EQUIVALENCE_BUILD = $(B)
EQUIVALENCE_RTL = $(RTL_FILES)
EQUIVALENCE_DEFINES = $(LEVEL_DEFINES)
EQUIVALENCE_STAGES = $(EQUIVALENCE_BUILD)/synth/stages

# Leave the default goal to the Makefile, which may include this file early
equivalence_default_goal := $(.DEFAULT_GOAL)

.PHONY: ci-equivalence equivalence-synth equivalence-commit equivalence-netlist

# Write the job and the reference in the run's real folder, then prove
define equivalence_check
	@mkdir -p $(EQUIVALENCE_BUILD)/equivalence/$(1)
	@folder=$$(realpath $(EQUIVALENCE_BUILD)/equivalence/$(1)) && \
	PFB_RTL="$(abspath $(EQUIVALENCE_RTL))" PFB_EQ_STAGES=$(EQUIVALENCE_STAGES) PFB_EQ_REGISTERS=$(EQUIVALENCE_REGISTERS) PFB_EQ_DEFINES="$(EQUIVALENCE_DEFINES)" \
	  PFB_EQ_THREADS=$(EQUIVALENCE_THREADS) PFB_EQ_WALL_S=$(EQUIVALENCE_WALL_S) \
	  tclsh tools/equivalence/prepare.tcl $(abspath $(2)) $$folder && \
	echo "equivalence: eqcheck in $$folder" && \
	{ cd $$folder && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'diagnosis:\|Verdict:' run.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /equivalence: /'; \
	  grep -o '"wall_s":[0-9.]*,"cpu_s":[0-9.]*,"peak_rss_mb":[0-9]*' report.json | sed 's/^/equivalence: resources /'; \
	  echo "equivalence: $(1) exit $$status"; exit $$status; }
endef

# Last netlist of the CI flow: placed, with the scan chains stitched
ci-equivalence: $(EQUIVALENCE_BUILD)/global_place/$(TOP).odb
	$(call equivalence_check,global_place,$(EQUIVALENCE_BUILD)/global_place/$(TOP).v)

# Synthesized netlist against the RTL of another commit, given as
# EQUIVALENCE_COMMIT=HASH, read without the level's defines. The history
# macros gained a generate level (g_macro) with the choice of macro by taps;
# a copy of the netlist names them by their earlier path, so that the
# macros pair.
COMMIT_RTL = $(EQUIVALENCE_BUILD)/equivalence/rtl_$(EQUIVALENCE_COMMIT)
equivalence-commit: EQUIVALENCE_RTL = $(addprefix $(COMMIT_RTL)/,$(RTL_FILES))
equivalence-commit: EQUIVALENCE_DEFINES =
equivalence-commit: $(EQUIVALENCE_BUILD)/synth/$(TOP).v
	@test -n "$(EQUIVALENCE_COMMIT)" || { echo "equivalence: give EQUIVALENCE_COMMIT=HASH"; exit 1; }
	rm -rf $(COMMIT_RTL)
	@mkdir -p $(COMMIT_RTL)
	git archive $(EQUIVALENCE_COMMIT) rtl | tar -x -C $(COMMIT_RTL)
	sed 's/\.g_macro\.u_macro /.u_macro /' $< > $(COMMIT_RTL)/$(TOP).v
	@echo "equivalence: history macros renamed from g_macro.u_macro to u_macro: $$(grep -c 'g_macro\.u_macro ' $<)"
	$(call equivalence_check,synth_rtl_$(EQUIVALENCE_COMMIT),$(COMMIT_RTL)/$(TOP).v)

equivalence-synth: $(EQUIVALENCE_BUILD)/synth/$(TOP).v
	$(call equivalence_check,synth,$<)

# Any netlist of this build, given as NETLIST=FILE
equivalence-netlist: $(EQUIVALENCE_BUILD)/synth/$(TOP).v
	@test -n "$(NETLIST)" || { echo "equivalence: give NETLIST=FILE"; exit 1; }
	$(call equivalence_check,$(basename $(notdir $(NETLIST))),$(NETLIST))

.DEFAULT_GOAL := $(equivalence_default_goal)
