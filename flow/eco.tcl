# ----------------------------------------------------------------------------
# eco.tcl : timing, electrical and clock repair on the routed layout
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_input.odb 5_route.sdc
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/fences.tcl
source $flow_dir/eco_common.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Each corner reads the parasitics that sign-off extracted from this layout, so that the repair sees the
# figures that sign-off judges. Placement estimates are made first and then overwritten by the files: the
# resizer keeps placement as its source for the nets that it makes or changes. Without that, the release run's
# repair saw no wire on its new nets and drove them with the smallest buffers (setup -2.683 to -6.702 ns).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_extracted
report_figures routed

# ----------------------------------------------------------------------------
# Clock power
# ----------------------------------------------------------------------------

# The tree builder drives every clock net with sg13g2_buf_16, the 127 buffers of its latency balancing on
# clk_core among them, although most drive one or two pins. Ahead of the gates these toggle in every cycle, and
# on the release run they took 7.2 of the 9.9 mW of idle power. Each of them drops to sg13g2_buf_8 where that
# keeps its output slew within 0.10 ns at the slow corner. At these loads sg13g2_buf_8 is within a few ps of
# sg13g2_buf_16, so the arrivals move little (0.02 ns at the gates, 0.10 to 0.12 ns at the registers ahead of
# them, read on the release layout), and its clock pins take half the internal power.
proc always_on_buffers {} {
  set block [ord::get_db_block]
  set nets  [list [$block findNet clk_core]]
  set cells {}
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      set inst   [$pin getInst]
      set master [$inst getMaster]
      if {[[$pin getMTerm] getIoType] ne "INPUT" || [$master isBlock] || [$inst findITerm CLK] ne "NULL"} {
        continue
      }
      set output [$inst findITerm X]
      if {![string match sg13g2_buf_* [$master getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lappend cells [$inst getName]
      lappend nets [$output getNet]
    }
  }
  return $cells
}

set clock_buffers [always_on_buffers]
set downsized 0
foreach name [lreverse $clock_buffers] {
  set cell [get_cells $name]
  if {[get_property $cell ref_name] ne "sg13g2_buf_16"} {
    continue
  }
  replace_cell $cell sg13g2_buf_8
  if {[get_property [get_pins $name/X] slew_max] > 0.10} {
    replace_cell $cell sg13g2_buf_16
  } else {
    incr downsized
  }
}
puts "lsa figure eco_clock_buffers       [llength $clock_buffers]"
puts "lsa figure eco_clock_downsized     $downsized"
report_figures clock_power

# Clock slew
# Routed, a few clock nets came out with wires long enough that their far pins broke the 150 ps limit at the
# typical corner (529 ps at u_lane1.stage5_valid on the release run, behind a sg13g2_buf_16 already). Where the
# far pins stand together, they get a buffer of their own beside them. The bar is 0.15 ns at the slow corner,
# since the typical corner's clock slews read about 0.9 times the slow corner's. Far pins spread wider than
# 100 um are left alone: a first trial buffered those too, at the middle of their spread, and its buffers took
# up to 0.78 ns at the fast corner on the wires to and from them.
proc clock_nets {} {
  set block [ord::get_db_block]
  set nets  [list [$block findNet clk_core] [$block findNet hclk]]
  set found {}
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[[$pin getMTerm] getIoType] ne "INPUT" || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[$inst findITerm GCLK] ne "NULL"} {
        set outputs [list [$inst findITerm GCLK]]
      } elseif {[$inst findITerm CLK] ne "NULL"} {
        continue
      } else {
        set outputs [lsearch -all -inline -not -exact [lmap term [$inst getITerms] {
          expr {[[$term getMTerm] getIoType] eq "OUTPUT" ? $term : ""}}] ""]
      }
      foreach output $outputs {
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}

set dbu [$block getDbUnitsPerMicron]
set slew_buffers 0
set slew_spread 0
foreach net [clock_nets] {
  set far {}
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set pin [get_pins [$term getName]]
    if {[get_property $pin slew_max] <= 0.15} {
      continue
    }
    lappend far $pin
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $far] == 0} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  if {[lindex $xs end] - [lindex $xs 0] > 100 * $dbu || [lindex $ys end] - [lindex $ys 0] > 100 * $dbu} {
    incr slew_spread
    continue
  }
  add_buffer sg13g2_buf_8 clock_far_$slew_buffers clock_far_net_$slew_buffers $far \
    [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  incr slew_buffers
}
puts "lsa figure eco_clock_slew_buffers  $slew_buffers"
puts "lsa figure eco_clock_slew_spread   $slew_spread"
report_figures clock_slew

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The buffers above were made in the database, so the estimates are made again and the files read over them.
estimate_parasitics -placement
read_extracted
remove_fillers

# The spine return nets carried 1.15 to 1.8 times their global-route capacitance once routed, so the nets that
# this repair makes, which it can only estimate from placement, keep the same margin of 40% as at global route.
repair_design -slew_margin 40 -cap_margin 40 -verbose
report_figures electrical

# The electrical repair estimates every net from placement, which read 2.1 ns better than the extracted
# figure on the release run. The files are read again, so that the nets it left alone carry their extracted
# wires. The nets that it cut keep their old wires in the files until they are routed again, which errs on
# the late side.
read_extracted
report_figures extracted
repair_timing_helper -setup -skip_gate_cloning
report_figures setup

# Hold in the mission modes here, and in shift in a session of its own with the shift constraints: with only the
# case analysis released, the release run's repair missed the removal of the reset synchronisers (-0.968 ns) and
# the output hold of ahb_hrdata (-0.115 ns), which only the tester's budgets at every port show.
repair_hold func
report_figures hold

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

orfs_write_db  $::env(RESULTS_DIR)/5_4_eco_func.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
file copy -force constraints/lsa_shift.sdc $::env(RESULTS_DIR)/5_4_eco_shift.sdc
