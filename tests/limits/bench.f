../../tb/pfb_ref_pkg.sv
../../tb/pfb_ddc_driver.sv
../../tb/pfb_reg_driver.sv
../../tb/pfb_model.sv
pfb_limits_tb.sv
