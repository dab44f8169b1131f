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
set tech  [[ord::get_db] getTech]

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
# nets still have and routes the others. Given the fresh guides alone, the changed nets of the first run of this
# stage went round the finished wires (a clock net from 1,249 to 3,246 um, 7.06 ns of slew on a spine N net).
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_post.rpt -congestion_iterations 40 \
  -congestion_report_iter_step 10 -verbose -allow_congestion

# The changed nets get their own routes back beside the fresh ones
set channel [open $::env(RESULTS_DIR)/5_8_eco_post_guides.txt r]
set restored 0
while {[gets $channel line] >= 0} {
  lassign $line name layer via_layer x_min y_min x_max y_max congested term
  set guide [odb::dbGuide_create [$block findNet $name] [$tech findLayer $layer] [$tech findLayer $via_layer] \
    [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
  $guide setIsConnectedToTerm $term
  incr restored
}
close $channel
puts "lsa figure post_guides_restored    $restored"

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
