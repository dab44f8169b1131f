name,figure,value
lsa,bench_cmd_pending_cycles,4
lsa,bench_ctrl_reach_cycles,9
lsa,bench_frame_cycles,256
lsa,bench_step2_frame_cycles,512
lsa,bench_sustained_from_ns,7228
lsa,bench_sustained_to_ns,92572
lsa,bench_throttled_frame_cycles,256
lsa,cell_area_um2,743860
lsa,core_area_um2,5.58576e+06
lsa,die_area_um2,5.68845e+06
lsa,excepted_endpoints,790
lsa,exceptions,11
lsa,hold_slack_ns,0.049783
lsa,max_delays_ns,26.094
lsa,period_ns,8.547
lsa,power_mw,47.6736
lsa,setup_slack_ns,0.091454
lsa,synth_cells,29237
lsa,timed_endpoints,41415
lsa,wire_length_um,6.29642e+06
