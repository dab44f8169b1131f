# ----------------------------------------------------------------------------
# cts_pre.tcl : macro gates set aside, register taps added
# ----------------------------------------------------------------------------

# The tree builder balances every gate against the registers. The gates in front of the macros must instead
# see clk_core early, so they wait on a net of their own until cts_branch.tcl gives them a branch from the root.
set block  [ord::get_db_block]
set branch [odb::dbNet_create $block macro_clock]
set gates  0
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  set drives_macro 0
  foreach pin [[$gated getNet] getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} {
      set drives_macro 1
    }
  }
  if {!$drives_macro} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {[[$clock_pin getNet] getName] ne "clk_core"} {
    error "cts_pre.tcl: macro clock gate [$inst getName] is not fed from clk_core"
  }
  $clock_pin disconnect
  $clock_pin connect $branch
  incr gates
}
if {$gates != 16} {
  error "cts_pre.tcl: found $gates macro clock gates, expected 16"
}
puts "lsa figure macro_clock_gates        $gates"

# ----------------------------------------------------------------------------
# Register taps
# ----------------------------------------------------------------------------

# The tree builder splits the registers of one clock net into equal halves at every level of its H-tree,
# whatever their location. Registers that sit in a few far groups (the ungated clk_core registers at both
# ends of spine S, in spine C and in the north corridor) then share leaf nets that run between the spines.
# Each such net gets one tap buffer for every group of registers within 350 um, so that each group gets a
# compact tree of its own and the taps are balanced against the clock gates.
set dbu        [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster sg13g2_buf_16]
set tap_radius [expr {350 * $dbu}]
set taps       0

proc register_point {pin} {
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    lassign [[$pin getInst] getLocation] x y
  }
  return [list $x $y]
}

set clock_nets [list [[$block findBTerm clk_core] getNet]]
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend clock_nets [$gated getNet]
  }
}
foreach net $clock_nets {
  set registers {}
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {![$pin isOutputSignal] && [$master isSequential] && ![$master isBlock] && [$pin isClocked] &&
        [[$pin getInst] findITerm GCLK] eq "NULL"} {
      lappend registers $pin
    }
  }
  set groups {}
  while {[llength $registers]} {
    lassign [register_point [lindex $registers 0]] seed_x seed_y
    set group {}
    set rest  {}
    foreach pin $registers {
      lassign [register_point $pin] x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $tap_radius} {
        lappend group $pin
      } else {
        lappend rest $pin
      }
    }
    lappend groups $group
    set registers $rest
  }
  if {[llength $groups] < 2} {
    continue
  }
  puts "register clock taps: [$net getName] [lmap group $groups {llength $group}]"
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign [register_point $pin] x y
      incr sum_x $x
      incr sum_y $y
    }
    set tap [odb::dbInst_create $block $tap_master clock_tap_$taps]
    set tap_net [odb::dbNet_create $block clock_tap_net_$taps]
    $tap_net setSigType CLOCK
    foreach pin $group {
      $pin disconnect
      $pin connect $tap_net
    }
    [$tap findITerm A] connect $net
    [$tap findITerm X] connect $tap_net
    $tap setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $tap setPlacementStatus PLACED
    incr taps
  }
}
puts "lsa figure register_clock_taps      $taps"
