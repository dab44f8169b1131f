name,figure,value
lsa,bench_cmd_pending_cycles,4
lsa,bench_ctrl_reach_cycles,9
lsa,bench_frame_cycles,256
lsa,bench_step2_frame_cycles,512
lsa,bench_sustained_from_ns,7237
lsa,bench_sustained_to_ns,92580
lsa,bench_throttled_frame_cycles,256
lsa,cell_area_um2,676871
lsa,core_area_um2,5.58576e+06
lsa,die_area_um2,5.68845e+06
lsa,excepted_endpoints,884
lsa,exceptions,11
lsa,hold_slack_ns,-1.71292
lsa,max_delays_ns,26.094
lsa,period_ns,8.547
lsa,power_mw,47.3766
lsa,setup_slack_ns,-3.46808
lsa,synth_cells,28847
lsa,timed_endpoints,40113
lsa,wire_length_um,5.93763e+06
