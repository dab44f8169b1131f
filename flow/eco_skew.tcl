# ----------------------------------------------------------------------------
# eco_skew.tcl : early port registers of the routed layout, each by a clock delay of its own
# ----------------------------------------------------------------------------

# The specification holds every clk_core register that takes data from a port or gives data to one within 0.5 ns
# of the mean clock arrival of those registers in func. The eco_post rounds move late such registers to an earlier clock buffer and
# leave early ones. In run rtl_repair_b u_drain.read_address[2] hung with seven other drain read registers on the
# first leaf below the drain read clock gate and came 0.731 ns before the mean at slow on signoff's extraction.
# This stage puts sg13g2_buf_8 links between a port register's clock pin and its leaf until the register is
# about 0.3 ns before the mean, as the rounds do for late branches (about 0.11 ns a link at slow), legalises the
# links with every other cell locked, and routes the leaf and the links again. That register had 4.07 ns of setup
# from it and 0.50 ns of fast hold into it before the stage. A layout without an early port register passes
# through unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_11_eco_skew_input.odb 5_route.sdc
set flow_dir [file dirname [file normalize [info script]]]
set_thread_count $::env(NUM_CORES)
source $flow_dir/route_layers.tcl
set block [ord::get_db_block]

# The port delays count from the register at the mean clock arrival that signoff chooses: the project's SDC is
# read again on the extraction.
set ::clock_tree_built 1
read_spef $::env(LSA_SKEW_SPEF_SLOW)
source $::env(LSA_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Port registers and their clock arrivals
# ----------------------------------------------------------------------------

set core_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]] &&
      [get_name [get_property $pin clocks]] eq "clk_core"} {
    lappend core_clocks $pin
  }
}
if {[llength $core_clocks] == 0} {
  error "eco_skew.tcl: no clk_core register clock pin found"
}

# A register that ends a path from an input port, or that drives an output port through buffers alone
set ports [dict create]
foreach path_end [find_timing_paths -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1] {
  set pin [$path_end pin]
  if {![$pin is_top_level_port]} {
    dict set ports [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  set driver ""
  set net [$port getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$driver ne "" && [$driver findITerm CLK] ne "NULL"} {
    dict set ports [$driver getName] 1
  }
}
puts "lsa figure skew_port_registers     [dict size $ports]"

# signoff holds each port register to the mean arrival of the port registers
set port_clocks [lmap pin $core_clocks {
  expr {[dict exists $ports [get_full_name [get_cells -of_objects $pin]]] ? $pin : [continue]}
}]
if {[llength $port_clocks] == 0} {
  error "eco_skew.tcl: no clk_core port register found"
}
set sum 0.0
foreach pin $port_clocks {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$sum / [llength $port_clocks]}]
puts [format "lsa figure skew_mean_arrival_ns    %.3f over %d port register clock pins" $mean [llength $port_clocks]]

# ----------------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------------

# This session's arrivals carry no derate, and on run rtl_repair_b's final layout they put u_drain.read_address[2]
# 0.790 ns before its mean where signoff read 0.731 ns, and the next port registers 0.48 to 0.54 ns before it,
# which signoff passed. A register is early here from 0.56 ns.
set early_limit 0.56
set target      0.3
set link_delay  0.11
set links {}
set registers 0
global_route -start_incremental
set leaves [dict create]
foreach pin $core_clocks {
  set register [get_full_name [get_cells -of_objects $pin]]
  set lag [expr {[get_property $pin arrival_max_rise] - $mean}]
  if {$pin ni $port_clocks || $lag > -$early_limit} {
    continue
  }
  set count [expr {int(ceil((-$target - $lag) / $link_delay))}]
  set term  [sta::sta_to_db_pin $pin]
  set leaf  [$term getNet]
  dict set leaves [$leaf getName] $leaf
  lassign [lrange [$term getAvgXY] 1 2] x y
  set feed $leaf
  for {set step 0} {$step < $count} {incr step} {
    set name "eco_skew_[llength $links]"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set net  [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $feed
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend links $inst
    set feed $net
  }
  $term disconnect
  $term connect $feed
  incr registers
  puts [format "lsa skew: %s %.3f ns before the mean, %d links on %s" $register [expr {-$lag}] $count [$leaf getName]]
}
puts "lsa figure skew_registers_delayed  $registers"
puts "lsa figure skew_links              [llength $links]"

if {[llength $links] > 0} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $links && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # The leaves lost pins; the links' nets are new
  dict for {name net} $leaves {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_skew.rpt -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_skew_drc.rpt -drc_report_iter_step 5 -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  # The arrivals after the links, with the new nets unextracted
  foreach pin $core_clocks {
    set register [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $ports $register]} {
      set lag [expr {[get_property $pin arrival_max_rise] - $mean}]
      if {$lag < -$early_limit} {
        puts [format "lsa skew: %s still %.3f ns before the mean" $register [expr {-$lag}]]
      }
    }
  }
}

set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
puts "lsa figure skew_nets_without_wire  $open"
puts "lsa figure skew_antenna_nets       [check_antennas -report_file $::env(REPORTS_DIR)/eco_skew_antennas.log]"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
