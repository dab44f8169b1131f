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

# Scan and reset inputs that still miss hold get delay cells on their own nets, as at the global route stage.
# On the first run of this stage, hold repair stopped at -0.351 ns on such pins (g_bank[5].u_bank.check_local
# SCD) with 381 endpoints found and one buffer kept. A delay cell gives at least 0.2 ns at the fast corner.
set hold_delays 0
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set pin [$path_end pin]
  if {[get_property $pin lib_pin_name] ni {SCD RESET_B}} {
    continue
  }
  set cells [expr {int(ceil((0.06 - [sta::time_sta_ui [$path_end slack]]) / 0.2))}]
  for {set index 0} {$index < $cells} {incr index} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name eco_hold_$hold_delays \
      -net_name eco_hold_net_$hold_delays
    incr hold_delays
  }
}
puts "lsa figure eco_hold_delay_cells    $hold_delays"
repair_route_hold shift_again
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_route_hold func_again
incremental_placement congestion_eco_timing.rpt

estimate_parasitics -global_routing
report_figures repaired

orfs_write_db $::env(RESULTS_DIR)/5_6_eco_repaired.odb
