# ----------------------------------------------------------------------------
# route_global.tcl : global routing, antenna repair and figures
# ----------------------------------------------------------------------------

# This replaces the flow's global_route.tcl, whose power recovery ends in an incremental route that stops on
# any overflow before the database is written.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Layers and capacity
# ----------------------------------------------------------------------------

set_routing_layers -signal Metal2-TopMetal1

# Metal2 and Metal3 carry most pin access, and the detailed router slows down when they are crowded, so
# global routing leaves them more room. Metal2 keeps 45% rather than 35%, because the vertical crossings at
# the macro pin edges of spine C overflowed with 35%. Metal4 and TopMetal1 carry no cell pins, so they keep
# all but 5%.
set_global_routing_layer_adjustment Metal2    0.55
set_global_routing_layer_adjustment Metal3    0.50
set_global_routing_layer_adjustment Metal4    0.05
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.05

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -congestion_iterations 40 \
  -congestion_report_iter_step 10 -verbose -allow_congestion

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Antenna repair waits for detailed routing. Here its incremental global route of 751 nets through the
# remaining overflow was still running after 45 minutes. The check below records what detailed routing must
# repair.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "lsa figure setup_wns_grt_%s_ns      %.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts [format "lsa figure setup_tns_grt_%s_ns      %.3f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  puts [format "lsa figure hold_wns_grt_%s_ns       %.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $::env(REPORTS_DIR)/lsa_grt_paths.rpt

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db  $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
