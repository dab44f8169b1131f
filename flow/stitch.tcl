# ----------------------------------------------------------------------------
# stitch.tcl : scan chains stitched by placement
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place_unstitched.odb 3_place_unstitched.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count 8
set band_height [expr {round(40.0 * $dbu)}]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    lappend flops $inst
  }
}
if {[llength $flops] < $chain_count} {
  error "stitch.tcl: found [llength $flops] scan flops"
}

# Every flop must shift on a rising clk_core edge, so no chain needs a lockup latch. Before the tree is built
# each clock pin is driven by the clock port, a clock gate or the test clock mux, never an inverter.
set clock_drivers {sg13g2_slgcp_1 sg13g2_mux2_2}
foreach inst $flops {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_sdfrbpq_* $master]} {
    error "stitch.tcl: [$inst getName] is a $master, not a rising-edge scan flop"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {[llength [$clock_net getBTerms]] > 0} {
    continue
  }
  set driver [$clock_net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $clock_drivers} {
    error "stitch.tcl: clock of [$inst getName] comes from neither the port, a clock gate nor the clock mux"
  }
}

# Synchroniser flops never end a chain, so that no chain starts or ends on their first stage. Nor do bank
# slice flops: the scan ports stay timed in the mission modes, which makes a chain's ends port registers, and
# the bank slices' clocks, two gates deep at the far spines, arrived up to 1.1 ns after the mean on the first
# pass.
proc unfit_end {inst} {
  return [regexp {(^|\.)(u_rst_[a-z]+|u_[a-z_]*sync)\.|^g_bank\\?\[} [$inst getName]]
}

# ----------------------------------------------------------------------------
# Serpentine order
# ----------------------------------------------------------------------------

# Bands of 40 um are walked east and west in turn from the south edge, where the test ports are.
set core_bottom [[$block getCoreArea] yMin]
set keyed {}
foreach inst $flops {
  set box  [$inst getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  set band [expr {($y - $core_bottom) / $band_height}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend keyed [list $band $along $inst]
}
# lsort is stable, so the second sort keeps the order along each band.
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]
set order [lmap item $keyed {lindex $item 2}]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Lengths differ by one flop at most: the first chains take the remainder.
set total  [llength $order]
set length [expr {$total / $chain_count}]
set extra  [expr {$total % $chain_count}]
set chains {}
set start  0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size  [expr {$length + ($chain < $extra ? 1 : 0)}]
  set flops_in_chain [lrange $order $start [expr {$start + $size - 1}]]
  incr start $size

  # Move the nearest fit flop to each end that an unfit one holds.
  for {set end 0} {$end < 2} {incr end} {
    set last [expr {[llength $flops_in_chain] - 1}]
    set index [expr {$end ? $last : 0}]
    set step  [expr {$end ? -1 : 1}]
    set other $index
    while {[unfit_end [lindex $flops_in_chain $other]]} {
      incr other $step
    }
    if {$other != $index} {
      set moved [lindex $flops_in_chain $other]
      set flops_in_chain [lreplace $flops_in_chain $other $other]
      if {$end} {
        lappend flops_in_chain $moved
      } else {
        set flops_in_chain [linsert $flops_in_chain 0 $moved]
      }
    }
  }
  lappend chains $flops_in_chain
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The flops join the scan_en net behind its input buffer, and repair_design below builds their tree.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] == 1} {
  set buffer [[lindex $enable_loads 0] getInst]
  if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    set enable_net [[$buffer findITerm X] getNet]
  }
}
foreach inst $flops {
  set pin [$inst findITerm SCE]
  $pin disconnect
  $pin connect $enable_net
}

# ----------------------------------------------------------------------------
# Scan data
# ----------------------------------------------------------------------------

proc output_net {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set chain 0
foreach flops_in_chain $chains {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous $in_net
  foreach inst $flops_in_chain {
    set pin [$inst findITerm SCD]
    $pin disconnect
    $pin connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties scan_out low. The tie cell goes, and a buffer beside the last flop drives the port, so the
  # last flop's functional net keeps its own load.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach pin [$out_net getITerms] {
    odb::dbInst_destroy [$pin getInst]
  }
  set last   [lindex $flops_in_chain end]
  set driver [odb::dbInst_create $block $buffer_master "scan_out_driver_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm X] connect $out_net
  $driver setLocation {*}[$last getLocation]
  $driver setPlacementStatus PLACED
  incr chain
}

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------

# As in placement, the test nets are released from case analysis in this session only, so that scan_en gets
# its buffer tree. The SDC written below is the one read above.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design_helper

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/lsa_chains.rpt w]
set order_file [open $::env(REPORTS_DIR)/lsa_chains.tsv w]
puts $report [format "%-6s %7s  %-44s %s" chain length "first flop" "last flop"]
set chain 0
foreach flops_in_chain $chains {
  puts $report [format "%-6d %7d  %-44s %s" $chain [llength $flops_in_chain] \
                  [[lindex $flops_in_chain 0] getName] [[lindex $flops_in_chain end] getName]]
  set position 0
  foreach inst $flops_in_chain {
    puts $order_file "$chain\t$position\t[$inst getName]"
    incr position
  }
  incr chain
}
close $report
close $order_file

set lengths [lmap flops_in_chain $chains {llength $flops_in_chain}]
puts "lsa figure scan_chains               $chain_count"
puts "lsa figure scan_flops_stitched       $total"
puts "lsa figure scan_chain_length_min     [tcl::mathfunc::min {*}$lengths]"
puts "lsa figure scan_chain_length_max     [tcl::mathfunc::max {*}$lengths]"

orfs_write_db $::env(RESULTS_DIR)/3_place.odb
file copy -force $::env(RESULTS_DIR)/3_place_unstitched.sdc $::env(RESULTS_DIR)/3_place.sdc
