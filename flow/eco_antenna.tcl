# ----------------------------------------------------------------------------
# eco_antenna.tcl : the last antenna pins of the routed layout, by a larger gate
# ----------------------------------------------------------------------------

# The eco_post rounds put a diode at each gate pin over the antenna ratio. Where the detailed router joins that
# diode to the net only above the layer that breaks the ratio, the next round's diode fares no better: in run
# rtl_repair_b two pins of the bank select broadcast nets kept the same ratios (211.69 and 222.30 on Metal2)
# from round 4 to round 6 with diodes 9.3 and 1.7 um away. The ratio is the wire's area over the gate area of
# the pin, so this stage gives each gate over the ratio the next size of its own family, whose input has about
# twice the gate area (sg13g2_nand2_1 0.2418 um2, sg13g2_nand2_2 0.4784 um2), legalises it with every other
# cell locked and routes its nets again, incrementally. A layout without such a pin passes through unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_10_eco_antenna_input.odb 5_route.sdc
set flow_dir [file dirname [file normalize [info script]]]
set_thread_count $::env(NUM_CORES)
source $flow_dir/route_layers.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pins over the ratio
# ----------------------------------------------------------------------------

set before [check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna_before.log]
puts "lsa figure antenna_nets_before     $before"

# Gate pins named in check_antennas' report with a layer over the ratio. A report line that names a pin the
# layout does not hold stops the stage.
proc violating_pins {report} {
  set block [ord::get_db_block]
  set names [dict create]
  set channel [open $report r]
  set pin ""
  while {[gets $channel line] >= 0} {
    regexp {^\s+Pin:\s+(\S+)} $line -> pin
    if {[string match *VIOLATED* $line]} {
      if {$pin eq ""} {
        error "eco_antenna.tcl: a VIOLATED line of $report comes before any pin"
      }
      dict set names $pin 1
    }
  }
  close $channel
  set pins {}
  foreach name [dict keys $names] {
    set cut  [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL" || [$inst findITerm [string range $name [expr {$cut + 1}] end]] eq "NULL"} {
      error "eco_antenna.tcl: the antenna report names $name, which the layout does not hold"
    }
    lappend pins [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  }
  return $pins
}

# The smallest larger size of a cell's own family (sg13g2_nand2_2 for sg13g2_nand2_1), or none
proc larger_master {name} {
  if {![regexp {^(.*)_(\d+)$} $name -> family drive]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${family}_(\\d+)\$" [$master getName] -> size] && $size > $drive &&
          [$master getName] ni $::env(DONT_USE_CELLS) && ($best eq "" || $size < $best_size)} {
        set best $master
        set best_size $size
      }
    }
  }
  return $best
}

set pins [violating_pins $::env(REPORTS_DIR)/eco_antenna_before.log]
puts "lsa figure antenna_pins_before     [llength $pins]"

# ----------------------------------------------------------------------------
# Larger gates
# ----------------------------------------------------------------------------

set swapped [dict create]
set unsized 0
if {[llength $pins] > 0} {
  remove_fillers
  global_route -start_incremental
  foreach pin $pins {
    set inst [$pin getInst]
    set name [$inst getName]
    if {[dict exists $swapped $name]} {
      continue
    }
    set master [larger_master [[$inst getMaster] getName]]
    if {$master eq ""} {
      puts "lsa antenna pin [$inst getName]/[[$pin getMTerm] getName]: [[$inst getMaster] getName] has no larger size"
      incr unsized
      continue
    }
    puts "lsa antenna pin [$inst getName]/[[$pin getMTerm] getName] on [[$pin getNet] getName]:\
      [[$inst getMaster] getName] to [$master getName]"
    if {![$inst swapMaster $master]} {
      error "eco_antenna.tcl: $name does not take [$master getName]"
    }
    dict set swapped $name 1
  }

  # Only the larger cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $swapped [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Every net on a larger cell is routed again
  set nets [dict create]
  foreach name [dict keys $swapped] {
    foreach term [[$block findInst $name] getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "lsa figure antenna_nets_rerouted   [dict size $nets]"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_antenna.rpt \
    -allow_congestion
  set_propagated_clock [all_clocks]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_antenna_drc.rpt -drc_report_iter_step 5 -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}
puts "lsa figure antenna_cells_larger    [dict size $swapped]"
puts "lsa figure antenna_pins_unsized    $unsized"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
puts "lsa figure antenna_nets_without_wire $open"
set after [check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna_after.log]
puts "lsa figure antenna_nets_after      $after"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
