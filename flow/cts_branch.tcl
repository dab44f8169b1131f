# ----------------------------------------------------------------------------
# cts_branch.tcl : early clock branch of the macros
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
source [file join [file dirname [file normalize [info script]]] fences.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Branch
# ----------------------------------------------------------------------------

# A root buffer beside the clk_core pin drives the macro clock gates that cts_pre.tcl set aside, and the tree
# builder gives them a tree of their own. It runs here, in a session of its own, because a second run in the
# session of the main tree stops with CTS-0065.
set branch   [$block findNet macro_clock]
set root_net [[$block findBTerm clk_core] getNet]
set pin_box  [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set core     [$block getCoreArea]

proc add_buffer {name master input_net output_net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set root [add_buffer macro_clock_root sg13g2_buf_16 $root_net $branch [$pin_box xMin] [expr {[$core yMax] - 20 * $dbu}]]
clock_tree_synthesis -clk_nets macro_clock {*}$::env(CTS_ARGS)

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# The placed SDC carries the planned macro offset as latency on the macro pins and their gates. It goes before
# the constraints are read again, since a pin latency would hide the built branch.
set macros     [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]
set macro_pins [get_pins -of_objects $macros -filter "lib_pin_name =~ *CLK"]
set gate_pins  [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $macro_pins] \
                  -filter "direction == output"]] -filter "lib_pin_name == CLK"]
unset_clock_latency -clock [get_clocks clk_core] [concat $macro_pins $gate_pins]

set ::clock_tree_built 1
source $::env(LSA_SDC)

# ----------------------------------------------------------------------------
# Offset
# ----------------------------------------------------------------------------

# The offset is the mean register arrival less the macro clock arrival, read at the slow corner, whose
# arrivals are the latest in this session. Buffers go in front of the root buffer while the mean offset is
# above its target and the smallest stays clear of the 0.8 ns floor. Buffers rather than delay cells keep the
# offset in step with the tree at the fast corner.
set macro_offset  1.05
set offset_floor  0.95
set macro_clocks  [get_pins -of_objects $macros -filter "lib_pin_name == A_CLK"]

proc offsets {macro_clocks} {
  estimate_parasitics -placement
  set sum   0.0
  set count 0
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]] &&
        [get_name [get_property $pin clocks]] eq "clk_core"} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  set mean [expr {$sum / $count}]
  set values [lmap pin $macro_clocks {expr {$mean - [get_property $pin arrival_max_rise]}}]
  set smallest [tcl::mathfunc::min {*}$values]
  set average  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "register mean %.3f ns, macro offset %.3f to %.3f ns, mean %.3f ns" \
          $mean $smallest [tcl::mathfunc::max {*}$values] $average]
  return [list $smallest $average]
}

lassign [offsets $macro_clocks] smallest average
set delays 0
while {$average > $macro_offset && $smallest > $offset_floor && $delays < 16} {
  set input_net [[$root findITerm A] getNet]
  set net       [odb::dbNet_create $block macro_clock_tap_$delays]
  lassign [$root getLocation] x y
  [$root findITerm A] disconnect
  add_buffer macro_clock_delay_$delays sg13g2_buf_1 $input_net $net $x $y
  [$root findITerm A] connect $net
  incr delays
  lassign [offsets $macro_clocks] smallest average
}
puts [format "lsa figure macro_offset_min_branch_slow_ns  %.3f" $smallest]
puts [format "lsa figure macro_offset_mean_branch_slow_ns %.3f" $average]
puts "lsa figure macro_delay_buffers      $delays"

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

orfs_write_db  $::env(RESULTS_DIR)/4_2_cts_branch.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_2_cts_branch.sdc
