# ----------------------------------------------------------------------------
# cts_post.tcl : early macro branch, constraints and repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set macro_offset   1.1
set offset_margin  0.15

# ----------------------------------------------------------------------------
# Macro branch
# ----------------------------------------------------------------------------

# Three buffers, one for each spine's group of macro gates, hang on a root buffer beside the clk_core pin.
# The gates then see the clock after about three buffers, where the registers are behind the full tree.
set branch [$block findNet macro_clock]
set gates  [lmap pin [$branch getITerms] {$pin getInst}]
set root_net [[$block findBTerm clk_core] getNet]

proc add_buffer {name master input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net  [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set core    [$block getCoreArea]
set root    [add_buffer macro_clock_root sg13g2_buf_16 $root_net [$pin_box xMin] [expr {[$core yMax] - 20 * $dbu}]]
set trunk   [[$root findITerm X] getNet]

# Gates are grouped by spine: a gap of over 150 um in y starts a new group.
set by_height [lsort -integer -index 0 [lmap gate $gates {list [lindex [$gate getLocation] 1] $gate}]]
set groups {}
set group  {}
set last_y ""
foreach item $by_height {
  lassign $item y gate
  if {$last_y ne "" && $y - $last_y > 150 * $dbu} {
    lappend groups $group
    set group {}
  }
  lappend group $gate
  set last_y $y
}
lappend groups $group

set index 0
foreach group $groups {
  set x 0
  set y 0
  foreach gate $group {
    lassign [$gate getLocation] gate_x gate_y
    incr x $gate_x
    incr y $gate_y
  }
  set count  [llength $group]
  set buffer [add_buffer macro_clock_spine_$index sg13g2_buf_16 $trunk [expr {$x / $count}] [expr {$y / $count}]]
  set spine  [[$buffer findITerm X] getNet]
  foreach gate $group {
    set pin [$gate findITerm CLK]
    $pin disconnect
    $pin connect $spine
  }
  puts "macro clock spine $index: $count gates"
  incr index
}
odb::dbNet_destroy $branch

# Long spine wires get repeaters.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 500

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# The placed SDC carries the planned macro offset as latency on the macro pins. It is removed before the
# constraints are read again, because a pin latency would hide the built branch.
set macros      [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]
set macro_pins  [get_pins -of_objects $macros -filter "lib_pin_name =~ *CLK"]
set gate_pins   [get_pins -of_objects [get_cells [lmap gate $gates {$gate getName}]] -filter "lib_pin_name == CLK"]
unset_clock_latency [concat $macro_pins $gate_pins]

set ::clock_tree_built 1
source $::env(LSA_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro offset
# ----------------------------------------------------------------------------

# The offset is the mean register arrival less the macro clock arrival, both at the slow corner, which gives
# the latest arrivals in this session. Delay cells go in front of the root buffer while the smallest offset
# is above its target by more than the margin.
proc register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]] &&
        [get_name [get_property $pin clocks]] eq "clk_core"} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc smallest_offset {macro_clock_pins} {
  set mean [register_mean]
  set smallest 1e9
  foreach pin $macro_clock_pins {
    set smallest [expr {min($smallest, $mean - [get_property $pin arrival_max_rise])}]
  }
  return $smallest
}

set macro_a_clock [get_pins -of_objects $macros -filter "lib_pin_name == A_CLK"]
set offset [smallest_offset $macro_a_clock]
puts [format "macro clock offset before delay: %.3f ns" $offset]
set delays 0
while {$offset > $macro_offset + $offset_margin && $delays < 12} {
  set driver_net [[$root findITerm A] getNet]
  lassign [$root getLocation] x y
  set delay [add_buffer macro_clock_delay_$delays sg13g2_dlygate4sd3_1 $driver_net $x $y]
  [$root findITerm A] disconnect
  [$root findITerm A] connect [[$delay findITerm X] getNet]
  incr delays
  estimate_parasitics -placement
  set offset [smallest_offset $macro_a_clock]
  puts [format "macro clock offset with %d delay cells: %.3f ns" $delays $offset]
}
puts [format "lsa figure macro_offset_cts_slow_ns    %.3f" $offset]
puts "lsa figure macro_delay_cells        $delays"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

repair_timing_helper

# Shift paths need hold repair too. With scan_en and test_mode released, the scan data inputs are timed and
# the hclk domain is clocked through the test clock mux as in shift mode.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing_helper -hold
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "lsa figure setup_wns_cts_%s_ns      %.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts [format "lsa figure setup_tns_cts_%s_ns      %.3f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  puts [format "lsa figure hold_wns_cts_%s_ns       %.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
