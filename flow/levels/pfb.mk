# Four-tap block pfb

TOP := pfb
LEVEL_FOLDER :=
LEVEL_DEFINES :=
LEVEL_DESIGN := design.json

# Core clock period in ns, which the functional constraints take
LEVEL_CORE_PERIOD := 6.25

# Extra views of the functional constraints at other core periods, as
# name=period in ns. The block also takes release 1.3's place in the 140 MHz
# tile, whose chip times it at 7.142 ns.
LEVEL_PERIOD_VIEWS := func_140=7.142

# Setup checks from scan_en and test_mode in the flow's constraints: cut, or
# timed with the functional input budget
LEVEL_FLOW_TEST_PORTS := cut

# Macro masters and their counts; no other macro may appear
LEVEL_MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist=8 RM_IHPSG13_1P_64x64_c2_bm_bist=2

# Make command of the level, as its generated views name it
LEVEL_MAKE := make

# Released views that the layout must drop in for: the same outline, pins,
# pin order and obstructions
LEVEL_DROPIN_VIEWS := views/release_1_3

# Sign-off flags of the level
LEVEL_SIGNOFF_FLAGS :=

# Timing models: the spare rule of the derivative is reported, not required
LEVEL_VIEW_TIMING_FLAGS :=
