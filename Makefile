# Turret-PFB build

# Level: pfb, the four-tap block, or pfb_t3, the three-tap derivative. Each
# level's top, defines, design description and build folder are in
# flow/levels/LEVEL.mk, and its flow settings in flow/levels/LEVEL.tcl.
LEVEL ?= pfb
LEVELS := pfb pfb_t3
include flow/levels/$(LEVEL).mk
BUILD ?= build
THREADS ?= 8
PYTHON_EXE ?= python3

RTL_FILES ?= rtl/pfb_pkg.sv $(filter-out rtl/pfb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FLOW ?= constraints/pfb_flow.sdc
SDC_FILES ?= $(wildcard constraints/*.sdc)

# Build folders: the root, which the sign-off configurations name build/,
# and the level's own folder inside it
ROOT_B := $(abspath $(BUILD))
B := $(ROOT_B)$(LEVEL_FOLDER)

include tools/tools.mk
-include tools/equivalence.mk tools/simulation.mk
.DEFAULT_GOAL := all

FLOW_COMMON := flow/settings.tcl flow/levels/$(LEVEL).tcl flow/open.tcl

export PFB_TOP := $(TOP)
export PFB_LEVEL := $(LEVEL)
export PFB_DEFINES := $(LEVEL_DEFINES)
export PFB_BUILD := $(B)
export PFB_KIT := $(B)/setup/kit.tcl
export PFB_SDC := $(abspath $(SDC_FLOW))
export PFB_THREADS := $(THREADS)
export PFB_CORE_PERIOD := $(LEVEL_CORE_PERIOD)
export PFB_FLOW_TEST_PORTS := $(LEVEL_FLOW_TEST_PORTS)
export PFB_HOOKS := $(LAYOUT_HOOKS)

.PHONY: all levels release-1.2 signoff-1.2 release-1.3 signoff-1.3 release-2.0 signoff-2.0 release-3.0 signoff-3.0 release-sums pin-table release-t3-1.0 signoff-t3-1.0 setup synth floorplan scan pdn spares global_place place cts route eco finish \
        views update-views check-views check-view-faults check-release-sums ci-flow ci-early ci-macros level-macros release-1.0 signoff-1.0 release-1.1 signoff-1.1 \
        check-withdrawn check-floorplan check-floorplan-faults check-port-registers check-connections check-connections-fault check-clocks check-gds \
        check-power-sources check-unconstrained-fault check-eco antenna-strict timing-record test-port-paths clock-record trial signoff-layout signoff signoff-level check-level picture congestion spare-picture versions clean FORCE
.DELETE_ON_ERROR:

# Every result: both levels to GDS and the rebuilt releases 1.2, 1.3, 2.0 and
# pfb_t3 1.0
all: levels release-1.2 release-1.3 release-2.0 release-3.0 release-t3-1.0

levels:
	for level in $(LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level finish || exit 1; done

# Stage stamps hold a hash of each stage's inputs, so that a stage is redone
# when their content changes and not when only their dates do. Paths in the
# build folder are written relative to it, so that a copied build stays current.
define content_stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1) | sed 's|  $(B)/|  build/|'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "make: inputs of $(notdir $(@D)) changed"; fi
endef

# Set-up: kit lists and the memory list without the withdrawn macros
setup: $(B)/setup/kit.tcl
$(B)/setup/kit.tcl: FORCE
	@mkdir -p $(@D)
	tclsh flow/setup.tcl $@ > $(@D)/setup.log 2>&1 || { cat $(@D)/setup.log; exit 1; }

# Synthesis
synth: $(B)/synth/$(TOP).v
$(B)/synth/inputs.sha: $(B)/setup/kit.tcl FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(B)/setup/kit.tcl,$(TOP) $(LEVEL_DEFINES) period $(LEVEL_CORE_PERIOD) test ports $(LEVEL_FLOW_TEST_PORTS) effort $(PFB_SYNTH_EFFORT) $(RTL_FILES) $(SDC_FLOW))
$(B)/synth/$(TOP).v: $(B)/synth/inputs.sha
	@echo "synth: $(RTL_FILES)"
	rm -rf $(@D)/stages $(@D)/run.json
	PFB_SYNTH_DIR=$(@D) PFB_RTL="$(abspath $(RTL_FILES))" \
	  $(call SYNTHESIZE,$(@D)) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	scripts/check_withdrawn_macro.sh $@
	@mkdir -p $(B)/$(TOP)
	cp $@ $(B)/$(TOP)/synth.v

# Release 1.0: its routed database, rebuilt from the files of its commit at
# the thread count that made it, as the start of the functional ECO. The
# build lies inside the extracted tree, as in a clean checkout, and must
# give the final DEF, netlist, synthesized netlist and scan order of the
# release runs (flow/release_1_0.sha256; the GDS carries its writing time).
# The commit must be in the clone's history.
RELEASE_1_0_COMMIT := 7a1c410df985efc71dac18615558aed6f22156d6
RELEASE_1_0_THREADS := 8
R10 := $(ROOT_B)/release_1_0
R10B := $(R10)/src/build
release-1.0: $(R10B)/eco/$(TOP).odb
$(R10)/commit.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(RELEASE_1_0_COMMIT) $(RELEASE_1_0_THREADS)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
$(R10B)/eco/$(TOP).odb: $(R10)/commit.txt flow/release_1_0.sha256
	@git cat-file -e $(RELEASE_1_0_COMMIT)^{commit} 2>/dev/null || \
	  { echo "release-1.0: commit $(RELEASE_1_0_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(R10)/src
	@mkdir -p $(R10)/src
	git archive $(RELEASE_1_0_COMMIT) | tar -x -C $(R10)/src
	$(MAKE) --no-print-directory -C $(R10)/src BUILD=build THREADS=$(RELEASE_1_0_THREADS) finish
	cd $(R10B) && sha256sum -c $(CURDIR)/flow/release_1_0.sha256

# Sign-off of the rebuilt release 1.0, by its own configuration
signoff-1.0: $(R10B)/eco/$(TOP).odb
	$(MAKE) --no-print-directory -C $(R10)/src BUILD=build THREADS=$(RELEASE_1_0_THREADS) signoff

# Release 1.1: the functional ECO on the rebuilt layout of release 1.0, built
# from the files of its commit by its own Makefile, which rebuilds release 1.0
# inside its build folder and extracts that commit by git. The extracted tree
# has no repository of its own, so the sub-make is pointed at this clone's.
# The build must give the final DEF, netlist, synthesized netlist and scan
# order of the release run of 1.1 (flow/release_1_1.sha256).
RELEASE_1_1_COMMIT := 019c4b55a35e87f6fef13376a3de5189189daf0c
RELEASE_1_1_THREADS := 8
R11 := $(ROOT_B)/release_1_1
R11B := $(R11)/src/build
R11_FLAGS = --no-print-directory -C $(R11)/src BUILD=build THREADS=$(RELEASE_1_1_THREADS)
R11_GIT = GIT_DIR=$$(git rev-parse --absolute-git-dir)
release-1.1: $(R11B)/$(TOP)/final.gds
$(R11)/commit.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(RELEASE_1_1_COMMIT) $(RELEASE_1_1_THREADS)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
$(R11B)/$(TOP)/final.gds: $(R11)/commit.txt flow/release_1_1.sha256
	@git cat-file -e $(RELEASE_1_1_COMMIT)^{commit} 2>/dev/null || \
	  { echo "release-1.1: commit $(RELEASE_1_1_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(R11)/src
	@mkdir -p $(R11)/src
	git archive $(RELEASE_1_1_COMMIT) | tar -x -C $(R11)/src
	$(R11_GIT) $(MAKE) $(R11_FLAGS) finish
	cd $(R11B) && sha256sum -c $(CURDIR)/flow/release_1_1.sha256

# Sign-off of the rebuilt release 1.1, by its own configuration
signoff-1.1: $(R11B)/$(TOP)/final.gds
	$(R11_GIT) $(MAKE) $(R11_FLAGS) signoff

# Release 1.2: a new layout of the four-tap block in the outline and with the
# pins of release 1.0, rebuilt from the files of its commit by its own
# Makefile. Its final DEF, netlist, synthesized netlist and scan order must
# have the sums of its release runs, and its GDS the sum without its writing
# times (flow/release_1_2.sha256).
RELEASE_1_2_COMMIT := 280a3cc4b5e82f7d18d76307f138e57aaf5bf812
RELEASE_1_2_THREADS := 8
R12 := $(ROOT_B)/release_1_2
R12B := $(R12)/src/build
R12_FLAGS = --no-print-directory -C $(R12)/src BUILD=build THREADS=$(RELEASE_1_2_THREADS)
R12_GIT = GIT_DIR=$$(git rev-parse --absolute-git-dir)
release-1.2: $(R12)/sums.txt
$(R12)/commit.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(RELEASE_1_2_COMMIT) $(RELEASE_1_2_THREADS)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
$(R12B)/$(TOP)/final.gds: $(R12)/commit.txt
	@git cat-file -e $(RELEASE_1_2_COMMIT)^{commit} 2>/dev/null || \
	  { echo "release-1.2: commit $(RELEASE_1_2_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(R12)/src
	@mkdir -p $(R12)/src
	git archive $(RELEASE_1_2_COMMIT) | tar -x -C $(R12)/src
	$(R12_GIT) $(MAKE) $(R12_FLAGS) finish
$(R12)/sums.txt: $(R12B)/$(TOP)/final.gds flow/release_1_2.sha256 scripts/gds_sum.py
	$(call release_sums,$(R12B),flow/release_1_2.sha256,$(TOP)/final.gds)

# Sign-off of the rebuilt release 1.2, by its own configuration
signoff-1.2: $(R12)/sums.txt
	$(R12_GIT) $(MAKE) $(R12_FLAGS) signoff

# Release 1.3: the metal-only ECO on release 1.2, rebuilt from the files of
# its commit, whose Makefile rebuilds release 1.2 in its own build folder,
# checks it against its sums and applies the ECO. The ECO layout must have
# the sums of the release runs of 1.3 (flow/release_1_3.sha256).
RELEASE_1_3_COMMIT := 63019e160de5eb05282e3d5a58d63ef53f19c79a
RELEASE_1_3_THREADS := 8
R13 := $(ROOT_B)/release_1_3
R13B := $(R13)/src/build
R13_FLAGS = --no-print-directory -C $(R13)/src BUILD=build THREADS=$(RELEASE_1_3_THREADS)
R13_GIT = GIT_DIR=$$(git rev-parse --absolute-git-dir)
release-1.3: $(R13)/sums.txt
$(R13)/commit.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(RELEASE_1_3_COMMIT) $(RELEASE_1_3_THREADS)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
$(R13B)/eco_1_3/$(TOP)/final.gds: $(R13)/commit.txt
	@git cat-file -e $(RELEASE_1_3_COMMIT)^{commit} 2>/dev/null || \
	  { echo "release-1.3: commit $(RELEASE_1_3_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(R13)/src
	@mkdir -p $(R13)/src
	git archive $(RELEASE_1_3_COMMIT) | tar -x -C $(R13)/src
	$(R13_GIT) $(MAKE) $(R13_FLAGS) all
$(R13)/sums.txt: $(R13B)/eco_1_3/$(TOP)/final.gds flow/release_1_3.sha256 scripts/gds_sum.py
	$(call release_sums,$(R13B),flow/release_1_3.sha256,eco_1_3/$(TOP)/final.gds)

# Sign-off of the rebuilt release 1.3, by its own configuration
signoff-1.3: $(R13)/sums.txt
	$(R13_GIT) $(MAKE) $(R13_FLAGS) signoff

# Release 1.0 of the derivative pfb_t3, rebuilt from the files of its commit
# with its hand-off views. Its final DEF, netlists, scan order and SPEF
# must have the sums of its release runs, and its GDS the sum without its
# writing times (flow/release_t3_1_0.sha256).
RELEASE_T3_1_0_COMMIT := 0fdf19d1a06af9c81986992e9d6adf332d64cb7c
RELEASE_T3_1_0_THREADS := 7
RT3 := $(ROOT_B)/release_t3_1_0
RT3B := $(RT3)/src/build
RT3_FLAGS = --no-print-directory -C $(RT3)/src BUILD=build LEVEL=pfb_t3 THREADS=$(RELEASE_T3_1_0_THREADS)
RT3_GIT = GIT_DIR=$$(git rev-parse --absolute-git-dir)
release-t3-1.0: $(RT3)/sums.txt
$(RT3)/commit.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(RELEASE_T3_1_0_COMMIT) $(RELEASE_T3_1_0_THREADS)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
$(RT3B)/pfb_t3/pfb_t3/final.gds: $(RT3)/commit.txt
	@git cat-file -e $(RELEASE_T3_1_0_COMMIT)^{commit} 2>/dev/null || \
	  { echo "release-t3-1.0: commit $(RELEASE_T3_1_0_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(RT3)/src
	@mkdir -p $(RT3)/src
	git archive $(RELEASE_T3_1_0_COMMIT) | tar -x -C $(RT3)/src
	$(RT3_GIT) $(MAKE) $(RT3_FLAGS) finish views
$(RT3)/sums.txt: $(RT3B)/pfb_t3/pfb_t3/final.gds flow/release_t3_1_0.sha256 scripts/gds_sum.py
	$(call release_sums,$(RT3B),flow/release_t3_1_0.sha256,pfb_t3/pfb_t3/final.gds)

# Sign-off of the rebuilt derivative release 1.0, by its own configuration
signoff-t3-1.0: $(RT3)/sums.txt
	$(RT3_GIT) $(MAKE) $(RT3_FLAGS) signoff-level

# Release 2.0 of the four-tap block, the 160 MHz speed grade, rebuilt from
# the files of its commit with its hand-off views. Its final DEF, netlists,
# scan order, parasitics and views must have the sums of its release runs,
# and its GDS the sum without its writing times (flow/release_2_0.sha256).
RELEASE_2_0_COMMIT := cdb66f766ce9152183af2f3371662c0614b4c26d
RELEASE_2_0_THREADS := 7
R20 := $(ROOT_B)/release_2_0
R20B := $(R20)/src/build
R20_FLAGS = --no-print-directory -C $(R20)/src BUILD=build THREADS=$(RELEASE_2_0_THREADS)
R20_GIT = GIT_DIR=$$(git rev-parse --absolute-git-dir)
release-2.0: $(R20)/sums.txt
$(R20)/commit.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(RELEASE_2_0_COMMIT) $(RELEASE_2_0_THREADS)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
$(R20B)/pfb/final.gds: $(R20)/commit.txt
	@git cat-file -e $(RELEASE_2_0_COMMIT)^{commit} 2>/dev/null || \
	  { echo "release-2.0: commit $(RELEASE_2_0_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(R20)/src
	@mkdir -p $(R20)/src
	git archive $(RELEASE_2_0_COMMIT) | tar -x -C $(R20)/src
	$(R20_GIT) $(MAKE) $(R20_FLAGS) finish views
$(R20)/sums.txt: $(R20B)/pfb/final.gds flow/release_2_0.sha256 scripts/gds_sum.py
	$(call release_sums,$(R20B),flow/release_2_0.sha256,pfb/final.gds)

# Sign-off of the rebuilt release 2.0, by its own configuration at the
# release bars
signoff-2.0: $(R20)/sums.txt
	$(R20_GIT) $(MAKE) $(R20_FLAGS) signoff-level SIGNOFF_FLAGS=--release

# Release 3.0 of the four-tap block, the same function in 1,603.20 x
# 1,247.40 um, rebuilt from the files of its commit with its hand-off views.
# Its final DEF, netlists, scan order, parasitics and views must have the
# sums of its release runs, and its GDS the sum without its writing times
# (flow/release_3_0.sha256).
RELEASE_3_0_COMMIT := 8fb46f3ef88659b23cb2ec3e068ae528f12c8734
RELEASE_3_0_THREADS := 7
R30 := $(ROOT_B)/release_3_0
R30B := $(R30)/src/build
R30_FLAGS = --no-print-directory -C $(R30)/src BUILD=build THREADS=$(RELEASE_3_0_THREADS)
release-3.0: $(R30)/sums.txt
$(R30)/commit.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(RELEASE_3_0_COMMIT) $(RELEASE_3_0_THREADS)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
$(R30B)/pfb/final.gds: $(R30)/commit.txt
	@git cat-file -e $(RELEASE_3_0_COMMIT)^{commit} 2>/dev/null || \
	  { echo "release-3.0: commit $(RELEASE_3_0_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(R30)/src
	@mkdir -p $(R30)/src
	git archive $(RELEASE_3_0_COMMIT) | tar -x -C $(R30)/src
	$(R20_GIT) $(MAKE) $(R30_FLAGS) finish views
$(R30)/sums.txt: $(R30B)/pfb/final.gds flow/release_3_0.sha256 scripts/gds_sum.py
	$(call release_sums,$(R30B),flow/release_3_0.sha256,pfb/final.gds)

# Sign-off of the rebuilt release 3.0, by its own configuration at the
# release bars
signoff-3.0: $(R30)/sums.txt
	$(R20_GIT) $(MAKE) $(R30_FLAGS) signoff-level SIGNOFF_FLAGS=--release

# Sums file of a release from the build folder of a release run
# (RELEASE_SUMS_FROM, RELEASE_SUMS_TO, RELEASE_SUMS_NOTE)
release-sums:
	@[ -n "$(RELEASE_SUMS_FROM)" ] && [ -n "$(RELEASE_SUMS_TO)" ] || \
	  { echo "release-sums: give RELEASE_SUMS_FROM and RELEASE_SUMS_TO"; exit 1; }
	scripts/release_sums.sh $(RELEASE_SUMS_FROM) $(TOP) $(RELEASE_SUMS_TO) $(RELEASE_SUMS_NOTE)

# Pin position table of the finished layout for the integration guide
PIN_TABLE ?= doc/pins.rst
PIN_TABLE_TITLE ?= Pin positions of main's layout
pin-table: $(B)/$(TOP)/final.def scripts/pin_table.py
	$(PYTHON_EXE) scripts/pin_table.py $< --title "$(PIN_TABLE_TITLE)" \
	  --source "the final DEF of '$(LEVEL_MAKE) finish'" -o $(PIN_TABLE)

# Sums of a rebuilt release: every file but the GDS by sha256sum, the GDS by
# its sum without writing times
define release_sums
	cd $(1) && grep -v '^#' $(CURDIR)/$(2) | grep -v ' $(3)$$' | sha256sum -c -
	cd $(1) && $(PYTHON_EXE) $(CURDIR)/scripts/gds_sum.py $(3) > $(1)/gds_sum.txt
	@grep -x "$$(cat $(1)/gds_sum.txt)" $(2) > /dev/null || \
	  { echo "$(3) has not the sum of its release"; exit 1; }
	@echo "$(3): OK (sum without writing times)"
	cp $(2) $@
endef

# Layout stages: each reads the database of the one before and writes its own
define layout_stage
$(1): $(B)/$(1)/$(TOP).odb
$(B)/$(1)/inputs.sha: $(2) FORCE
	$$(call content_stamp,$(2) flow/$(1).tcl $(FLOW_COMMON) $(SDC_FILES) $(B)/setup/kit.tcl $(wildcard tools/hooks/*.tcl),$(SDC_FLOW) period $(LEVEL_CORE_PERIOD) test ports $(LEVEL_FLOW_TEST_PORTS))
$(B)/$(1)/$(TOP).odb: $(B)/$(1)/inputs.sha
	@echo "$(1): running, log in $(B)/$(1)/$(1).log"
	PFB_IN=$(2) PFB_OUT=$(B)/$(1) $$(LAYOUT) flow/$(1).tcl > $(B)/$(1)/$(1).log 2>&1 || { tail -40 $(B)/$(1)/$(1).log; exit 1; }
	scripts/check_withdrawn_macro.sh $(B)/$(1)/$(TOP).v $(B)/$(1)/$(TOP).def
endef

$(eval $(call layout_stage,floorplan,$(B)/synth/$(TOP).v))
$(eval $(call layout_stage,scan,$(B)/floorplan/$(TOP).odb))
$(eval $(call layout_stage,pdn,$(B)/scan/$(TOP).odb))
$(eval $(call layout_stage,spares,$(B)/pdn/$(TOP).odb))
$(eval $(call layout_stage,global_place,$(B)/spares/$(TOP).odb))
$(eval $(call layout_stage,place,$(B)/global_place/$(TOP).odb))
$(eval $(call layout_stage,cts,$(B)/place/$(TOP).odb))
$(eval $(call layout_stage,route,$(B)/cts/$(TOP).odb))

$(eval $(call layout_stage,eco,$(B)/route/$(TOP).odb))

# Final views: DEF, netlists and the GDS merged by KLayout, copied to where
# the sign-off configuration reads them
finish: $(B)/$(TOP)/final.gds
$(B)/finish/$(TOP).gds: $(B)/eco/$(TOP).odb flow/finish.tcl flow/merge_gds.py $(FLOW_COMMON)
	@mkdir -p $(@D)
	PFB_IN=$< PFB_OUT=$(@D) $(LAYOUT) flow/finish.tcl > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; exit 1; }
	klayout -zz -r flow/merge_gds.py -rd design=$(@D)/$(TOP).def -rd views=$(@D)/views.txt -rd top=$(TOP) \
	  -rd gds=$(@D)/new.gds >> $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; exit 1; }
	mv -f $(@D)/new.gds $@
$(B)/$(TOP)/final.gds: $(B)/finish/$(TOP).gds scripts/check_no_topmetal2.py
	scripts/check_withdrawn_macro.sh $(B)/finish/$(TOP).v $(B)/finish/$(TOP).def
	$(PYTHON_EXE) scripts/check_no_topmetal2.py $< $(shell awk '$$1 == "map" { print $$2 }' $(B)/finish/views.txt)
	@mkdir -p $(@D)
	cp $(B)/finish/$(TOP).def $(@D)/final.def
	cp $(B)/finish/$(TOP).v $(@D)/final.v
	cp $< $@

# Hand-off views of the finished layout: GDS, netlists and pin order, the
# abstract, and parasitics and a timing model at each corner, and the
# constraints of each mode
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_PERIOD_MODES := $(foreach view,$(LEVEL_PERIOD_VIEWS),$(firstword $(subst =, ,$(view))))
VIEW_MODES := func shift $(VIEW_PERIOD_MODES)
V ?= $(B)/views
VIEW_FROM ?= $(B)
VIEW_DB ?= $(B)/eco/$(TOP).odb
VIEW_FILES := $(V)/$(TOP).gds $(V)/$(TOP).v $(V)/$(TOP)_power.v $(V)/$(TOP)_pins.txt $(V)/$(TOP).lef \
  $(foreach corner,$(VIEW_CORNERS),$(V)/$(TOP)_$(corner).spef $(V)/$(TOP)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(V)/$(TOP)_$(mode).sdc)

# Views that the repository holds in views/, each with a generated-file line
RELEASE_VIEWS := $(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib) $(TOP)_pins.txt \
  $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc)

views: $(VIEW_FILES) scripts/check_views.py scripts/check_view_netlist.py scripts/check_view_lef.py \
  $(foreach corner,$(VIEW_CORNERS),$(V)/port_timing_$(corner).txt) scripts/check_view_timing.py scripts/view_header.py
	$(PYTHON_EXE) scripts/view_header.py --top $(TOP) --command "$(LEVEL_MAKE) views" \
	  $(if $(LEVEL_VIEW_STATUS),--status "$(LEVEL_VIEW_STATUS)") $(addprefix $(V)/,$(RELEASE_VIEWS))
	$(MAKE) --no-print-directory check-views

# View checks alone, on the views in the build folder: the abstract against
# the routed DEF, the formats and ports, the timing models against the
# block's own timing at the ports, and both netlists against the routed DEF.
# Every check runs even when an earlier one fails.
check-views:
	status=0; \
	$(PYTHON_EXE) scripts/check_view_lef.py --top $(TOP) --def $(VIEW_FROM)/$(TOP)/final.def --kit $(PFB_KIT) $(V)/$(TOP).lef || status=1; \
	$(PYTHON_EXE) scripts/check_views.py --top $(TOP) --def $(VIEW_FROM)/$(TOP)/final.def --design $(LEVEL_DESIGN) \
	  --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --rtl $(RTL_FILES) -- $(V) || status=1; \
	$(PYTHON_EXE) scripts/check_view_timing.py --top $(TOP) --corners $(VIEW_CORNERS) $(LEVEL_VIEW_TIMING_FLAGS) \
	  --table $(V)/timing_compare.rst $(V) || status=1; \
	$(PYTHON_EXE) scripts/check_view_netlist.py --top $(TOP) --def $(VIEW_FROM)/$(TOP)/final.def \
	  --lef $$(awk '$$1 == "lef" { print $$2 }' $(VIEW_FROM)/finish/views.txt) --power $(V)/$(TOP)_power.v --plain $(V)/$(TOP).v || status=1; \
	exit $$status

# History macro of the level, which the withdrawn macro replaces in a damaged
# netlist
HISTORY_MASTER := $(shell awk '$$1 == "set" && $$2 == "floor_history_master" { print $$3 }' flow/levels/$(LEVEL).tcl)

# Every damaged view of tests/views, each caught by its check
check-view-faults: views
	tests/views/lef_faults.sh $(B) $(TOP)
	tests/views/netlist_faults.sh $(B) $(TOP) $(HISTORY_MASTER)
	VIEW_TIMING_FLAGS="$(LEVEL_VIEW_TIMING_FLAGS)" tests/views/lib_faults.sh $(B) $(TOP)

# The build against the sums of the release that the level must equal, its
# views included, so make views comes first
check-release-sums:
	@[ -n "$(LEVEL_RELEASE_SUMS)" ] || { echo "check-release-sums: FAIL $(LEVEL) names no release sums"; exit 1; }
	scripts/check_release_sums.sh $(LEVEL_RELEASE_SUMS) $(ROOT_B)

# Copy the views of a finished build into the repository, to be committed
# after a layout change; the whole sign-off run compares them with the
# rebuilt ones. views/ holds those of the four-tap layout, earlier releases
# keep theirs in views/release_N_M, and each other level's views lie in the
# folder that its settings name.
VIEWS_DIR ?= $(if $(LEVEL_VIEWS_DIR),$(LEVEL_VIEWS_DIR),views)
update-views: views
	@mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(V)/,$(RELEASE_VIEWS)) $(VIEWS_DIR)/

$(V)/$(TOP).gds $(V)/$(TOP).v $(V)/$(TOP)_power.v $(V)/$(TOP)_pins.txt &: $(VIEW_FROM)/$(TOP)/final.gds
	@mkdir -p $(V)
	cp $(VIEW_FROM)/$(TOP)/final.gds $(V)/$(TOP).gds
	cp $(VIEW_FROM)/$(TOP)/final.v $(V)/$(TOP).v
	cp $(VIEW_FROM)/finish/$(TOP)_power.v $(V)/$(TOP)_power.v
	cp $(VIEW_FROM)/finish/pins.txt $(V)/$(TOP)_pins.txt

$(V)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(V)/$(TOP)_$(corner).spef) &: \
  $(VIEW_DB) $(VIEW_FROM)/$(TOP)/final.gds flow/abstract.tcl $(FLOW_COMMON)
	@mkdir -p $(V)
	PFB_IN=$< PFB_OUT=$(V) PFB_CORNERS="$(VIEW_CORNERS)" \
	  $(LAYOUT) flow/abstract.tcl > $(V)/abstract.log 2>&1 || { tail -20 $(V)/abstract.log; exit 1; }

# The timing models are of the functional mode, read without set_driving_cell,
# because the model counts the driver of a clock port into every arc
$(V)/model/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(V)/$(TOP)_%.lib: $(V)/$(TOP)_%.spef $(patsubst constraints/%,$(V)/model/%,$(SDC_FILES)) flow/timing_model.tcl $(FLOW_COMMON)
	PFB_IN=$(VIEW_DB) PFB_OUT=$(V) PFB_CORNER=$* PFB_SPEF=$< PFB_MODEL_SDC=$(V)/model/pfb_func.sdc \
	  $(LAYOUT) flow/timing_model.tcl > $(V)/model_$*.log 2>&1 || { tail -20 $(V)/model_$*.log; exit 1; }

# Timing at the ports at each corner, once with the ports driven as sign-off
# drives them and once from ideal edges of the same slews, as the model sees
# them
$(V)/port_timing_%.txt: $(V)/$(TOP)_%.spef $(SDC_FILES) $(patsubst constraints/%,$(V)/model/%,$(SDC_FILES)) flow/port_timing.tcl $(FLOW_COMMON)
	PFB_IN=$(VIEW_DB) PFB_OUT=$(V) PFB_CORNER=$* PFB_SPEF=$< PFB_PORTS=driven PFB_MODE_SDC=$(abspath constraints/pfb_func.sdc) \
	  $(LAYOUT) flow/port_timing.tcl > $(V)/port_timing_$*.log 2>&1 || { tail -20 $(V)/port_timing_$*.log; exit 1; }
	PFB_IN=$(VIEW_DB) PFB_OUT=$(V) PFB_CORNER=$* PFB_SPEF=$< PFB_PORTS=ramp PFB_MODE_SDC=$(V)/model/pfb_func.sdc \
	  $(LAYOUT) flow/port_timing.tcl >> $(V)/port_timing_$*.log 2>&1 || { tail -20 $(V)/port_timing_$*.log; exit 1; }

$(V)/$(TOP)_%.sdc: constraints/pfb_%.sdc $(V)/$(TOP)_typ_1p20V_25C.spef $(SDC_FILES) flow/mode_sdc.tcl $(FLOW_COMMON)
	PFB_IN=$(VIEW_DB) PFB_OUT=$(V) PFB_MODE=$* PFB_MODE_SDC=$(abspath $<) PFB_SPEF=$(V)/$(TOP)_typ_1p20V_25C.spef \
	  $(LAYOUT) flow/mode_sdc.tcl > $(V)/sdc_$*.log 2>&1 || { tail -20 $(V)/sdc_$*.log; exit 1; }

# Functional constraints at the other core periods that the level names
ifneq ($(VIEW_PERIOD_MODES),)
$(foreach mode,$(VIEW_PERIOD_MODES),$(V)/$(TOP)_$(mode).sdc): $(V)/$(TOP)_%.sdc: constraints/pfb_func.sdc \
  $(V)/$(TOP)_typ_1p20V_25C.spef $(SDC_FILES) flow/mode_sdc.tcl $(FLOW_COMMON) flow/levels/$(LEVEL).mk
	PFB_CORE_PERIOD=$(lastword $(subst =, ,$(filter $*=%,$(LEVEL_PERIOD_VIEWS)))) \
	PFB_IN=$(VIEW_DB) PFB_OUT=$(V) PFB_MODE=$* PFB_MODE_SDC=$(abspath $<) PFB_SPEF=$(V)/$(TOP)_typ_1p20V_25C.spef \
	  $(LAYOUT) flow/mode_sdc.tcl > $(V)/sdc_$*.log 2>&1 || { tail -20 $(V)/sdc_$*.log; exit 1; }
endif

# The kit's antenna deck made stricter, run on the finished GDS. The kit's
# deck passes a net as protected when any diode is joined to it, also one
# that only a higher metal joins; this copy counts a gate as protected only
# by a diode of more than 0.16 um2 on its own net. A ratio up to 220 against
# the limit of 200 may stand. It takes about half an hour.
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
antenna-strict: $(B)/antenna/strict.lyrdb
$(B)/antenna/strict.lyrdb: $(B)/$(TOP)/final.gds
	@mkdir -p $(@D)
	@test -f $(ANTENNA_DECK) || { echo "antenna-strict: $(ANTENNA_DECK) is missing"; exit 1; }
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(dir $(ANTENNA_DECK))'|" $(ANTENNA_DECK) > $(@D)/strict.drc
	klayout -b -r $(@D)/strict.drc -rd input=$< -rd topcell=$(TOP) -rd report=$(@D)/new.lyrdb > $(@D)/strict.log 2>&1 \
	  || { tail -20 $(@D)/strict.log; exit 1; }
	mv -f $(@D)/new.lyrdb $@
	@$(PYTHON_EXE) scripts/lyrdb_markers.py $@

# Picture of a layout stage, drawn by KLayout
PICTURE_STAGE ?= place
picture: $(B)/$(PICTURE_STAGE)/$(TOP).png
$(B)/$(PICTURE_STAGE)/$(TOP).png: $(B)/$(PICTURE_STAGE)/$(TOP).odb flow/picture.tcl flow/picture.py
	PFB_IN=$< PFB_SHAPES=$(@D)/shapes.txt \
	  $(LAYOUT) flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail $(@D)/picture.log; exit 1; }
	klayout -zz -r flow/picture.py -rd shapes=$(@D)/shapes.txt -rd png=$@ >> $(@D)/picture.log 2>&1 \
	  || { tail $(@D)/picture.log; exit 1; }

# Timing record of a layout stage at the slow corner (RECORD_STAGE place or
# cts, on the placement's estimates), or of the routed layout with the
# sign-off run's parasitics and functional constraints (RECORD_STAGE signoff)
RECORD_STAGE ?= place
RECORD_SIGNOFF ?= $(B)/signoff/$(TOP)
RECORD_DB = $(B)/$(if $(filter signoff,$(RECORD_STAGE)),eco,$(RECORD_STAGE))/$(TOP).odb
RECORD_ENV = $(if $(filter signoff,$(RECORD_STAGE)),PFB_SDC=$(abspath constraints/pfb_func.sdc) \
  PFB_SPEF=$(RECORD_SIGNOFF)/parasitics/slow_1p08V_125C.spef)
timing-record: $(RECORD_DB) flow/timing_record.tcl scripts/timing_record.py
	@mkdir -p $(B)/record/$(RECORD_STAGE)
	$(RECORD_ENV) PFB_IN=$(RECORD_DB) PFB_OUT=$(B)/record/$(RECORD_STAGE) PFB_RECORD_STAGE=$(RECORD_STAGE) \
	  $(LAYOUT) flow/timing_record.tcl > $(B)/record/$(RECORD_STAGE)/record.log 2>&1 || { tail -20 $(B)/record/$(RECORD_STAGE)/record.log; exit 1; }
	$(PYTHON_EXE) scripts/timing_record.py $(B)/record/$(RECORD_STAGE) --period $(LEVEL_CORE_PERIOD) \
	  $(foreach other,$(filter-out $(RECORD_STAGE),$(notdir $(wildcard $(B)/record/*))),--against $(B)/record/$(other))

# Worst paths from scan_en and test_mode in scan shift at each corner, on
# the sign-off run's parasitics and the shift constraints, gathered into one
# table
TEST_PORT_DIR = $(B)/record/test_ports
test-port-paths: $(B)/eco/$(TOP).odb flow/test_port_paths.tcl constraints/pfb_shift.sdc
	@mkdir -p $(TEST_PORT_DIR)
	for corner in $(VIEW_CORNERS); do \
	  PFB_IN=$< PFB_OUT=$(TEST_PORT_DIR) PFB_CORNER=$$corner PFB_SPEF=$(RECORD_SIGNOFF)/parasitics/$$corner.spef \
	    PFB_MODE_SDC=$(abspath constraints/pfb_shift.sdc) \
	    $(LAYOUT) flow/test_port_paths.tcl > $(TEST_PORT_DIR)/$$corner.log 2>&1 || { tail -20 $(TEST_PORT_DIR)/$$corner.log; exit 1; }; \
	done
	cat $(foreach corner,$(VIEW_CORNERS),$(TEST_PORT_DIR)/test_ports_$(corner).txt) | grep -v '^#' | sort -k1,1 -k3,3 -k2,2

# Clock tree record of the core clock: the sign-off's parasitics (the
# signoff timing record) against the clock check's estimates of the final
# layout, and the tree on its first routes before any pad
CLOCK_RECORD_TARGET := $(shell awk '$$1 == "array" && $$3 == "check_clock_insertion_target" { print $$5 }' flow/settings.tcl | tr -d '}')
clock-record: scripts/clock_record.py
	$(PYTHON_EXE) scripts/clock_record.py $(B)/record/signoff/clock_sinks.txt --against $(B)/checks/clock_sinks_eco.txt \
	  --target $(CLOCK_RECORD_TARGET)
	$(PYTHON_EXE) scripts/clock_record.py $(B)/cts/clock_first_routes.txt

# Congestion of a layout stage on the global routes: each layer's use in
# congestion.rpt, and each gcell's busiest signal layer drawn by KLayout
congestion: $(B)/$(PICTURE_STAGE)/congestion/congestion.png
$(B)/$(PICTURE_STAGE)/congestion/congestion.png: $(B)/$(PICTURE_STAGE)/$(TOP).odb flow/congestion.tcl flow/picture.py $(FLOW_COMMON)
	@mkdir -p $(@D)
	PFB_IN=$< PFB_OUT=$(@D) PFB_SHAPES=$(@D)/shapes.txt \
	  $(LAYOUT) flow/congestion.tcl > $(@D)/congestion.log 2>&1 || { tail $(@D)/congestion.log; exit 1; }
	klayout -zz -r flow/picture.py -rd shapes=$(@D)/shapes.txt -rd png=$@ >> $(@D)/congestion.log 2>&1 \
	  || { tail $(@D)/congestion.log; exit 1; }
	@cat $(@D)/congestion.rpt

# Record of a placed trial of the floorplan: the placement picture and the
# global route's congestion map, the timing record, the port registers, port
# paths and an estimate of power, gathered in trial/summary.txt. The port
# register check's verdict is recorded, not enforced, because a trial is
# judged on it.
TRIAL_NAME ?= $(notdir $(ROOT_B))
trial: $(B)/place/$(TOP).odb flow/trial_record.tcl scripts/trial_summary.py
	@mkdir -p $(B)/trial
	$(MAKE) --no-print-directory picture congestion PICTURE_STAGE=place
	$(MAKE) --no-print-directory -s timing-record RECORD_STAGE=place > $(B)/trial/timing_record.txt
	PFB_IN=$< PFB_OUT=$(B)/trial $(LAYOUT) scripts/check_port_registers.tcl > $(B)/trial/port_registers.log 2>&1 || true
	PFB_IN=$< PFB_OUT=$(B)/trial $(LAYOUT) flow/trial_record.tcl > $(B)/trial/trial.log 2>&1 || { tail -20 $(B)/trial/trial.log; exit 1; }
	$(PYTHON_EXE) scripts/trial_summary.py $(B) --name $(TRIAL_NAME)

# Picture of the finished layout with the spare cell clusters marked
SPARE_PREFIX := $(shell awk '$$1 == "set" && $$2 == "spare_prefix" { print $$3 }' flow/settings.tcl)
spare-picture: $(B)/eco/$(TOP)_spares.png
$(B)/eco/$(TOP)_spares.png: $(B)/eco/$(TOP).odb $(B)/eco/$(TOP).def flow/picture.tcl flow/picture.py
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" && $$2 ~ /^$(SPARE_PREFIX)/ { print "spare", $$2 }' $(B)/eco/$(TOP).def > $(B)/eco/spares.txt
	@test -s $(B)/eco/spares.txt || { echo "spare-picture: no spare cell in $(B)/eco/$(TOP).def"; exit 1; }
	PFB_IN=$< PFB_SHAPES=$(B)/eco/spares_shapes.txt PFB_MARK=$(B)/eco/spares.txt \
	  $(LAYOUT) flow/picture.tcl > $(B)/eco/picture.log 2>&1 || { tail $(B)/eco/picture.log; exit 1; }
	klayout -zz -r flow/picture.py -rd shapes=$(B)/eco/spares_shapes.txt -rd png=$@ >> $(B)/eco/picture.log 2>&1 \
	  || { tail $(B)/eco/picture.log; exit 1; }

# Checks
CHECK_STAGE ?= place
check-withdrawn: $(B)/synth/$(TOP).v
	scripts/check_withdrawn_macro.sh $(wildcard $(B)/*/$(TOP).v $(B)/*/$(TOP).def)

CHECK_ORDER ?= $(B)/global_place/scan_chains.txt
CHECK_LOG = $(B)/checks/$(subst /,_,$(CHECK_STAGE)).log
check-floorplan: $(B)/$(CHECK_STAGE)/$(TOP).odb
	@mkdir -p $(B)/checks
	PFB_IN=$< PFB_OUT=$(B)/checks PFB_FLOOR_RECORD=$(B)/floorplan/floorplan.rpt PFB_SCAN_ORDER=$(CHECK_ORDER) $(LAYOUT) scripts/check_floorplan.tcl > $(CHECK_LOG) 2>&1; \
	  status=$$?; grep "^check_floorplan" $(CHECK_LOG) || tail $(CHECK_LOG); exit $$status

# Floorplan check faults: a copy of the placed database without one spare
# cluster must fail the spare cluster check
FLOOR_FAULTS := $(B)/checks/floorplan_faults
check-floorplan-faults: $(B)/global_place/$(TOP).odb
	rm -rf $(FLOOR_FAULTS)
	@mkdir -p $(FLOOR_FAULTS)
	PFB_IN=$< PFB_OUT=$(FLOOR_FAULTS) $(LAYOUT) tests/floorplan/missing_spare.tcl > $(FLOOR_FAULTS)/missing_spare.log 2>&1 \
	  || { tail -20 $(FLOOR_FAULTS)/missing_spare.log; exit 1; }
	@grep "^missing_spare:" $(FLOOR_FAULTS)/missing_spare.log
	PFB_IN=$(FLOOR_FAULTS)/$(TOP).odb PFB_OUT=$(FLOOR_FAULTS) PFB_FLOOR_RECORD=$(B)/floorplan/floorplan.rpt PFB_SCAN_ORDER=$(B)/global_place/scan_chains.txt \
	  $(LAYOUT) scripts/check_floorplan.tcl > $(FLOOR_FAULTS)/check.log 2>&1; status=$$?; \
	  grep "^check_floorplan: FAIL" $(FLOOR_FAULTS)/check.log; \
	  if [ $$status -ne 0 ] && grep -q "^check_floorplan: FAIL spare_clusters: .*missing ($$(cat $(FLOOR_FAULTS)/removed.txt))" $(FLOOR_FAULTS)/check.log; then \
	    echo "check-floorplan-faults: PASS, the missing cluster failed the check"; \
	  else echo "check-floorplan-faults: FAIL, the check did not report the missing cluster (status $$status)"; exit 1; fi
	@mkdir -p $(FLOOR_FAULTS)/outline
	PFB_IN=$< PFB_OUT=$(FLOOR_FAULTS)/outline $(LAYOUT) tests/floorplan/wrong_outline.tcl > $(FLOOR_FAULTS)/outline/wrong_outline.log 2>&1 \
	  || { tail -20 $(FLOOR_FAULTS)/outline/wrong_outline.log; exit 1; }
	@grep "^wrong_outline:" $(FLOOR_FAULTS)/outline/wrong_outline.log
	PFB_IN=$(FLOOR_FAULTS)/outline/$(TOP).odb PFB_OUT=$(FLOOR_FAULTS)/outline PFB_FLOOR_RECORD=$(B)/floorplan/floorplan.rpt PFB_SCAN_ORDER=$(B)/global_place/scan_chains.txt \
	  $(LAYOUT) scripts/check_floorplan.tcl > $(FLOOR_FAULTS)/outline/check.log 2>&1; status=$$?; \
	  grep "^check_floorplan: FAIL" $(FLOOR_FAULTS)/outline/check.log; \
	  if [ $$status -ne 0 ] && grep -q "^check_floorplan: FAIL outline: " $(FLOOR_FAULTS)/outline/check.log; then \
	    echo "check-floorplan-faults: PASS, the widened die failed the outline check"; \
	  else echo "check-floorplan-faults: FAIL, the check did not report the widened die (status $$status)"; exit 1; fi

# Distance from each port's pin to its registers, against the level's reach
PORT_CHECK = $(B)/checks/port_registers/$(subst /,_,$(CHECK_STAGE))
check-port-registers: $(B)/$(CHECK_STAGE)/$(TOP).odb
	@mkdir -p $(PORT_CHECK)
	PFB_IN=$< PFB_OUT=$(PORT_CHECK) $(LAYOUT) scripts/check_port_registers.tcl > $(PORT_CHECK)/check.log 2>&1; \
	  status=$$?; grep "^check_port_registers" $(PORT_CHECK)/check.log || tail $(PORT_CHECK)/check.log; exit $$status

# Every input of every instance in the RTL connected, and seen to fail on a
# copy of the RTL whose instances lost their scan enable connections
CONNECTION_FAULT := $(B)/checks/connections
check-connections: $(B)/setup/kit.tcl
	PFB_RTL="$(abspath $(RTL_FILES))" yosys -q -c scripts/check_connections.tcl

check-connections-fault: $(B)/setup/kit.tcl
	rm -rf $(CONNECTION_FAULT)
	@mkdir -p $(CONNECTION_FAULT)
	cp $(RTL_FILES) $(CONNECTION_FAULT)/
	sed -i '/^    \.scan_en *(scan_en),$$/d' $(CONNECTION_FAULT)/pfb.sv
	@! grep -q '\.scan_en *(scan_en)' $(CONNECTION_FAULT)/pfb.sv || { echo "check-connections-fault: no connection removed"; exit 1; }
	@if PFB_RTL="$(addprefix $(CONNECTION_FAULT)/,$(notdir $(RTL_FILES)))" yosys -q -c scripts/check_connections.tcl; then \
	  echo "check-connections-fault: FAIL, the damaged RTL passed"; exit 1; \
	else echo "check-connections-fault: PASS, the damaged RTL failed"; fi

CLOCK_STAGE ?= eco
check-clocks: $(B)/$(CLOCK_STAGE)/$(TOP).odb
	@mkdir -p $(B)/checks
	PFB_IN=$< PFB_OUT=$(B)/checks $(LAYOUT) scripts/check_clocks.tcl > $(B)/checks/clocks_$(subst /,_,$(CLOCK_STAGE)).log 2>&1; \
	  status=$$?; grep "^check_clocks" $(B)/checks/clocks_$(subst /,_,$(CLOCK_STAGE)).log || tail $(B)/checks/clocks_$(subst /,_,$(CLOCK_STAGE)).log; \
	  cat $(B)/checks/clocks.rpt; exit $$status

check-gds: $(B)/$(TOP)/final.gds

# Sign-off power sources against the TopMetal1 straps of a layout, from the
# power grid stage on
POWER_DEF ?= $(B)/$(TOP)/final.def
POWER_CONFIG ?= signoff/$(TOP).toml
check-power-sources:
	$(PYTHON_EXE) scripts/power_sources.py --check $(POWER_CONFIG) $(POWER_DEF)

# Glitch power of the finished layout: the workload's power at the typical
# corner on the activity of a simulation with the layout's delays, against
# the same on a simulation without them. The simulations are in
# tools/simulation.mk. Less than GLITCH_MIN_ANNOTATED of the pins with
# activity read from the files fails the check.
.PHONY: glitch-power check-glitch-fault
GLITCH_SPEF ?= $(V)/$(TOP)_typ_1p20V_25C.spef
GLITCH_SCOPE ?= pfb_tb/dut
GLITCH_MIN_ANNOTATED ?= 0.99
GLITCH_POWER = PFB_IN=$(VIEW_DB) PFB_CORNER=typ PFB_SPEF=$(GLITCH_SPEF) PFB_MODE_SDC=$(abspath constraints/pfb_func.sdc)

$(GLITCH_SDF): $(VIEW_DB) $(GLITCH_SPEF) constraints/pfb_func.sdc flow/sdf.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	@echo "glitch-power: writing the delays, log in $(@D)/sdf.log"
	$(GLITCH_POWER) PFB_OUT=$(@D) $(LAYOUT) flow/sdf.tcl > $(@D)/sdf.log 2>&1 || { tail -20 $(@D)/sdf.log; exit 1; }

$(GLITCH_DIR)/power_%.json: $(GLITCH_DIR)/%.saif $(VIEW_DB) $(GLITCH_SPEF) scripts/activity_power.tcl $(FLOW_COMMON)
	$(GLITCH_POWER) PFB_OUT=$(@D) PFB_LABEL=$* PFB_ACTIVITY=$< PFB_ACTIVITY_SCOPE=$(GLITCH_SCOPE) \
	  $(LAYOUT) scripts/activity_power.tcl > $(@D)/power_$*.log 2>&1 || { tail -20 $(@D)/power_$*.log; exit 1; }
	@grep -E "^activity_power|^Total" $(@D)/power_$*.log

GLITCH_RUNS = $(foreach run,zero timed,$(GLITCH_DIR)/$(run)_bench.log $(GLITCH_DIR)/$(run).saif $(GLITCH_DIR)/$(run)_summary.txt \
  $(GLITCH_DIR)/power_$(run).json)
glitch-power: $(GLITCH_RUNS) scripts/glitch_report.py
	$(PYTHON_EXE) scripts/glitch_report.py $(GLITCH_DIR) --corner typ_1p20V_25C --period $(LEVEL_CORE_PERIOD) \
	  --min-annotated $(GLITCH_MIN_ANNOTATED) --signoff $(B)/signoff/$(TOP)/report.json -o $(GLITCH_DIR)/glitch_power.txt

# The report must fail when the timed activity is read under the bench's top,
# which holds none of the block's nets
GLITCH_FAULT = $(GLITCH_DIR)/fault
check-glitch-fault: $(GLITCH_RUNS)
	rm -rf $(GLITCH_FAULT)
	@mkdir -p $(GLITCH_FAULT)
	for file in zero_bench.log zero_window.log zero_summary.txt zero.saif power_zero.json power_zero.txt \
	  timed_bench.log timed_window.log timed_summary.txt timed.saif; do ln -s ../$$file $(GLITCH_FAULT)/$$file; done
	$(GLITCH_POWER) PFB_OUT=$(GLITCH_FAULT) PFB_LABEL=timed PFB_ACTIVITY=$(GLITCH_DIR)/timed.saif PFB_ACTIVITY_SCOPE=pfb_tb \
	  $(LAYOUT) scripts/activity_power.tcl > $(GLITCH_FAULT)/power_timed.log 2>&1 || { tail -20 $(GLITCH_FAULT)/power_timed.log; exit 1; }
	@$(PYTHON_EXE) scripts/glitch_report.py $(GLITCH_FAULT) --corner typ_1p20V_25C --period $(LEVEL_CORE_PERIOD) \
	  --min-annotated $(GLITCH_MIN_ANNOTATED) -o $(GLITCH_FAULT)/glitch_power.txt > $(GLITCH_FAULT)/report.log 2>&1; status=$$?; \
	  grep "FAIL" $(GLITCH_FAULT)/report.log; \
	  if [ $$status -ne 0 ] && grep -q "FAIL timed: activity annotated on" $(GLITCH_FAULT)/report.log; then \
	    echo "check-glitch-fault: PASS, the activity under the wrong scope failed the check"; \
	  else echo "check-glitch-fault: FAIL, the check passed on activity under the wrong scope (status $$status)"; exit 1; fi

# ECO test: the ECO stage must repair a copy of the routed layout to which
# tests/eco/damage.tcl gives setup and hold misses, and route it clean
ECO_TEST := $(B)/checks/eco
check-eco: $(B)/route/$(TOP).odb
	rm -rf $(ECO_TEST)
	@mkdir -p $(ECO_TEST)/route
	PFB_IN=$< PFB_OUT=$(ECO_TEST)/route PFB_SDC=$(abspath constraints/pfb_func.sdc) \
	  $(LAYOUT) tests/eco/damage.tcl > $(ECO_TEST)/damage.log 2>&1 || { tail -20 $(ECO_TEST)/damage.log; exit 1; }
	@grep "^damage:" $(ECO_TEST)/damage.log
	$(MAKE) --no-print-directory BUILD=$(ECO_TEST) -o $(ECO_TEST)/route/$(TOP).odb setup eco
	$(PYTHON_EXE) tests/eco/check_eco.py $(ECO_TEST)/eco

# Layout checks of the sign-off command on the finished layout. The
# configuration reads build/, so a build elsewhere is checked from a folder
# of links to the project with build/ pointing at it.
LAYOUT_CHECKS := slack,electrical,clocks,placement,macros,grid,routing,antenna
signoff-layout: $(B)/$(TOP)/final.gds
	@mkdir -p $(ROOT_B)/signoff-root
	@for entry in $(CURDIR)/* $(CURDIR)/.ci; do \
	  [ "$$(basename $$entry)" = build ] || ln -sfn $$entry $(ROOT_B)/signoff-root/; done
	ln -sfn $(ROOT_B) $(ROOT_B)/signoff-root/build
	cd $(ROOT_B)/signoff-root && signoff run signoff/$(TOP).toml -j $(THREADS) --only $(LAYOUT_CHECKS) --out $(B)/signoff-layout

# Checks of the finished four-tap layout beside its sign-off run
.PHONY: ports-2.0 power-typical power-slow power-fast power-corners density extra-rules release-checks

# Some checks of a sign-off configuration on the finished layout, into an
# output folder of its own, from the project or from the folder of links
comma := ,
define signoff_only
	@mkdir -p $(ROOT_B)/signoff-root
	@for entry in $(CURDIR)/* $(CURDIR)/.ci; do \
	  [ "$$(basename $$entry)" = build ] || ln -sfn $$entry $(ROOT_B)/signoff-root/; done
	ln -sfn $(ROOT_B) $(ROOT_B)/signoff-root/build
	root=$(ROOT_B)/signoff-root; [ "$(ROOT_B)" = "$(CURDIR)/build" ] && root=$(CURDIR); \
	cd $$root && signoff run signoff/$(1).toml -j $(THREADS) --only $(2) --out $(B)/$(3)
endef

# Power and static drop at 160 MHz at each corner: the typical one by the
# sign-off configuration, slow and fast by their own
power-typical: $(B)/$(TOP)/final.gds
	$(call signoff_only,pfb,power$(comma)ir,signoff-power-typical)

power-slow: $(B)/$(TOP)/final.gds
	$(call signoff_only,pfb_power_slow,power$(comma)ir,signoff-power-slow)

power-fast: $(B)/$(TOP)/final.gds
	$(call signoff_only,pfb_power_fast,power$(comma)ir,signoff-power-fast)

power-corners: power-typical power-slow power-fast

# Slack of every port path at 6.25 ns, main's four-tap layout against
# release 2.0, each from its own whole sign-off run (make signoff and make
# signoff-2.0), by port group, mode and corner, and each port path that lost
# slack
PORTS_2_0 := $(B)/ports-2.0
ports-2.0:
	@mkdir -p $(PORTS_2_0)
	$(PYTHON_EXE) scripts/compare_port_slack.py --labels 2.0 main --table $(PORTS_2_0)/ports.rst \
	  --worse $(PORTS_2_0)/worse.txt $(R20B)/signoff/$(TOP) $(B)/signoff/$(TOP)

# The kit's density rules on the unfilled GDS, with each layer's drawn
# density beside them
density: $(B)/$(TOP)/final.gds
	@mkdir -p $(B)/density
	$(PYTHON_EXE) scripts/layer_density.py $(B)/$(TOP)/final.gds --top $(TOP) > $(B)/density/layers.txt \
	  || { cat $(B)/density/layers.txt; exit 1; }
	@cat $(B)/density/layers.txt
	$(call signoff_only,pfb_density,drc,signoff-density)

# The kit's extra DRC rules, which a sign-off run with --release leaves out
extra-rules: $(B)/$(TOP)/final.gds
	$(call signoff_only,pfb_extra_rules,drc,signoff-extra-rules)

# Every check of the finished four-tap layout beyond its sign-off run, each
# into its own folder. Every check runs even when an earlier one fails, and
# the target fails on any failed run or missing report. The strict antenna
# report is read again, because make keeps it when it has markers.
RELEASE_CHECKS := power-typical power-slow power-fast density extra-rules antenna-strict
release-checks:
	status=0; \
	for check in $(RELEASE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "release-checks: $$check failed"; status=1; }; \
	done; \
	$(PYTHON_EXE) scripts/lyrdb_markers.py $(B)/antenna/strict.lyrdb || status=1; \
	$(PYTHON_EXE) scripts/check_run_reports.py \
	  --run $(B)/signoff-power-typical=power,ir --run $(B)/signoff-power-slow=power,ir \
	  --run $(B)/signoff-power-fast=power,ir \
	  --run $(B)/signoff-density=drc --run $(B)/signoff-extra-rules=drc \
	  --file $(B)/density/layers.txt || status=1; \
	exit $$status

# Give SIGNOFF_FLAGS=--record to write the run's figures to runs/signoff.csv.
# The sign-off writes the record only in a run without the release bars, so
# a record run leaves out a level's --release.
SIGNOFF_FLAGS ?=
SIGNOFF_LEVEL_FLAGS = $(if $(filter --record,$(SIGNOFF_FLAGS)),$(filter-out --release,$(LEVEL_SIGNOFF_FLAGS)),$(LEVEL_SIGNOFF_FLAGS))

# Sign-off of every level: each is built from main's sources to GDS and
# judged by its own configuration, then by the project's own checks of what
# the command does not measure. The four-tap level is compared with the
# ports and pin order of release 2.0, and the derivative with the outline,
# ports and pins of its release 1.0, each rebuilt from its commit. The
# derivative's build must also have the sums of that release. Every check
# runs even when an earlier one fails.
signoff:
	status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level signoff-level || status=1; \
	done; \
	exit $$status

# Each level's view faults and rebuilt views need its views
SIGNOFF_NEEDS_pfb := $(R20)/sums.txt
SIGNOFF_NEEDS_pfb_t3 := $(RT3)/sums.txt
SIGNOFF_VIEWS_pfb := views
SIGNOFF_VIEWS_pfb_t3 := views
signoff-level: $(B)/$(TOP)/final.gds $(SIGNOFF_NEEDS_$(LEVEL))
	@mkdir -p $(ROOT_B)/signoff-root
	@for entry in $(CURDIR)/* $(CURDIR)/.ci; do \
	  [ "$$(basename $$entry)" = build ] || ln -sfn $$entry $(ROOT_B)/signoff-root/; done
	ln -sfn $(ROOT_B) $(ROOT_B)/signoff-root/build
	status=0; \
	for target in $(SIGNOFF_VIEWS_$(LEVEL)); do $(MAKE) --no-print-directory $$target || { echo "signoff: $(LEVEL) $$target failed"; status=1; }; done; \
	root=$(ROOT_B)/signoff-root; [ "$(ROOT_B)" = "$(CURDIR)/build" ] && root=$(CURDIR); \
	(cd $$root && signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_LEVEL_FLAGS) $(SIGNOFF_FLAGS) --out $(B)/signoff/$(TOP)) || status=1; \
	$(MAKE) --no-print-directory check-level || status=1; \
	exit $$status

# Own checks of a level's finished layout
check-level: $(B)/$(TOP)/final.gds
	status=0; \
	for check in check-withdrawn check-connections check-floorplan check-clocks check-gds check-power-sources check-scan check-fourstate $(LEVEL_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECK_STAGE=eco SCAN_STAGE=finish \
	    FOURSTATE_NETLIST=$(B)/finish/$(TOP).v || { echo "signoff: $(LEVEL) $$check failed"; status=1; }; \
	done; \
	exit $$status

# Continuous integration: through global placement, then the stage gates
# (unconstrained endpoints, unmatched constraints, macros, supplies)
CI_STAGES := floorplan scan pdn spares global_place
ci-flow: global_place check-withdrawn
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=global_place
	$(MAKE) --no-print-directory check-power-sources POWER_DEF=$(B)/pdn/$(TOP).def
	@$(GATE_JUDGE) $(foreach stage,$(CI_STAGES),$(B)/$(stage)/gates.rpt)
	@echo "ci-flow: PASS"

# Judge of the stage gates: any figure that is not zero fails
GATE_JUDGE = awk '$$2 != 0 { print "ci-flow: FAIL " FILENAME ": " $$0; failed = 1 } END { exit failed }'

# The unconstrained endpoint gate seen to fail: on the placed design it reads
# 0 with the flow's constraints, 1 with the output delay of one port removed
# and 2 with that of a second, and the judge of the stage gates passes the
# first and fails the other two
UNCONSTRAINED_FAULT := $(B)/checks/unconstrained_gate
check-unconstrained-fault: $(B)/global_place/$(TOP).odb
	rm -rf $(UNCONSTRAINED_FAULT)
	@mkdir -p $(UNCONSTRAINED_FAULT)
	PFB_IN=$< PFB_OUT=$(UNCONSTRAINED_FAULT) $(LAYOUT) tests/flow/unconstrained_gate.tcl > $(UNCONSTRAINED_FAULT)/gate.log 2>&1 \
	  || { tail -20 $(UNCONSTRAINED_FAULT)/gate.log; exit 1; }
	@grep "^unconstrained_gate:" $(UNCONSTRAINED_FAULT)/gate.log
	@status=0; \
	for expect in none=0 one=1 two=2; do \
	  folder=$${expect%=*}; count=$${expect#*=}; \
	  [ "$$(cat $(UNCONSTRAINED_FAULT)/$$folder/gates.rpt 2>/dev/null)" = "unconstrained_endpoints $$count" ] || \
	    { echo "check-unconstrained-fault: FAIL, $$folder reads '$$(cat $(UNCONSTRAINED_FAULT)/$$folder/gates.rpt 2>/dev/null)', not $$count"; status=1; }; \
	done; \
	$(GATE_JUDGE) $(UNCONSTRAINED_FAULT)/none/gates.rpt || { echo "check-unconstrained-fault: FAIL, the judge failed the flow's constraints"; status=1; }; \
	for folder in one two; do \
	  if $(GATE_JUDGE) $(UNCONSTRAINED_FAULT)/$$folder/gates.rpt > /dev/null; then \
	    echo "check-unconstrained-fault: FAIL, the judge passed $$folder"; status=1; fi; \
	done; \
	[ $$status -eq 0 ] && echo "check-unconstrained-fault: PASS, one and two unconstrained endpoints failed the gate"; \
	exit $$status

# Macro masters of the level in its synthesized and placed netlists, and the
# count seen to fail on the other level's netlist
OTHER_LEVEL := $(firstword $(filter-out $(LEVEL),$(LEVELS)))
ci-macros: $(B)/global_place/$(TOP).odb
	@mkdir -p $(B)/checks
	$(PYTHON_EXE) scripts/count_macros.py $(addprefix --expect ,$(LEVEL_MACROS)) \
	  $(B)/synth/$(TOP).v $(B)/global_place/$(TOP).v $(B)/global_place/$(TOP).def
	@other=$$($(MAKE) --no-print-directory -s LEVEL=$(OTHER_LEVEL) level-macros); \
	if $(PYTHON_EXE) scripts/count_macros.py $$(printf -- '--expect %s ' $$other) $(B)/synth/$(TOP).v > $(B)/checks/macros_fault.log 2>&1; then \
	  echo "ci-macros: FAIL, the list of $(OTHER_LEVEL) passed on $(TOP)"; exit 1; \
	else echo "ci-macros: PASS, the list of $(OTHER_LEVEL) failed on $(TOP)"; fi

level-macros:
	@echo $(LEVEL_MACROS)

# Constraints and taps of the placed design, by the sign-off command
ci-early: $(B)/global_place/$(TOP).odb
	signoff run signoff/$(TOP).toml --early $(B)/global_place/$(TOP).def --out $(B)/signoff-early

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(B)

FORCE:
