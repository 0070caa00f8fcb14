# Tool commands of the flow

# Write no version line into outputs, so that equal inputs give equal files
export EDA_NO_STAMP := 1

SYNTHESIZE = gatesyn --run-record $(1)/run.json tools/synth.tcl
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)
LAYOUT_HOOKS = $(CURDIR)/tools/hooks
TOOL_VERSIONS = gatesyn --version; laypnr -version
