name,figure,value
pfb,bench_channels_per_cycle,1
pfb,bench_cycles,15568
pfb,bench_latency_cycles,21
pfb,bench_passthrough_cycles,2
pfb,bench_sustained_end_ns,110044
pfb,bench_sustained_start_ns,51544
pfb,cell_area_um2,706299
pfb,core_area_um2,2.42318e+06
pfb,die_area_um2,2.49201e+06
pfb,excepted_endpoints,312
pfb,exceptions,8
pfb,hold_slack_ns,0.095988
pfb,max_delays_ns,7.142
pfb,period_ns,7.142
pfb,power_mw,60.6168
pfb,setup_slack_ns,0.469247
pfb,synth_cells,32061
pfb,timed_endpoints,23972
pfb,wire_length_um,2.49657e+06
pfb_eco_1_3,bench_channels_per_cycle,1
pfb_eco_1_3,bench_cycles,15568
pfb_eco_1_3,bench_latency_cycles,21
pfb_eco_1_3,bench_passthrough_cycles,2
pfb_eco_1_3,bench_sustained_end_ns,110044
pfb_eco_1_3,bench_sustained_start_ns,51544
pfb_eco_1_3,cell_area_um2,706299
pfb_eco_1_3,core_area_um2,2.42318e+06
pfb_eco_1_3,die_area_um2,2.49201e+06
pfb_eco_1_3,excepted_endpoints,312
pfb_eco_1_3,exceptions,8
pfb_eco_1_3,hold_slack_ns,0.096002
pfb_eco_1_3,max_delays_ns,7.142
pfb_eco_1_3,period_ns,7.142
pfb_eco_1_3,power_mw,60.627
pfb_eco_1_3,setup_slack_ns,0.267846
pfb_eco_1_3,synth_cells,32081
pfb_eco_1_3,timed_endpoints,23977
pfb_eco_1_3,wire_length_um,2.49997e+06
