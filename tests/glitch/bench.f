../../tb/pfb_ref_pkg.sv
../../tb/pfb_ddc_driver.sv
../../tb/pfb_reg_driver.sv
../../tb/pfb_pass_check.sv
../../tb/pfb_model.sv
../../tb/pfb_tb.sv
