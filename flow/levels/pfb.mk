# Four-tap block pfb

TOP := pfb
LEVEL_FOLDER :=
LEVEL_DEFINES :=
LEVEL_DESIGN := design.json

# Core clock period in ns, which the functional constraints take
LEVEL_CORE_PERIOD := 6.25

# Extra views of the functional constraints at other core periods, as
# name=period in ns
LEVEL_PERIOD_VIEWS :=

# Setup checks from scan_en and test_mode in the flow's constraints: cut, or
# timed with the functional input budget
LEVEL_FLOW_TEST_PORTS := cut

# Macro masters and their counts; no other macro may appear
LEVEL_MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist=8 RM_IHPSG13_1P_64x64_c2_bm_bist=2

# Make command of the level, as its generated views name it
LEVEL_MAKE := make

# State of the layout, which the first line of each generated view gives.
# Leave it empty for a release.
LEVEL_VIEW_STATUS := main's layout, not a release

# Own checks of the finished layout beyond those of every level
LEVEL_CHECKS := check-port-registers

# Sign-off flags of the level
LEVEL_SIGNOFF_FLAGS :=

# Timing models: the spare rule of the derivative is reported, not required
LEVEL_VIEW_TIMING_FLAGS :=
