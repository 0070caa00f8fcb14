# Tool commands of the flow

# Write no version line into outputs, so that equal inputs give equal files
export EDA_NO_STAMP := 1

SYNTHESIZE = gatesyn --run-record $(1)/run.json tools/synth.tcl
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)
LAYOUT_HOOKS = $(CURDIR)/tools/hooks
TOOL_VERSIONS = gatesyn --version; laypnr -version

# Synthesis effort of each level. At 6.25 ns the four-tap netlist at the
# default effort took 53.01% of the core at the floorplan; high effort gave
# 4,432 um2 less cell area and 40 ps more slack after layout. The derivative
# keeps the effort of its release.
SYNTH_EFFORT_pfb := high
SYNTH_EFFORT_pfb_t3 := medium
export PFB_SYNTH_EFFORT = $(SYNTH_EFFORT_$(LEVEL))
