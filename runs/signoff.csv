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
