# ----------------------------------------------------------------------------
# cts_branch.tcl : early clock branch of the macros
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
source [file join [file dirname [file normalize [info script]]] fences.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

# Root buffers beside the clk_core pin drive the two nets that cts_pre.tcl set aside, and the tree builder
# gives each a tree of its own. It runs here, in a session of its own, because a second run in the session of
# the main tree stops with CTS-0065.
set root_net [[$block findBTerm clk_core] getNet]
set pin_box  [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set core     [$block getCoreArea]
set root_x   [$pin_box xMin]
set root_y   [expr {[$core yMax] - 20 * $dbu}]

proc add_buffer {name master input_net output_net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

add_buffer macro_clock_root sg13g2_buf_16 $root_net [$block findNet macro_clock] $root_x $root_y
add_buffer test_clock_root sg13g2_buf_16 $root_net [$block findNet test_clock] $root_x \
  [expr {$root_y - 8 * $dbu}]
clock_tree_synthesis -clk_nets {macro_clock test_clock} {*}$::env(CTS_ARGS)

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# The placed SDC carries the planned macro offset as latency on the macro pins and their gates. It goes before
# the constraints are read again, since a pin latency would hide the built branch. The gates are found by name:
# found as the drivers of the macro clock nets they were missed once a buffer stood between, and the branch
# was then timed as ideal.
set macros     [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]
set macro_pins [get_pins -of_objects $macros -filter "lib_pin_name =~ *CLK"]
set gate_pins  [get_pins -of_objects [get_cells *.u_macro_gate.u_cell] -filter "lib_pin_name == CLK"]
if {[llength $gate_pins] != 16} {
  error "cts_branch.tcl: found [llength $gate_pins] macro clock gates, expected 16"
}
unset_clock_latency -clock [get_clocks clk_core] [concat $macro_pins $gate_pins]

set ::clock_tree_built 1
source $::env(LSA_SDC)

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# The limit is 150 ps at the typical corner. Clock slews there came out 0.9 times the slow corner's on the
# tree of this pass (176 against 196 ps at the pixel input registers), and routing adds to them, so the bar is
# 130 ps at the slow corner. The branches are tuned below with these buffers in place.
source [file join [file dirname [file normalize [info script]]] clock_slew.tcl]
lsa_buffer_gate_outputs 30.0
lsa_repair_clock_slew 0.13

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Every figure is read at the slow corner, whose arrivals are the latest in this session.
set macro_clocks [get_pins -of_objects $macros -filter "lib_pin_name == A_CLK"]
set core_clocks  {}
set port_clocks  {}
set hclk_clocks  {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set clock [get_name [get_property $pin clocks]]
  if {$clock eq "clk_core"} {
    lappend core_clocks $pin
    if {[string match u_raw.* [get_full_name [get_cells -of_objects $pin]]]} {
      lappend port_clocks $pin
    }
  } elseif {$clock eq "hclk"} {
    lappend hclk_clocks $pin
  }
}

if {[llength $port_clocks] != 258 || [llength $hclk_clocks] == 0 || [llength $core_clocks] == 0} {
  error "cts_branch.tcl: [llength $core_clocks] clk_core, [llength $port_clocks] port branch and\
         [llength $hclk_clocks] hclk register clock pins"
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set delay_count {}

# Buffers go in front of a branch's root to delay it. Buffers rather than delay cells keep each branch in step
# with the tree at the fast corner.
proc delay_branch {name count} {
  set block [ord::get_db_block]
  set root  [$block findInst ${name}_root]
  for {set index 0} {$index < $count} {incr index} {
    set delays [expr {[dict exists $::delay_count $name] ? [dict get $::delay_count $name] : 0}]
    dict set ::delay_count $name [expr {$delays + 1}]
    set input_net [[$root findITerm A] getNet]
    set net       [odb::dbNet_create $block ${name}_tap_$delays]
    lassign [$root getLocation] x y
    [$root findITerm A] disconnect
    # Side by side in the root's row, so that legalisation moves them little
    set step [expr {round(4.32 * [$block getDbUnitsPerMicron])}]
    add_buffer ${name}_delay_$delays sg13g2_buf_1 $input_net $net [expr {$x - ($delays + 1) * $step}] $y
    [$root findITerm A] connect $net
  }
}

# The newest buffer stands right in front of the root.
proc undelay_branch {name} {
  set block  [ord::get_db_block]
  set root   [$block findInst ${name}_root]
  set delays [dict get $::delay_count $name]
  set newest [$block findInst ${name}_delay_[expr {$delays - 1}]]
  set input_net  [[$newest findITerm A] getNet]
  set output_net [[$newest findITerm X] getNet]
  [$root findITerm A] disconnect
  odb::dbInst_destroy $newest
  odb::dbNet_destroy $output_net
  [$root findITerm A] connect $input_net
  dict set ::delay_count $name [expr {$delays - 1}]
}

# ----------------------------------------------------------------------------
# Macro offset
# ----------------------------------------------------------------------------

# The offset is the mean register arrival less the macro clock arrival. Buffers go in while the mean offset
# is above its target and the smallest stays clear of its floor.
# The targets are lower than the routed ones: on the first pass the routed offsets came out 1.28 times the
# tree's estimate (mean 1.153 to 1.477 ns) and the least 1.5 times (0.829 to 1.243 ns).
set macro_offset  0.85
set offset_floor  0.65

proc macro_offsets {} {
  estimate_parasitics -placement
  set mean   [mean_arrival $::core_clocks]
  set values [lmap pin $::macro_clocks {expr {$mean - [get_property $pin arrival_max_rise]}}]
  set smallest [tcl::mathfunc::min {*}$values]
  set average  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "register mean %.3f ns, macro offset %.3f to %.3f ns, mean %.3f ns" \
          $mean $smallest [tcl::mathfunc::max {*}$values] $average]
  return [list $smallest $average]
}

lassign [macro_offsets] smallest average
set delays 0
while {$average > $macro_offset && $smallest > $offset_floor && $delays < 24} {
  delay_branch macro_clock 1
  incr delays
  lassign [macro_offsets] smallest average
}
# Legalisation spreads the delay buffers and lengthens the branch, so the offset is read again after it, and
# buffers come out while the mean is more than 0.1 ns under its target.
proc legalise {} {
  set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
}
legalise
lassign [macro_offsets] smallest average
while {$average < $macro_offset - 0.1 && $delays > 0} {
  undelay_branch macro_clock
  incr delays -1
  legalise
  lassign [macro_offsets] smallest average
}
puts [format "lsa figure macro_offset_min_branch_slow_ns  %.3f" $smallest]
puts [format "lsa figure macro_offset_mean_branch_slow_ns %.3f" $average]
puts "lsa figure macro_delay_buffers      $delays"

# ----------------------------------------------------------------------------
# Port branch at the mean
# ----------------------------------------------------------------------------

# The branch is early, so buffers go in until its mean arrival is within 50 ps of the register mean. The first
# buffer measures the step, and the rest go in together before the last few are counted one by one.
proc port_lag {} {
  estimate_parasitics -placement
  set lag [expr {[mean_arrival $::core_clocks] - [mean_arrival $::port_clocks]}]
  puts [format "port branch %.3f ns ahead of the register mean" $lag]
  return $lag
}

proc close_lag {name lag_proc limit} {
  set lag   [$lag_proc]
  set added 0
  if {$lag > 0.05} {
    delay_branch $name 1
    incr added
    set next [$lag_proc]
    set step [expr {max(0.02, $lag - $next)}]
    set lag  $next
    set bulk [expr {int(($lag - 0.05) / $step) - 1}]
    if {$bulk > 0} {
      delay_branch $name [expr {min($bulk, $limit - $added)}]
      incr added [expr {min($bulk, $limit - $added)}]
      set lag [$lag_proc]
    }
  }
  while {$lag > 0.05 && $added < $limit} {
    delay_branch $name 1
    incr added
    set lag [$lag_proc]
  }
  return [list $lag $added]
}

lassign [close_lag port_clock port_lag 60] lag added
puts [format "lsa figure port_branch_lag_slow_ns  %.3f" $lag]
puts "lsa figure port_delay_buffers       $added"

# ----------------------------------------------------------------------------
# Test clock at the mean in shift
# ----------------------------------------------------------------------------

# With test_mode and scan_en at 1 the hclk registers take clk_core through the mux. Buffers go in front of the
# test clock root until their mean arrival is within 50 ps of the other registers' mean.
proc test_lag {} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  estimate_parasitics -placement
  set lag [expr {[mean_arrival $::core_clocks] - [mean_arrival $::hclk_clocks]}]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  puts [format "hclk registers %.3f ns ahead of the register mean in shift" $lag]
  return $lag
}

lassign [close_lag test_clock test_lag 60] lag added
puts [format "lsa figure test_clock_lag_shift_slow_ns %.3f" $lag]
puts "lsa figure test_delay_buffers       $added"

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

orfs_write_db  $::env(RESULTS_DIR)/4_2_cts_branch.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_2_cts_branch.sdc
