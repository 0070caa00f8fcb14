pfb_fourstate_tb.sv
