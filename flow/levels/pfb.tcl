# Flow settings of the four-tap block pfb

# Macros
set floor_history_master RM_IHPSG13_1P_256x48_c2_bm_bist
set floor_coef_master RM_IHPSG13_1P_64x64_c2_bm_bist

# Outline fixed at the RTL freeze of release 1.0, kept by every release since
set floor_die {1997.76 1247.40}
