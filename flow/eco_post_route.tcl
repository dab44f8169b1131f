# ----------------------------------------------------------------------------
# eco_post_route.tcl : the changed nets of the routed ECO routed again
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_8_eco_post_repaired.odb 5_route.sdc
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/fences.tcl
set_thread_count $::env(NUM_CORES)
source $flow_dir/route_layers.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

set channel [open $::env(RESULTS_DIR)/5_8_eco_post_nets.txt r]
set names [split [string trim [read $channel]] "\n"]
close $channel
set removed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_post_route.tcl: changed net $name is not in the layout"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "lsa figure post_wires_removed      $removed"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# A fresh global route gives every net a guide, new nets among them. The detailed router keeps the wires that
# nets still have and routes the others.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_post.rpt -congestion_iterations 40 \
  -congestion_report_iter_step 10 -verbose -allow_congestion
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_post_drc.rpt -drc_report_iter_step 5 -verbose 1

# ----------------------------------------------------------------------------
# Checks, fill
# ----------------------------------------------------------------------------

set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
puts "lsa figure post_nets_without_wire  $open"
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_post_antennas.log]
puts "lsa figure post_antenna_nets       $antennas"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
