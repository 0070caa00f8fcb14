{
  "top": "pfb",
  "files": [
    "rtl/pfb_pkg.sv",
    "rtl/pfb_sync.sv",
    "rtl/pfb_reset_sync.sv",
    "rtl/pfb_clock_gate.sv",
    "rtl/pfb_sram_history.sv",
    "rtl/pfb_sram_coef.sv",
    "rtl/pfb_history.sv",
    "rtl/pfb_coef.sv",
    "rtl/pfb_input.sv",
    "rtl/pfb_mac.sv",
    "rtl/pfb_twiddle_rom.sv",
    "rtl/pfb_fft_delay.sv",
    "rtl/pfb_fft_stage.sv",
    "rtl/pfb_fft_twiddle.sv",
    "rtl/pfb_fft.sv",
    "rtl/pfb_output.sv",
    "rtl/pfb_regs.sv",
    "rtl/pfb_regport.sv",
    "rtl/pfb_passthrough.sv",
    "rtl/pfb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "reg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pfb_tb",
    "files": [
      "tb/pfb_ref_pkg.sv",
      "tb/pfb_ddc_driver.sv",
      "tb/pfb_reg_driver.sv",
      "tb/pfb_pass_check.sv",
      "tb/pfb_model.sv",
      "tb/pfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors_basic.hex",
      "tests/cases/vectors_framing.hex",
      "tests/cases/vectors_full_scale.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=framing",
      "+test=coefficients",
      "+test=core_reset",
      "+test=reg_reset,identity",
      "+test=reset_sweep,read_clear_resets",
      "+test=power_up,coefficient_window",
      "+test=full_scale",
      "+test=registers,read_clear",
      "+test=random +seed=7",
      "+test=vectors"
    ],
    "timescale": "1ns/1ps",
    "seconds": 2
  },
  "spec": "doc/specification.rst",
  "model": "model/pfb_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist u_history.g_bank[0].u_sram.g_macro.u_macro",
    "RM_IHPSG13_1P_256x48_c2_bm_bist u_history.g_bank[1].u_sram.g_macro.u_macro",
    "RM_IHPSG13_1P_256x48_c2_bm_bist u_history.g_bank[2].u_sram.g_macro.u_macro",
    "RM_IHPSG13_1P_256x48_c2_bm_bist u_history.g_bank[3].u_sram.g_macro.u_macro",
    "RM_IHPSG13_1P_256x48_c2_bm_bist u_history.g_bank[4].u_sram.g_macro.u_macro",
    "RM_IHPSG13_1P_256x48_c2_bm_bist u_history.g_bank[5].u_sram.g_macro.u_macro",
    "RM_IHPSG13_1P_256x48_c2_bm_bist u_history.g_bank[6].u_sram.g_macro.u_macro",
    "RM_IHPSG13_1P_256x48_c2_bm_bist u_history.g_bank[7].u_sram.g_macro.u_macro",
    "RM_IHPSG13_1P_64x64_c2_bm_bist u_coef.g_bank[0].u_sram.u_macro",
    "RM_IHPSG13_1P_64x64_c2_bm_bist u_coef.g_bank[1].u_sram.u_macro"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pfb_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
