# Turret-PFB build

TOP := pfb
BUILD ?= build
THREADS ?= 8
PYTHON_EXE ?= python3

RTL_FILES ?= rtl/pfb_pkg.sv $(filter-out rtl/pfb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FLOW ?= constraints/pfb_flow.sdc
SDC_FILES ?= $(wildcard constraints/*.sdc)

include tools/tools.mk
-include tools/equivalence.mk tools/simulation.mk
.DEFAULT_GOAL := all

B := $(abspath $(BUILD))
FLOW_COMMON := flow/settings.tcl flow/open.tcl

export PFB_TOP := $(TOP)
export PFB_BUILD := $(B)
export PFB_KIT := $(B)/setup/kit.tcl
export PFB_SDC := $(abspath $(SDC_FLOW))
export PFB_THREADS := $(THREADS)
export PFB_HOOKS := $(LAYOUT_HOOKS)

.PHONY: all release-1.2 signoff-1.2 check-eco-1.3 check-eco-connections eco-picture eco-copy eco-reference eco-layout eco-finish eco-views eco-check-views eco-update-views eco-masks check-masks-fault setup synth floorplan scan pdn spares global_place place cts route eco finish views update-views check-views check-view-faults ci-flow ci-early \
        release-1.0 signoff-1.0 release-1.1 signoff-1.1 release-ports check-withdrawn check-floorplan check-floorplan-faults check-connections check-connections-fault check-clocks check-gds check-power-sources check-eco signoff-layout signoff picture spare-picture versions clean FORCE
.DELETE_ON_ERROR:

all: release-1.2 eco-finish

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
	$(call content_stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(B)/setup/kit.tcl,$(RTL_FILES) $(SDC_FLOW))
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
R10 := $(B)/release_1_0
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
R11 := $(B)/release_1_1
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

# Release 1.2: the layout that main's own files build. Its final DEF, netlist,
# synthesized netlist and scan order must have the sums of its release runs,
# and its GDS the sum without its writing times (flow/release_1_2.sha256).
release-1.2: $(B)/$(TOP)/release_1_2.txt
$(B)/$(TOP)/release_1_2.txt: $(B)/$(TOP)/final.gds flow/release_1_2.sha256 scripts/gds_sum.py
	cd $(B) && grep -v '^#' $(CURDIR)/flow/release_1_2.sha256 | grep -v ' $(TOP)/final.gds$$' | sha256sum -c -
	cd $(B) && $(PYTHON_EXE) $(CURDIR)/scripts/gds_sum.py $(TOP)/final.gds > $(@D)/gds_sum.txt
	@grep -x "$$(cat $(@D)/gds_sum.txt)" flow/release_1_2.sha256 > /dev/null || \
	  { echo "release-1.2: $(TOP)/final.gds has not the sum of release 1.2"; exit 1; }
	@echo "$(TOP)/final.gds: OK (sum without writing times)"
	cp flow/release_1_2.sha256 $@

# Layout stages: each reads the database of the one before and writes its own
define layout_stage
$(1): $(B)/$(1)/$(TOP).odb
$(B)/$(1)/inputs.sha: $(2) FORCE
	$$(call content_stamp,$(2) flow/$(1).tcl $(FLOW_COMMON) $(SDC_FILES) $(B)/setup/kit.tcl $(wildcard tools/hooks/*.tcl),$(SDC_FLOW))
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
VIEW_MODES := func shift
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
	$(PYTHON_EXE) scripts/view_header.py $(addprefix $(V)/,$(RELEASE_VIEWS))
	$(MAKE) --no-print-directory check-views

# View checks alone, on the views in the build folder: the abstract against
# the routed DEF, the formats and ports, the timing models against the
# block's own timing at the ports, and both netlists against the routed DEF
check-views:
	$(PYTHON_EXE) scripts/check_view_lef.py --top $(TOP) --def $(VIEW_FROM)/$(TOP)/final.def --kit $(PFB_KIT) $(V)/$(TOP).lef
	$(PYTHON_EXE) scripts/check_views.py --top $(TOP) --def $(VIEW_FROM)/$(TOP)/final.def \
	  --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --rtl $(RTL_FILES) -- $(V)
	$(PYTHON_EXE) scripts/check_view_timing.py --top $(TOP) --corners $(VIEW_CORNERS) --table $(V)/timing_compare.rst $(V)
	$(PYTHON_EXE) scripts/check_view_netlist.py --top $(TOP) --def $(VIEW_FROM)/$(TOP)/final.def \
	  --lef $$(awk '$$1 == "lef" { print $$2 }' $(VIEW_FROM)/finish/views.txt) --power $(V)/$(TOP)_power.v --plain $(V)/$(TOP).v

# Every damaged view of tests/views, each caught by its check
check-view-faults: views
	tests/views/lef_faults.sh $(B)
	tests/views/netlist_faults.sh $(B)
	tests/views/lib_faults.sh $(B)

# Copy the views of a finished build into the repository, to be committed
# after a layout change; the whole sign-off run compares them with the
# rebuilt ones. views/ holds those of the newest release, release 1.3.
VIEWS_DIR ?= views/release_1_2
update-views: views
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
	PFB_IN=$(VIEW_DB) PFB_OUT=$(V) PFB_CORNER=$* PFB_SPEF=$< PFB_MODEL_SDC=$(V)/model/$(TOP)_func.sdc \
	  $(LAYOUT) flow/timing_model.tcl > $(V)/model_$*.log 2>&1 || { tail -20 $(V)/model_$*.log; exit 1; }

# Timing at the ports at each corner, once with the ports driven as sign-off
# drives them and once from ideal edges of the same slews, as the model sees
# them
$(V)/port_timing_%.txt: $(V)/$(TOP)_%.spef $(SDC_FILES) $(patsubst constraints/%,$(V)/model/%,$(SDC_FILES)) flow/port_timing.tcl $(FLOW_COMMON)
	PFB_IN=$(VIEW_DB) PFB_OUT=$(V) PFB_CORNER=$* PFB_SPEF=$< PFB_PORTS=driven PFB_MODE_SDC=$(abspath constraints/$(TOP)_func.sdc) \
	  $(LAYOUT) flow/port_timing.tcl > $(V)/port_timing_$*.log 2>&1 || { tail -20 $(V)/port_timing_$*.log; exit 1; }
	PFB_IN=$(VIEW_DB) PFB_OUT=$(V) PFB_CORNER=$* PFB_SPEF=$< PFB_PORTS=ramp PFB_MODE_SDC=$(V)/model/$(TOP)_func.sdc \
	  $(LAYOUT) flow/port_timing.tcl >> $(V)/port_timing_$*.log 2>&1 || { tail -20 $(V)/port_timing_$*.log; exit 1; }

$(V)/$(TOP)_%.sdc: constraints/$(TOP)_%.sdc $(V)/$(TOP)_typ_1p20V_25C.spef $(SDC_FILES) flow/mode_sdc.tcl $(FLOW_COMMON)
	PFB_IN=$(VIEW_DB) PFB_OUT=$(V) PFB_MODE=$* PFB_MODE_SDC=$(abspath $<) PFB_SPEF=$(V)/$(TOP)_typ_1p20V_25C.spef \
	  $(LAYOUT) flow/mode_sdc.tcl > $(V)/sdc_$*.log 2>&1 || { tail -20 $(V)/sdc_$*.log; exit 1; }

# Picture of a layout stage, drawn by KLayout
PICTURE_STAGE ?= place
picture: $(B)/$(PICTURE_STAGE)/$(TOP).png
$(B)/$(PICTURE_STAGE)/$(TOP).png: $(B)/$(PICTURE_STAGE)/$(TOP).odb flow/picture.tcl flow/picture.py
	PFB_IN=$< PFB_SHAPES=$(@D)/shapes.txt \
	  $(LAYOUT) flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail $(@D)/picture.log; exit 1; }
	klayout -zz -r flow/picture.py -rd shapes=$(@D)/shapes.txt -rd png=$@ >> $(@D)/picture.log 2>&1 \
	  || { tail $(@D)/picture.log; exit 1; }

# Port timing of this release against release 1.1, as the table of the
# integration guide
release-ports: views $(R11B)/$(TOP)/final.gds scripts/compare_port_timing.py
	$(R11_GIT) $(MAKE) $(R11_FLAGS) views
	$(PYTHON_EXE) scripts/compare_port_timing.py --corners $(VIEW_CORNERS) --label "release 1.2 against release 1.1" \
	  --table runs/release_1_2_ports.rst -- $(R11B)/views $(V)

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

# Release 1.3, a metal-only ECO on the layout of release 1.2. The patches
# of eco/ are applied to a copy of the sources in the build folder, which
# gets a design description of its own; main's sources stay those of 1.2.
ECO := eco_1_3
E := $(B)/$(ECO)
ECO_PATCHES := eco/rtl.patch $(filter-out eco/rtl.patch,$(sort $(wildcard eco/*.patch)))
ECO_SOURCES := rtl tb model tests/cases tests/fourstate tests/scan constraints design.json
ECO_RTL_FILES = $(addprefix $(E)/src/,$(RTL_FILES))
eco-copy: $(E)/design.json
$(E)/inputs.sha: FORCE
	$(call content_stamp,$(ECO_PATCHES) $(sort $(shell find $(ECO_SOURCES) -type f -not -name '*.pyc')) scripts/eco_design.py,$(ECO_PATCHES))
$(E)/design.json: $(E)/inputs.sha
	rm -rf $(E)/src
	@mkdir -p $(E)/src
	tar -c --exclude '__pycache__' $(ECO_SOURCES) | tar -x -C $(E)/src
	for patch in $(ECO_PATCHES); do \
	  echo "eco-copy: $$patch"; patch -p1 -s -N -d $(E)/src < $$patch || exit 1; done
	$(PYTHON_EXE) scripts/eco_design.py $(E)/src/design.json build/$(ECO)/src --output $@

# Reference netlist of release 1.3: the patched copy, synthesized with the
# script and settings of release 1.2
eco-reference: $(E)/synth/$(TOP).v
$(E)/synth/inputs.sha: $(E)/design.json $(B)/setup/kit.tcl FORCE
	$(call content_stamp,$(ECO_RTL_FILES) $(E)/src/$(SDC_FLOW) tools/synth.tcl $(B)/setup/kit.tcl,$(RTL_FILES))
$(E)/synth/$(TOP).v: $(E)/synth/inputs.sha
	rm -rf $(@D)/stages $(@D)/run.json
	PFB_SYNTH_DIR=$(@D) PFB_RTL="$(ECO_RTL_FILES)" PFB_SDC=$(E)/src/$(SDC_FLOW) \
	  $(call SYNTHESIZE,$(@D)) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	scripts/check_withdrawn_macro.sh $@

# Logic difference between the released netlist and the reference, which
# must be the points that eco/differs_1_3.txt lists, and the gate-level
# patch of eco/ resolved onto the nets of the released netlist
$(E)/difference.txt: $(E)/synth/$(TOP).v $(B)/$(TOP)/final.v eco/differs_1_3.txt flow/eco_logic.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/eco_logic.py difference --kit $(B)/setup/kit.tcl --released $(B)/$(TOP)/final.v \
	  --reference $(E)/synth/$(TOP).v --expect eco/differs_1_3.txt --output $@.new
	mv -f $@.new $@
$(E)/edits.txt: $(B)/$(TOP)/final.v eco/gates_1_3.txt flow/eco_logic.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/eco_logic.py resolve --kit $(B)/setup/kit.tcl --released $(B)/$(TOP)/final.v \
	  --patch eco/gates_1_3.txt --output $@.new
	mv -f $@.new $@

# ECO stage: the patch on spare cells, routed on the released database
eco-layout: $(E)/layout/$(TOP).odb
$(E)/layout/inputs.sha: $(E)/edits.txt $(E)/difference.txt $(B)/eco/$(TOP).odb FORCE
	$(call content_stamp,$(E)/edits.txt $(E)/difference.txt $(B)/eco/$(TOP).odb $(B)/global_place/scan_chains.txt \
	  flow/eco_1_3.tcl flow/eco_1_3_settings.tcl $(FLOW_COMMON) $(SDC_FILES) $(B)/setup/kit.tcl $(wildcard tools/hooks/*.tcl),$(SDC_FLOW))
$(E)/layout/$(TOP).odb: $(E)/layout/inputs.sha
	@echo "eco-layout: running, log in $(E)/layout/eco.log"
	PFB_IN=$(B)/eco/$(TOP).odb PFB_OUT=$(E)/layout PFB_EDITS=$(E)/edits.txt PFB_SCAN_ORDER=$(B)/global_place/scan_chains.txt \
	  $(LAYOUT) flow/eco_1_3.tcl > $(E)/layout/eco.log 2>&1 || { tail -40 $(E)/layout/eco.log; exit 1; }
	@awk '$$2 != 0 { print "eco-layout: FAIL " $$0; failed = 1 } END { exit failed }' $(E)/layout/gates.rpt

# Final views of the ECO layout, as for release 1.2
eco-finish: $(E)/$(TOP)/final.gds
$(E)/finish/$(TOP).gds: $(E)/layout/$(TOP).odb flow/finish.tcl flow/merge_gds.py $(FLOW_COMMON)
	@mkdir -p $(@D)
	PFB_IN=$< PFB_OUT=$(@D) $(LAYOUT) flow/finish.tcl > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; exit 1; }
	klayout -zz -r flow/merge_gds.py -rd design=$(@D)/$(TOP).def -rd views=$(@D)/views.txt -rd top=$(TOP) \
	  -rd gds=$(@D)/new.gds >> $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; exit 1; }
	mv -f $(@D)/new.gds $@
$(E)/$(TOP)/final.gds: $(E)/finish/$(TOP).gds scripts/check_no_topmetal2.py flow/eco_logic.py
	scripts/check_withdrawn_macro.sh $(E)/finish/$(TOP).v $(E)/finish/$(TOP).def
	$(PYTHON_EXE) flow/eco_logic.py difference --kit $(B)/setup/kit.tcl --released $(E)/finish/$(TOP).v \
	  --reference $(E)/synth/$(TOP).v --expect /dev/null --output $(E)/finish/difference.txt
	$(PYTHON_EXE) scripts/check_no_topmetal2.py $< $(shell awk '$$1 == "map" { print $$2 }' $(E)/finish/views.txt)
	@mkdir -p $(@D)
	cp $(E)/finish/$(TOP).def $(@D)/final.def
	cp $(E)/finish/$(TOP).v $(@D)/final.v
	cp $(E)/layout/$(call flow_setting,scan_order_file) $(@D)/scan_chains.txt
	cp $< $@

# Masks that the ECO changed: the GDS of 1.3 against that of 1.2, layer by
# layer. Only the signal wiring's layers may change; a copy with a TopMetal1
# shape added must fail.
ECO_MASKS := Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
eco-masks: $(E)/masks.rst
$(E)/masks.rst: $(B)/$(TOP)/final.gds $(E)/$(TOP)/final.gds scripts/compare_gds_layers.py
	$(PYTHON_EXE) scripts/compare_gds_layers.py $(B)/$(TOP)/final.gds $(E)/$(TOP)/final.gds \
	  --top $(TOP) --labels 1.2 1.3 --table $@.new --may-change $(ECO_MASKS)
	mv -f $@.new $@

check-masks-fault: $(E)/$(TOP)/final.gds
	@mkdir -p $(E)/checks
	$(PYTHON_EXE) tests/eco/gds_damage.py --top $(TOP) --damage add-topmetal1 $(E)/$(TOP)/final.gds $(E)/checks/damaged.gds
	@if $(PYTHON_EXE) scripts/compare_gds_layers.py $(B)/$(TOP)/final.gds $(E)/checks/damaged.gds \
	    --top $(TOP) --may-change $(ECO_MASKS) > $(E)/checks/masks_fault.log 2>&1; then \
	  tail -3 $(E)/checks/masks_fault.log; echo "check-masks-fault: FAIL, the damaged copy passed"; exit 1; fi
	@grep "compare_gds_layers: FAIL" $(E)/checks/masks_fault.log
	@echo "check-masks-fault: PASS, the damaged copy failed"
	rm -f $(E)/checks/damaged.gds

# Own checks of the ECO layout of release 1.3, with its own scan order and
# the patched four-state bench
check-eco-1.3: $(E)/$(TOP)/final.gds $(E)/design.json
	status=0; \
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=$(ECO)/layout CHECK_ORDER=$(E)/$(TOP)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory check-clocks CLOCK_STAGE=$(ECO)/layout || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(E)/$(TOP)/final.v SCAN_ORDER=$(E)/$(TOP)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory check-fourstate FOURSTATE_BENCH=$(E)/src/tests/fourstate FOURSTATE_RTL="$(ECO_RTL_FILES)" \
	  FOURSTATE_NETLIST=$(E)/$(TOP)/final.v || status=1; \
	$(MAKE) --no-print-directory check-power-sources POWER_DEF=$(E)/$(TOP)/final.def POWER_CONFIG=signoff/pfb_eco_1_3.toml || status=1; \
	scripts/check_withdrawn_macro.sh $(E)/synth/$(TOP).v $(E)/$(TOP)/final.v $(E)/$(TOP)/final.def || status=1; \
	$(PYTHON_EXE) scripts/check_no_topmetal2.py $(E)/$(TOP)/final.gds $(shell awk '$$1 == "map" { print $$2 }' $(E)/finish/views.txt) || status=1; \
	$(MAKE) --no-print-directory check-eco-connections || status=1; \
	exit $$status

# Picture of the area that the ECO changed: its wires and the spares that
# it uses, with 60 um around them
eco-picture: $(E)/layout/$(TOP).png
$(E)/layout/$(TOP).png: $(E)/layout/$(TOP).odb flow/picture.tcl flow/picture.py
	PFB_IN=$< PFB_SHAPES=$(E)/layout/shapes.txt PFB_MARK=$(E)/layout/changed.txt \
	  $(LAYOUT) flow/picture.tcl > $(E)/layout/picture.log 2>&1 || { tail $(E)/layout/picture.log; exit 1; }
	window=$$(awk '$$1 == "wire" || $$1 == "used" { if (n++ == 0) { x0 = $$2; y0 = $$3; x1 = $$4; y1 = $$5 } \
	  x0 = ($$2 < x0) ? $$2 : x0; y0 = ($$3 < y0) ? $$3 : y0; x1 = ($$4 > x1) ? $$4 : x1; y1 = ($$5 > y1) ? $$5 : y1 } \
	  END { if (n) print x0 - 60, y0 - 60, x1 + 60, y1 + 60 }' $(E)/layout/shapes.txt); \
	  test -n "$$window" || { echo "eco-picture: no changed wire or used spare"; exit 1; }; \
	  klayout -zz -r flow/picture.py -rd shapes=$(E)/layout/shapes.txt -rd png=$@ -rd window="$$window" \
	    >> $(E)/layout/picture.log 2>&1 || { tail $(E)/layout/picture.log; exit 1; }

# Hand-off views of the ECO layout
ECO_VIEWS = V=$(E)/views VIEW_FROM=$(E) VIEW_DB=$(E)/layout/$(TOP).odb
eco-views: $(E)/$(TOP)/final.gds
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

eco-check-views:
	$(MAKE) --no-print-directory check-views $(ECO_VIEWS)

eco-update-views: $(E)/$(TOP)/final.gds
	$(MAKE) --no-print-directory update-views $(ECO_VIEWS) VIEWS_DIR=views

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

# Every input of every instance in the RTL connected, and seen to fail on a
# copy of the RTL whose instances lost their scan enable connections
CONNECTION_FAULT := $(B)/checks/connections
check-connections: $(B)/setup/kit.tcl
	PFB_RTL="$(abspath $(RTL_FILES))" yosys -q -c scripts/check_connections.tcl

check-eco-connections: $(E)/design.json $(B)/setup/kit.tcl
	PFB_RTL="$(ECO_RTL_FILES)" yosys -q -c scripts/check_connections.tcl

check-connections-fault: $(B)/setup/kit.tcl
	rm -rf $(CONNECTION_FAULT)
	@mkdir -p $(CONNECTION_FAULT)
	cp $(RTL_FILES) $(CONNECTION_FAULT)/
	sed -i '/^    \.scan_en *(scan_en),$$/d' $(CONNECTION_FAULT)/$(TOP).sv
	@! grep -q '\.scan_en *(scan_en)' $(CONNECTION_FAULT)/$(TOP).sv || { echo "check-connections-fault: no connection removed"; exit 1; }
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

# ECO test: the ECO stage must repair a copy of the routed layout to which
# tests/eco/damage.tcl gives setup and hold misses, and route it clean
ECO_TEST := $(B)/checks/eco
check-eco: $(B)/route/$(TOP).odb
	rm -rf $(ECO_TEST)
	@mkdir -p $(ECO_TEST)/route
	PFB_IN=$< PFB_OUT=$(ECO_TEST)/route PFB_SDC=$(abspath constraints/$(TOP)_func.sdc) \
	  $(LAYOUT) tests/eco/damage.tcl > $(ECO_TEST)/damage.log 2>&1 || { tail -20 $(ECO_TEST)/damage.log; exit 1; }
	@grep "^damage:" $(ECO_TEST)/damage.log
	$(MAKE) --no-print-directory BUILD=$(ECO_TEST) -o $(ECO_TEST)/route/$(TOP).odb setup eco
	$(PYTHON_EXE) tests/eco/check_eco.py $(ECO_TEST)/eco

# Layout checks of the sign-off command on the finished layout. The
# configuration reads build/, so a build elsewhere is checked from a folder
# of links to the project with build/ pointing at it.
LAYOUT_CHECKS := slack,electrical,clocks,placement,macros,grid,routing,antenna
signoff-layout: $(B)/$(TOP)/final.gds
	@mkdir -p $(B)/signoff-root
	@for entry in $(CURDIR)/* $(CURDIR)/.ci; do \
	  [ "$$(basename $$entry)" = build ] || ln -sfn $$entry $(B)/signoff-root/; done
	ln -sfn $(B) $(B)/signoff-root/build
	cd $(B)/signoff-root && signoff run signoff/$(TOP).toml -j $(THREADS) --only $(LAYOUT_CHECKS) --out $(B)/signoff-layout

# Give SIGNOFF_FLAGS=--record to write the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

# Sign-off of release 1.3: release 1.2 rebuilt with its sums, the ECO and
# its views, the whole run of the sign-off command on the ECO layout, then
# the project's own checks of what the command does not measure. The
# command's verdict comes first; every check runs even when an earlier one
# fails. A build in build/ is judged from the project's root, so that the
# lock is compared.
signoff: $(B)/$(TOP)/release_1_2.txt $(E)/$(TOP)/final.gds $(E)/design.json
	@mkdir -p $(B)/signoff-root
	@for entry in $(CURDIR)/* $(CURDIR)/.ci; do \
	  [ "$$(basename $$entry)" = build ] || ln -sfn $$entry $(B)/signoff-root/; done
	ln -sfn $(B) $(B)/signoff-root/build
	status=0; \
	$(MAKE) --no-print-directory eco-views || { echo "signoff: views failed"; status=1; }; \
	root=$(B)/signoff-root; [ "$(B)" = "$(CURDIR)/build" ] && root=$(CURDIR); \
	(cd $$root && signoff run signoff/pfb_eco_1_3.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(B)/signoff/pfb_eco_1_3) || status=1; \
	for check in check-eco-1.3 eco-masks check-masks-fault; do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Sign-off of release 1.2 on its rebuild, by its own configuration
signoff-1.2: $(B)/$(TOP)/release_1_2.txt $(R10B)/eco/$(TOP).odb
	@mkdir -p $(B)/signoff-root
	@for entry in $(CURDIR)/* $(CURDIR)/.ci; do \
	  [ "$$(basename $$entry)" = build ] || ln -sfn $$entry $(B)/signoff-root/; done
	ln -sfn $(B) $(B)/signoff-root/build
	status=0; \
	$(MAKE) --no-print-directory views || { echo "signoff-1.2: views failed"; status=1; }; \
	root=$(B)/signoff-root; [ "$(B)" = "$(CURDIR)/build" ] && root=$(CURDIR); \
	(cd $$root && signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(B)/signoff/$(TOP)) || status=1; \
	for check in check-withdrawn check-connections check-floorplan check-clocks check-gds check-power-sources check-scan check-fourstate; do \
	  $(MAKE) --no-print-directory $$check CHECK_STAGE=eco SCAN_STAGE=finish \
	    FOURSTATE_NETLIST=$(B)/finish/$(TOP).v || { echo "signoff-1.2: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Continuous integration: through global placement, then the stage gates
# (unconstrained endpoints, unmatched constraints, macros, supplies)
CI_STAGES := floorplan scan pdn spares global_place
ci-flow: global_place check-withdrawn
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=global_place
	$(MAKE) --no-print-directory check-power-sources POWER_DEF=$(B)/pdn/$(TOP).def
	@awk '$$2 != 0 { print "ci-flow: FAIL " FILENAME ": " $$0; failed = 1 } END { exit failed }' \
	  $(foreach stage,$(CI_STAGES),$(B)/$(stage)/gates.rpt)
	@echo "ci-flow: PASS"

# Constraints and taps of the placed design, by the sign-off command
ci-early: $(B)/global_place/$(TOP).odb
	signoff run signoff/$(TOP).toml --early $(B)/global_place/$(TOP).def

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(B)

FORCE:
