# ----------------------------------------------------------------------------
# eco_detail.tcl : antennas and detailed route of the repaired layout
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco_repaired.odb 5_route.sdc
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/fences.tcl
set_thread_count $::env(NUM_CORES)
source $flow_dir/route_layers.tcl
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# As in the global route stage, in a session of its own and with a margin of 20% on the ratio.
check_antennas -report_file $::env(REPORTS_DIR)/eco_grt_antennas.log
repair_antennas -iterations 5 -ratio_margin 20 -allow_congestion
check_placement -verbose
set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_grt_antennas_repaired.log]
puts "lsa figure eco_grt_antenna_nets    $violations"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -drc_report_iter_step 5 -verbose 1
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
puts "lsa figure eco_antenna_nets        $antennas"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db  $::env(RESULTS_DIR)/5_route.odb
