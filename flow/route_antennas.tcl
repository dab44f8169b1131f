# ----------------------------------------------------------------------------
# route_antennas.tcl : antenna repair on the global route
# ----------------------------------------------------------------------------

# This runs in a session of its own on the written global route. In the session that had just routed, the
# incremental route of antenna repair did not end in 45 minutes through overflow. Loaded afresh, the same
# repair took about a minute.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 5_1_grt.odb 5_1_grt.sdc
source [file join [file dirname [file normalize [info script]]] fences.tcl]
set_thread_count $::env(NUM_CORES)
source [file dirname [file normalize [info script]]]/route_layers.tcl

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]

proc report_figures { stage } {
  estimate_parasitics -global_routing
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "lsa figure setup_wns_%s_%s_ns  %8.3f" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts [format "lsa figure hold_wns_%s_%s_ns   %8.3f" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts [format "lsa figure slew_violations_%s  %d" $stage [sta::max_slew_violation_count]]
}

report_figures loaded

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A margin of 20% on the ratio leaves room for the detailed router's longer wires.
set start_time [clock seconds]
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
repair_antennas -iterations 5 -ratio_margin 20 -allow_congestion
check_placement -verbose
set violations [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_repaired.log]
puts "lsa figure grt_antenna_nets        $violations"
puts "lsa figure grt_antenna_minutes     [expr {([clock seconds] - $start_time) / 60}]"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

report_figures antennas

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db  $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
