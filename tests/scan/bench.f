pfb_scan_tb.sv
