# Three-tap derivative pfb_t3

TOP := pfb_t3
LEVEL_FOLDER := /pfb_t3
LEVEL_DEFINES := PFB_TAPS=3 PFB_T3
LEVEL_DESIGN := design_t3.json

# Core clock period in ns, which the functional constraints take
LEVEL_CORE_PERIOD := 7.142

# Setup checks from scan_en and test_mode in the flow's constraints: cut, or
# timed with the functional input budget
LEVEL_FLOW_TEST_PORTS := timed

# Macro masters and their counts; no other macro may appear
LEVEL_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist=8 RM_IHPSG13_1P_64x64_c2_bm_bist=2

# Make command of the level, as its generated views name it, and the folder
# of its views in the repository
LEVEL_MAKE := make LEVEL=pfb_t3
LEVEL_VIEWS_DIR := views/pfb_t3

# State of the layout, which the first line of each generated view gives.
# Leave it empty for a release.
LEVEL_VIEW_STATUS := main's layout, not a release

# Own checks of the finished layout beyond those of every level
LEVEL_CHECKS :=

# Sign-off at the release bars: rebuilt views and every fault
LEVEL_SIGNOFF_FLAGS := --release

# Timing models: an arc that differs from the block's timing by 1 ps or more
# must pass with 1 ps of its tolerance to spare
LEVEL_VIEW_TIMING_FLAGS := --least-spare
