# Flow settings of the three-tap derivative pfb_t3

# Macros
set floor_history_master RM_IHPSG13_1P_256x32_c2_bm_bist
set floor_coef_master RM_IHPSG13_1P_64x64_c2_bm_bist

# Outline: computed by the floorplan from the netlist until the RTL freeze
set floor_die {}
