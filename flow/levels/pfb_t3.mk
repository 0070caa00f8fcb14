# Three-tap derivative pfb_t3

TOP := pfb_t3
LEVEL_FOLDER := /pfb_t3
LEVEL_DEFINES := PFB_TAPS=3 PFB_T3
LEVEL_DESIGN := design_t3.json

# Macro masters and their counts; no other macro may appear
LEVEL_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist=8 RM_IHPSG13_1P_64x64_c2_bm_bist=2
