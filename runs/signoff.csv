name,figure,value
pfb,bench_channels_per_cycle,1
pfb,bench_cycles,16605
pfb,bench_latency_cycles,21
pfb,bench_passthrough_cycles,2
pfb,bench_sustained_end_ns,102706
pfb,bench_sustained_start_ns,51513
pfb,cell_area_um2,733560
pfb,core_area_um2,1.93996e+06
pfb,die_area_um2,1.99983e+06
pfb,excepted_endpoints,18831
pfb,exceptions,8
pfb,hold_slack_ns,0.100879
pfb,max_delays_ns,47.142
pfb,period_ns,6.25
pfb,power_mw,71.1355
pfb,setup_slack_ns,0.275958
pfb,synth_cells,32716
pfb,timed_endpoints,30858
pfb,wire_length_um,2.57438e+06
pfb_t3,bench_channels_per_cycle,1
pfb_t3,bench_cycles,15568
pfb_t3,bench_latency_cycles,21
pfb_t3,bench_passthrough_cycles,2
pfb_t3,bench_sustained_end_ns,110044
pfb_t3,bench_sustained_start_ns,51544
pfb_t3,cell_area_um2,660070
pfb_t3,core_area_um2,2.06315e+06
pfb_t3,die_area_um2,2.12669e+06
pfb_t3,excepted_endpoints,18111
pfb_t3,exceptions,8
pfb_t3,hold_slack_ns,0.096812
pfb_t3,max_delays_ns,47.142
pfb_t3,period_ns,7.142
pfb_t3,power_mw,55.7749
pfb_t3,setup_slack_ns,0.302698
pfb_t3,synth_cells,30375
pfb_t3,timed_endpoints,29338
pfb_t3,wire_length_um,2.14191e+06
