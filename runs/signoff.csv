name,figure,value
pfb,bench_channels_per_cycle,1
pfb,bench_cycles,16605
pfb,bench_latency_cycles,21
pfb,bench_passthrough_cycles,2
pfb,bench_sustained_end_ns,102706
pfb,bench_sustained_start_ns,51513
pfb,cell_area_um2,734275
pfb,core_area_um2,1.93996e+06
pfb,die_area_um2,1.99983e+06
pfb,excepted_endpoints,312
pfb,exceptions,8
pfb,hold_slack_ns,0.096414
pfb,max_delays_ns,7.142
pfb,period_ns,6.25
pfb,power_mw,71.3804
pfb,setup_slack_ns,0.311059
pfb,synth_cells,32775
pfb,timed_endpoints,23977
pfb,wire_length_um,2.62469e+06
pfb_t3,bench_channels_per_cycle,1
pfb_t3,bench_cycles,15568
pfb_t3,bench_latency_cycles,21
pfb_t3,bench_passthrough_cycles,2
pfb_t3,bench_sustained_end_ns,110044
pfb_t3,bench_sustained_start_ns,51544
pfb_t3,cell_area_um2,662789
pfb_t3,core_area_um2,2.06315e+06
pfb_t3,die_area_um2,2.12669e+06
pfb_t3,excepted_endpoints,312
pfb_t3,exceptions,8
pfb_t3,hold_slack_ns,0.100976
pfb_t3,max_delays_ns,7.142
pfb_t3,period_ns,7.142
pfb_t3,power_mw,55.8205
pfb_t3,setup_slack_ns,0.353575
pfb_t3,synth_cells,30243
pfb_t3,timed_endpoints,22857
pfb_t3,wire_length_um,2.17838e+06
