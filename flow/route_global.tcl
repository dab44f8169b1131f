# ----------------------------------------------------------------------------
# route_global.tcl : global routing and repair on its parasitics
# ----------------------------------------------------------------------------

# This replaces the flow's global_route.tcl, whose power recovery ends in an incremental route that stops on
# any overflow before the database is written.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source [file join [file dirname [file normalize [info script]]] fences.tcl]
set_thread_count $::env(NUM_CORES)
set flow_dir [file dirname [file normalize [info script]]]

proc grt_overflow { stage } {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set total 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] != "ROUTING" || [$layer getRoutingLevel] < 2 } {
      continue
    }
    set excess 0
    for { set i 0 } { $i < $columns } { incr i } {
      for { set j 0 } { $j < $rows } { incr j } {
        set over [expr { [$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j] }]
        if { $over > 0 } {
          set excess [expr { $excess + $over }]
        }
      }
    }
    if { $excess > 0 } {
      puts [format "lsa figure grt_overflow_%s_%-10s %.0f" $stage [$layer getName] $excess]
    }
    set total [expr { $total + $excess }]
  }
  return [expr { round($total) }]
}

proc report_figures { stage } {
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

proc incremental_placement { report } {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/$report
}

# ----------------------------------------------------------------------------
# Layers and capacity
# ----------------------------------------------------------------------------

source $flow_dir/route_layers.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set start_time [clock seconds]
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -congestion_iterations 40 \
  -congestion_report_iter_step 10 -verbose -allow_congestion
set overflow [grt_overflow routed]
puts "lsa figure grt_overflow_routed     $overflow"
puts "lsa figure grt_minutes_routed      [expr {([clock seconds] - $start_time) / 60}]"

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -global_routing
report_figures grt

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

repair_design_helper
incremental_placement congestion_repair_design.rpt

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_timing_helper -setup

# Setup repair can string long chains of rebuffer cells on a side path and then fail on it. Chains of four
# and more are removed. remove_buffers with no names strips every buffer, the clock tree too, so it is
# called only with a list that is not empty.
set chained {}
foreach buffer [get_cells -quiet rebuffer*] {
  set input [lindex [get_pins -of_objects $buffer -filter "direction == input"] 0]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if { $driver != "" && [string match rebuffer* [get_full_name [get_cells -of_objects $driver]]] } {
    continue
  }
  set chain [list $buffer]
  while { 1 } {
    set output [get_pins -of_objects [lindex $chain end] -filter "direction == output"]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if { [llength $loads] != 1 } {
      break
    }
    set next [get_cells -of_objects $loads]
    if { ![string match rebuffer* [get_full_name $next]] } {
      break
    }
    lappend chain $next
  }
  if { [llength $chain] >= 4 } {
    foreach cell $chain {
      lappend chained [get_full_name $cell]
    }
  }
}
puts "lsa figure rebuffer_chain_cells    [llength $chained]"
if { [llength $chained] > 0 } {
  remove_buffers {*}$chained
  estimate_parasitics -global_routing
  report_figures unchained
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# The endpoints that missed hold by more than 0.3 ns on the first pass were port registers and scan inputs
# whose clocks came late: the pass-through at the die edges and the hclk registers in shift. Both now have
# branches of their own at the mean (cts_branch.tcl), and every endpoint is repaired. Their count is still
# reported, since such a miss points at the tree rather than at a missing delay.
set deep [llength [find_timing_paths -path_delay min -slack_max -0.3 -group_path_count 100000 -endpoint_path_count 1]]
puts "lsa figure hold_deep_endpoints     $deep"

# Scan inputs that miss hold by more than 0.2 ns get delay cells on their own nets first. Such an input is fed
# by its neighbour in the chain, which the stitch picks by place and which may hang from another gated branch,
# and hold repair cycled on these inputs on the fourth pass (-0.424 ns after 770 iterations). A delay cell
# gives at least 0.2 ns at the fast corner.
set scan_delays 0
foreach path_end [find_timing_paths -path_delay min -slack_max -0.2 -group_path_count 100000 \
                    -endpoint_path_count 1] {
  set pin [$path_end pin]
  if {[get_property $pin lib_pin_name] ne "SCD"} {
    continue
  }
  set cells [expr {int(ceil((0.1 - [sta::time_sta_ui [$path_end slack]]) / 0.2))}]
  for {set index 0} {$index < $cells} {incr index} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name scan_hold_$scan_delays \
      -net_name scan_hold_net_$scan_delays
    incr scan_delays
  }
}
puts "lsa figure scan_hold_delay_cells   $scan_delays"

# Neither -max_passes nor -max_iterations bounds hold repair in this OpenROAD (a probe on the tree database
# ran 5,060 iterations with either set low); the buffer count does, and stops it with RSZ-0060.
proc repair_hold {mode} {
  if {[catch {repair_timing_helper -hold -max_buffer_percent 3} message]} {
    puts "lsa hold repair in $mode stopped: $message"
    puts "lsa figure hold_repair_bounded_$mode 1"
  } else {
    puts "lsa figure hold_repair_bounded_$mode 0"
  }
}
repair_hold func

# Shift paths get hold repair as well, with scan_en and test_mode released as after the tree.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_hold shift
set_case_analysis 0 [get_ports {scan_en test_mode}]

incremental_placement congestion_repair_timing.rpt

estimate_parasitics -global_routing
set overflow [grt_overflow repaired]
puts "lsa figure grt_overflow_repaired   $overflow"
puts "lsa figure grt_minutes_repaired    [expr {([clock seconds] - $start_time) / 60}]"
report_figures repaired

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Antennas are repaired by route_antennas.tcl in a session of its own, because the incremental route of
# the repair did not end in 45 minutes when it followed global routing in this session.
set violations [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_unrepaired.log]
puts "lsa figure grt_antenna_nets_unrepaired $violations"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $::env(REPORTS_DIR)/lsa_grt_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $::env(REPORTS_DIR)/lsa_grt_hold_paths.rpt

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db  $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
