# ----------------------------------------------------------------------------
# eco_shift.tcl : shift-mode hold repair and the ECO's route
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_4_eco_func.odb 5_4_eco_shift.sdc
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/fences.tcl
source $flow_dir/eco_common.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_extracted
report_figures shift

# ----------------------------------------------------------------------------
# Hold in shift
# ----------------------------------------------------------------------------

set reset_delays 0
delay_reset_pins
puts "lsa figure eco_reset_delay_cells   $reset_delays"
repair_hold shift
report_figures shift_hold

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The repaired netlist is routed again from a fresh global route, with every signal wire removed. On the first
# trial the routes of only the changed nets (8,115 of them, through an incremental global route) left 1,296 nets
# open and 19,273 minimum-area markers for sign-off's routing check, although the router read no violation.
set removed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "lsa figure eco_wires_removed       $removed"

source $flow_dir/route_layers.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt -congestion_iterations 40 \
  -congestion_report_iter_step 10 -verbose -allow_congestion
estimate_parasitics -global_routing
report_figures global_route

orfs_write_db $::env(RESULTS_DIR)/5_5_eco_grt.odb
