# ----------------------------------------------------------------------------
# cts_repair.tcl : timing repair on the built clock tree
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_2_cts_branch.odb 4_2_cts_branch.sdc
source [file join [file dirname [file normalize [info script]]] fences.tcl]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing_helper

# Shift paths need hold repair as well. With scan_en and test_mode released, the scan data inputs are timed
# and the hclk domain is clocked through the test clock mux, as in shift mode.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing_helper -hold
set_case_analysis 0 [get_ports {scan_en test_mode}]

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "lsa figure setup_wns_cts_%s_ns      %.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts [format "lsa figure setup_tns_cts_%s_ns      %.3f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  puts [format "lsa figure hold_wns_cts_%s_ns       %.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

orfs_write_db  $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
