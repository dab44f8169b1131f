# ----------------------------------------------------------------------------
# eco_common.tcl : procedures of the ECO sessions
# ----------------------------------------------------------------------------

proc read_extracted {} {
  foreach {corner file} [list slow $::env(LSA_ECO_SPEF_SLOW) fast $::env(LSA_ECO_SPEF_FAST)] {
    read_spef -corner $corner $file
  }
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

# Buffers go in by database edits, since insert_buffer stops with EST-0104 once the parasitics come from files.
proc add_buffer {master name net_name load_pins x y} {
  set block [ord::get_db_block]
  set loads [lmap pin $load_pins {sta::sta_to_db_pin $pin}]
  set input [[lindex $loads 0] getNet]
  set net   [odb::dbNet_create $block $net_name]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Reset pins that miss removal get delay cells on their own nets first, as scan inputs do at global route. On the
# release run the reset synchroniser's second stage missed removal by 0.968 ns in shift, where rst_core_n
# reaches it directly while its clock comes late. A delay cell gives at least 0.2 ns at the fast corner.
proc delay_reset_pins {} {
  set count 0
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 \
                      -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {[get_property $pin lib_pin_name] ne "RESET_B"} {
      continue
    }
    set cells [expr {int(ceil((0.1 - [sta::time_sta_ui [$path_end slack]]) / 0.2))}]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    for {set index 0} {$index < $cells} {incr index} {
      add_buffer sg13g2_dlygate4sd3_1 reset_delay_$::reset_delays reset_delay_net_$::reset_delays [list $pin] $x $y
      incr ::reset_delays
    }
    incr count
  }
  if {$count > 0} {
    estimate_parasitics -placement
    read_extracted
  }
  return $count
}

# The buffer count bounds hold repair, as at global route.
proc repair_hold {mode} {
  if {[catch {repair_timing_helper -hold -max_buffer_percent 1} message]} {
    puts "lsa eco hold repair in $mode stopped: $message"
  }
}
