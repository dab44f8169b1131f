# ----------------------------------------------------------------------------
# eco_route.tcl : repair of the ECO on its fresh global route
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_grt.odb 5_route.sdc
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/fences.tcl
source $flow_dir/eco_common.tcl
set_thread_count $::env(NUM_CORES)
source $flow_dir/route_layers.tcl
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc incremental_placement {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/$report
}

estimate_parasitics -global_routing
report_figures global_route

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The same margin of 40% on slew and capacitance as at the global route stage, for the spine return nets that
# carry more once routed.
repair_design -slew_margin 40 -cap_margin 40 -verbose
incremental_placement congestion_eco_design.rpt
estimate_parasitics -global_routing
repair_timing_helper -setup -skip_gate_cloning
report_figures setup

# Hold in the mission modes, then with the test nets released as at the global route stage. The bound is that
# stage's as well.
proc repair_route_hold {mode} {
  if {[catch {repair_timing_helper -hold -max_buffer_percent 3} message]} {
    puts "lsa eco hold repair in $mode stopped: $message"
  }
}
repair_route_hold func
unset_case_analysis [get_ports {scan_en test_mode}]
repair_route_hold shift
set_case_analysis 0 [get_ports {scan_en test_mode}]
incremental_placement congestion_eco_timing.rpt

estimate_parasitics -global_routing
report_figures repaired

orfs_write_db $::env(RESULTS_DIR)/5_6_eco_repaired.odb
