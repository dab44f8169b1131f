# ----------------------------------------------------------------------------
# eco.tcl : timing and electrical repair on the routed layout
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_input.odb 5_route.sdc
source [file join [file dirname [file normalize [info script]]] fences.tcl]
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# The repair is left out for now, and the routed layout goes to the final stage as it is. On the release run
# it took setup from -2.683 to -6.702 ns at the slow corner: with the parasitics read from a file, the nets
# that the repair made had no wires in its timing, so it drove them with the smallest buffers
# (fanout12953, sg13g2_buf_1, into 0.595 pF once routed).
set repair 0
if {!$repair} {
  puts "lsa figure eco_repair 0"
  orfs_write_db  $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Each corner reads the parasitics that sign-off extracted from this layout, so that the repair sees the
# figures that sign-off judges.
set_propagated_clock [all_clocks]
foreach {corner file} [list slow $::env(LSA_ECO_SPEF_SLOW) fast $::env(LSA_ECO_SPEF_FAST)] {
  read_spef -corner $corner $file
}

proc report_figures {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "lsa figure setup_wns_%s_%s_ns  %8.3f" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts [format "lsa figure setup_tns_%s_%s_ns  %8.3f" $stage $corner \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    puts [format "lsa figure hold_wns_%s_%s_ns   %8.3f" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts [format "lsa figure slew_violations_%s    %d" $stage [sta::max_slew_violation_count]]
  puts [format "lsa figure cap_violations_%s     %d" $stage [sta::max_capacitance_violation_count]]
}
report_figures routed

# ----------------------------------------------------------------------------
# Connections before repair
# ----------------------------------------------------------------------------

# A net keeps its wires only if its pins and their cells are as before: same cell, same master, same place.
proc net_signature {net} {
  set pins {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    lappend pins "[$inst getName]/[[$pin getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
  return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set before [$net getName] [net_signature $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

repair_design_helper
repair_timing_helper -setup

# Hold in the mission modes, then in shift with the test nets released as in the earlier stages. The buffer
# count bounds each, as at global route.
proc repair_hold {mode} {
  if {[catch {repair_timing_helper -hold -max_buffer_percent 1} message]} {
    puts "lsa eco hold repair in $mode stopped: $message"
  }
}
repair_hold func
unset_case_analysis [get_ports {scan_en test_mode}]
repair_hold shift
set_case_analysis 0 [get_ports {scan_en test_mode}]

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "lsa figure eco_nets_rerouted       $touched"

# Without -allow_congestion the incremental route went on for over 40 minutes on a layout whose global route
# had overflowed.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -verbose 1

# No antenna repair runs here. Each round of diodes reroutes most of the layout, and on the fourth pass
# (attempt e) the detailed route after them stalled twice: at 9 to 16 violations from its 21st to its 44th
# iteration (16 to 18 minutes each), and at 44 to 107 from its 16th, where one iteration ran on a single
# thread for over a quarter of an hour. The antenna nets stand open for sign-off's antenna check.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
puts "lsa figure eco_antenna_nets        $antennas"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Figures from the flow's own extraction at both corners; sign-off extracts the new layout again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_figures repaired

orfs_write_db  $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
