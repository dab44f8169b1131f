run,rtl_commit,stage,fifo_depth,cells,cells_no_buf,cell_area_um2,util_pct,setup_wns_slow_ns,setup_tns_slow_ns,hold_wns_slow_ns,hold_wns_fast_ns,overflow,drc,record
synth_fifo16,pre-c2b9235,synthesis,16,20271,17776,329511,49.94,,,,,,,first_synthesis.rst
place_fifo24_a,c5617da,global placement,24,30824,19247,502719,52.92,-0.595,-0.829,0.289,0.089,,,placement_bist_broadcast.rst
place_fifo24_b,ccfdb1e,global placement,24,30938,17775,506190,52.98,0.906,0.000,0.286,0.088,,,placement_bist_broadcast.rst
place_spines,741605a,global placement and trial global route,24,35720,20069,530028,52.66,0.283,0.000,0.296,0.091,6,,placement_congestion.rst
cts_first,741605a,clock tree and global route,24,,,,,-0.479,-2.2,0.072,0.060,421,,backend_first_pass.rst
grt_third,741605a,global route (Metal2 0.55),24,,,,,-1.553,-6.319,-1.019,-1.063,59,,backend_first_pass.rst
route_first,741605a,detailed route (12 iterations) and GDS,24,39426,,639219,54.63,-3.048,-57.893,-1.098,-0.977,59,4116,backend_first_pass.rst
place_second,fc9dc90,global placement and trial global route (5acfdaa; 8 threads),24,36076,20721,534018,52.56,-0.048,-0.112,0.285,0.082,43,,second_pass_setup.rst
cts_grouped,fc9dc90,clock tree by register groups and global route (5acfdaa; 8 threads),24,,,,,-0.881,-4.349,0.064,0.060,4273,,second_pass_setup.rst
cts_second,fc9dc90,clock tree of the first pass's scripts (ff869f1; 4 threads),24,,,,,-0.057,-0.058,0.077,0.060,,,second_pass_setup.rst
grt_second,fc9dc90,global route and setup repair (ff869f1; 4 threads),24,,,,,-1.012,-5.845,-1.530,-1.604,1825,,second_pass_setup.rst
grt_83fcf68,fc9dc90,global route and setup repair (clean checkout 83fcf68; 8 threads; stopped in hold repair),24,,,,,-1.012,-5.845,-1.530,-1.604,1825,,fifo_fence.rst
place_fence,fc9dc90,global placement with the FIFO fence (trial of 3b5092f; 6 threads),24,36117,20721,533675,52.55,-0.003,-0.016,0.289,0.086,,,fifo_fence.rst
cts_fence,fc9dc90,clock tree with the FIFO fence (trial of 3b5092f; 6 threads),24,,,,,-0.037,-0.037,0.073,0.060,,,fifo_fence.rst
grt_fence,fc9dc90,global route with the FIFO fence before repair (trial of 3b5092f; 6 threads),24,,,,,-5.252,-1219.012,-0.688,-0.828,37,,fifo_fence.rst
place_third,fc9dc90,global placement (make signoff; clean checkout c435fc0; 8 threads),24,36117,20721,533675,52.55,-0.003,-0.016,0.289,0.086,,,third_pass.rst
grt_third_pass,fc9dc90,global route with repair and antennas (125a1f0; 8 threads),24,,,,,-1.698,,-0.629,-0.866,236,,third_pass.rst
route_third,fc9dc90,detailed route (six iterations; 86f6278) GDS and whole signoff,24,42704,26388,676871,55.11,-3.468,-1244,-0.613,-0.508,236,2327,third_pass.rst
cts_trial_port_branch,fc9dc90,clock tree on the third pass's placement with the pass-through branch and test clock (trial of 38b5d41; 4 threads),24,,,,,0.031,0.000,0.069,0.060,,,fourth_pass.rst
eco_third,fc9dc90,ECO stage on the third pass's routed layout (trial of b2c78fc; 4 threads): detailed route 39249 to 0 before antenna repair,24,,,,,-3.468,-1282.553,-0.746,-0.558,,0,fourth_pass.rst
place_fourth_a,913a80b,global placement (make signoff; clean checkout 38b5d41; 8 threads),24,36406,20988,546679,52.78,-0.012,-0.012,0.289,0.089,,,fourth_pass.rst
cts_fourth_a,913a80b,clock tree (f98f5ac; 8 threads),24,,,,,0.020,0.000,0.091,0.060,,,fourth_pass.rst
grt_fourth_a,913a80b,global route and setup repair (f98f5ac; 8 threads; stopped in cycling hold repair),24,,,,,-0.256,-312.8,-2.143,-1.730,42,,fourth_pass.rst
place_fourth,ff3de03,global placement (make signoff; clean checkout 2a51210; 8 threads),24,36489,21069,546200,52.77,-0.050,-0.124,0.287,0.088,,,fourth_pass.rst
cts_fourth_b,ff3de03,clock tree with slew repair on every level (3b90d67; 8 threads; stopped),24,,,,,-4.094,-3815.395,0.060,-0.414,,,fourth_pass.rst
cts_fourth_c,ff3de03,clock tree with gate buffers before the tree (06f9fc0; 8 threads; stopped),24,,,,,-1.255,-283.188,0.065,0.055,,,fourth_pass.rst
cts_fourth_d,ff3de03,clock tree with gate buffers after the tree (e858757; 8 threads),24,,,,,0.018,0.000,0.077,0.060,,,fourth_pass.rst
grt_fourth_d,ff3de03,global route with repair (e858757; 8 threads; stopped in cycling hold repair),24,,,,,0.050,,-0.424,,63,,fourth_pass.rst
grt_fourth_e,ff3de03,global route with repair and scan-input delay cells (f5479fd; 8 threads),24,,,,,-0.554,-2.116,0.125,-0.196,245,,fourth_pass.rst
grt_fourth_g,ff3de03,global route with 40% electrical margin and a second repair round then a fresh route (scratch from f5479fd; 7 threads; stopped),24,,,,,-2.474,-152.852,-1.531,-1.869,20,,fourth_pass.rst
route_fourth_e,ff3de03,detailed route of attempt e extracted by sign-off (f5479fd; 8 threads; ROUTE_WITH_OVERFLOW=1),24,,,,,-2.683,-210.846,0.009,-0.189,,2,release_1_0.rst
release_1_0,ff3de03,final layout and whole sign-off (f5479fd to the route; bb66627 from the ECO stage; 8 threads; ROUTE_WITH_OVERFLOW=1),24,41867,,688755,55.33,-2.683,-210.9,,-0.189,,4,release_1_0.rst
eco_trial_c,ff3de03,ECO trial c: repair on sign-off's extraction and an incremental route of the changed nets (scratch variant of the release checkout; 8 threads; 1296 nets open),24,,,,,-0.691,-11.09,,-0.103,,19273,fifth_pass.rst
eco_e_grt,ff3de03,ECO run e: repair on sign-off's extraction then a fresh global route (5ec77e0; 8 threads),24,,,,,-1.954,-28.228,-0.432,-0.636,164,,fifth_pass.rst
eco_g_grt,ff3de03,ECO run g: repair again on the fresh global route with delay cells on scan and reset inputs (ab6a5b8; 8 threads; detailed route not finished in the session),24,,,,,-0.085,-0.122,-0.037,-0.047,164,,fifth_pass.rst
fifth_pass_eco,ff3de03,final layout of the ECO on release 1.0 and whole sign-off without its DRC (f5479fd to the route; ab6a5b8 from the ECO; 8 threads; ROUTE_WITH_OVERFLOW=1),24,43785,,719335,55.87,-2.373,-151.7,,-0.107,164,,fifth_pass.rst
post_eco_a,ff3de03,post-route ECO round on the fifth pass layout with the fresh global route's guides alone and whole sign-off (76823db for eco_post; 8 threads; ROUTE_WITH_OVERFLOW=1),24,44142,,724709,55.97,-5.392,-1946,-0.247,-0.562,,0,post_route_eco.rst
post_eco_b,ff3de03,post-route ECO round with the changed nets' own guides given back and whole sign-off (c9a5faf for eco_post; 8 threads; ROUTE_WITH_OVERFLOW=1),24,44149,,724778,55.97,-3.840,-947.8,0.176,-0.009,,0,post_route_eco.rst
post_eco_c,ff3de03,second post-route ECO round on the layout of post_eco_b (round scripts of 2e4cbaf as a scratch run; 7 threads) and whole sign-off on its final layout (8 threads),24,44251,,727055,56.01,-1.344,-138.2,0.210,0.006,,0,post_route_eco.rst
post_eco_d,ff3de03,third post-route ECO round on the route of post_eco_c with rebuffer chains removed and port buffers (scratch run of the round scripts of the commit after it; 7 threads); slack electrical clocks antenna and routing checks alone on the route,24,,,,,-1.174,-29.31,0.216,0.009,,,post_route_eco.rst
post_eco_e,ff3de03,fourth post-route ECO round on the route of post_eco_d with twins of slow clock leaves on their drivers' input nets (scratch run of a version of the round scripts of 56cecfc with twins in place of repeaters that was not committed; 8 threads; failed trial); slack electrical clocks antenna and routing checks alone on the route,24,,,,,-0.670,-6.692,-0.819,-0.809,,,post_route_eco.rst
post_eco_f,ff3de03,fourth post-route ECO round on the route of post_eco_d with the raised wire estimate and clock leaf repeaters (scratch run of the round scripts of 56cecfc; 8 threads); slack electrical clocks antenna and routing checks alone on the route,24,,,,,-0.251,-0.451,0.227,0.060,,,post_route_eco.rst
post_eco_g,ff3de03,fifth post-route ECO round on the route of post_eco_f (scratch run of the round scripts of b9919ec; 8 threads); slack electrical clocks antenna and routing checks alone on the route,24,,,,,-0.247,-0.883,0.228,0.061,,,post_route_eco.rst
post_eco_h,ff3de03,sixth post-route ECO round on the route of post_eco_g (scratch run of the round scripts of d1258d7; 8 threads) and whole sign-off on its final layout (make signoff at d1258d7 with eco_post marked done; 8 threads),24,44438,,731000,56.08,-0.041,-0.136,0.249,0.061,,0,post_route_eco.rst
post_eco_j,ff3de03,seventh post-route ECO round on the route of post_eco_h (scratch run of the round scripts of 6ef1aa3; 8 threads); slack electrical clocks antenna and routing checks alone on the route,24,,,,,-0.062,-0.465,0.233,0.060,,,post_route_eco.rst
post_eco_k,ff3de03,eighth post-route ECO round on the route of post_eco_j (scratch run of the round scripts of 6ef1aa3; 8 threads) and whole sign-off on its final layout (make signoff at 937bdd8 with eco_post marked done; 8 threads),24,44458,,731426,56.09,-0.047,-0.222,0.233,0.064,,0,post_route_eco.rst
place_rtl_repair,5f793d5,global placement (make signoff; clean build of 5f793d5; 8 threads),24,36555,21143,547909,52.80,-0.135,-0.135,0.286,0.086,,,rtl_repair.rst
cts_rtl_repair,5f793d5,clock tree (make signoff; 8 threads),24,,,,,-0.194,-0.348,0.072,0.060,,,rtl_repair.rst
grt_rtl_repair_a,5f793d5,global route with clock nets on Metal2 to TopMetal1 before repair (make signoff; 8 threads; stopped in hold repair at -0.627 ns after 940 iterations),24,,,,,-2.471,-135.767,-1.716,-2.198,97,,rtl_repair.rst
grt_trial_clock_layers,5f793d5,global route of the same clock tree with clock nets on Metal4 to TopMetal1 before repair (scratch session; 6 threads),24,,,,,-2.623,-85.569,-0.665,-0.801,133,,rtl_repair.rst
grt_rtl_repair_b,5f793d5,global route with clock nets on Metal4 to TopMetal1 and repair (e1b242c; make signoff; 8 threads),24,,,,,-1.013,-2.322,0.196,-0.054,305,,rtl_repair.rst
route_rtl_repair_b,5f793d5,detailed route of run b extracted by sign-off (make signoff; 8 threads; ROUTE_WITH_OVERFLOW=1),24,,,,,-3.725,-181.3,-0.216,-0.331,,0,rtl_repair.rst
eco_rtl_repair_b,5f793d5,ECO stage on the route of run b: repair on signoff's extraction then a fresh global route (make signoff; 8 threads); figures of the repair session,24,,,,,-0.842,-1.304,0.140,0.061,,,rtl_repair.rst
eco_route_rtl_repair_b,5f793d5,eco_route stage of run b: repair on the fresh global route and a new detailed route (make signoff; 8 threads); figures of the repair session and the route,24,,,,,-0.128,-0.327,0.205,-0.169,,15,rtl_repair.rst
eco_post_1_rtl_repair_b,5f793d5,first eco_post round on the eco_route of run b (31ee505 for eco_post; make signoff; 8 threads); figures of the round 2 session on its extraction,24,,,,,0.008,0.000,0.181,-0.008,,0,rtl_repair.rst
eco_post_1_rtl_repair_b_guard,5f793d5,first eco_post round on the eco_route of run b with guard diodes and diode fanout kept from repair_design (5d0d5ba for eco_post; make signoff; 8 threads); figures of the round 2 session on its extraction,24,,,,,-0.044,-0.044,0.174,-0.049,,0,rtl_repair.rst
eco_post_2_rtl_repair_b_guard,5f793d5,second eco_post round of the same chain (5d0d5ba); figures of the round 3 session on its extraction before that session stopped,24,,,,,0.048,0.000,0.176,-0.002,,0,rtl_repair.rst
eco_post_rtl_repair_b,5f793d5,eight eco_post rounds on the eco_route of run b (d1d5f90 for eco_post; make signoff; 8 threads); figures of the round 8 session on the extraction of round 7's route,24,,,,,0.091,0.000,0.176,0.062,,0,rtl_repair.rst
rtl_repair_b,5f793d5,eco_antenna (06bad7a) on round 8's route and final; whole sign-off on the final layout (make signoff at 47cc103; 8 threads): SIGNOFF FAIL on clocks (port skew 0.731 ns; 1 register) with the antenna and slack pending rows unused,24,44098,,725789,55.99,0.091,0.000,0.177,0.050,,0,rtl_repair.rst
rtl_repair_b_skew,5f793d5,eco_skew (af5719f) on the eco_antenna result (5 clock links on u_drain.read_address[2]) and final; whole sign-off (make signoff at 7ffcbe4; 8 threads): SIGNOFF PASS,24,44103,,725907,55.99,0.091,0.000,0.177,0.050,,0,rtl_repair.rst
