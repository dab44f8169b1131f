# ----------------------------------------------------------------------------
# cts_nets.tcl : clock net fanout, reach and slew repair
# ----------------------------------------------------------------------------

# The tree builder puts no repeater on a leaf net, however far it reaches, and a net that crosses a macro row
# pair reads about 3.5 times its estimated capacitance once routed. Every clock net that still reaches more
# than one repeater step from its driver (the macro branch towards the corner macros, gated trees whose
# registers are spread along a spine, the clk_core input) gets a chain of repeaters to each far group of
# loads. A net with more loads than the kit's fanout limit of 8 is split.
set clock_block     [ord::get_db_block]
set clock_dbu       [$clock_block getDbUnitsPerMicron]
set clock_buffer    [[ord::get_db] findMaster sg13g2_buf_16]
set repeater_step   300.0
set group_radius    120.0
set fanout_limit    8
set clock_repeaters 0

# Macro outlines with their halo, where no repeater can be placed
set macro_boxes {}
foreach inst [$clock_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($clock_dbu) - 10}] [expr {[$box yMin] / double($clock_dbu) - 10}] \
                              [expr {[$box xMax] / double($clock_dbu) + 10}] [expr {[$box yMax] / double($clock_dbu) + 10}]]
  }
}
set core_box [$clock_block getCoreArea]
set core_limits [list [expr {[$core_box xMin] / double($clock_dbu) + 5}] [expr {[$core_box yMin] / double($clock_dbu) + 5}] \
                      [expr {[$core_box xMax] / double($clock_dbu) - 5}] [expr {[$core_box yMax] / double($clock_dbu) - 5}]]

proc clock_free_point {x y} {
  lassign $::core_limits x0 y0 x1 y1
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
    return 0
  }
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      return 0
    }
  }
  return 1
}

# Location of a pin in microns, for instance pins and ports alike
proc clock_pin_point {pin} {
  if {[string match *dbBTerm* $pin]} {
    set box [[lindex [$pin getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::clock_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::clock_dbu}]]
  }
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    lassign [[$pin getInst] getLocation] x y
  }
  return [list [expr {$x / double($::clock_dbu)}] [expr {$y / double($::clock_dbu)}]]
}

proc clock_driver_point {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [clock_pin_point $pin]
    }
  }
  foreach pin [$net getBTerms] {
    return [clock_pin_point $pin]
  }
  return {}
}

# A buffer at (x y) that takes over the given loads of the net and is driven by it
proc clock_split {net loads x y} {
  set name  clock_repeater_$::clock_repeaters
  set inst  [odb::dbInst_create $::clock_block $::clock_buffer $name]
  set output [odb::dbNet_create $::clock_block clock_repeater_net_$::clock_repeaters]
  $output setSigType CLOCK
  incr ::clock_repeaters
  foreach pin $loads {
    $pin disconnect
    $pin connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x * $::clock_dbu)}] [expr {round($y * $::clock_dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Chain of repeaters from the driver of the net to a group of its loads. Each stage goes at most one step
# along an L-shaped path, horizontal first, and stands clear of the macros; a macro row pair is crossed in one
# longer stage.
proc clock_chain {net loads tx ty} {
  lassign [clock_driver_point $net] x y
  set path {}
  set horizontal [expr {abs($tx - $x)}]
  set total [expr {$horizontal + abs($ty - $y)}]
  for {set along 10.0} {$along < $total - 20.0} {set along [expr {$along + 10.0}]} {
    if {$along <= $horizontal} {
      set px [expr {$x + ($tx > $x ? $along : -$along)}]
      set py $y
    } else {
      set px $tx
      set py [expr {$y + ($ty > $y ? 1 : -1) * ($along - $horizontal)}]
    }
    lappend path [list $along $px $py [clock_free_point $px $py]]
  }
  set position 0.0
  set stages {}
  while {$total - $position > $::repeater_step} {
    set chosen {}
    foreach point $path {
      lassign $point along px py free
      if {$along <= $position || !$free} {
        continue
      }
      if {$along - $position <= $::repeater_step || $chosen eq ""} {
        set chosen $point
      }
      if {$along - $position > $::repeater_step} {
        break
      }
    }
    if {$chosen eq ""} {
      break
    }
    lappend stages $chosen
    set position [lindex $chosen 0]
  }

  # The last stage takes the loads and each earlier stage drives the next, so the chain is built from the
  # load end back towards the driver.
  set targets $loads
  foreach stage [lreverse $stages] {
    lassign $stage along px py
    set inst [clock_split $net $targets $px $py]
    set targets [list [$inst findITerm A]]
  }
  return [llength $stages]
}

# Groups of loads that lie within one radius of the group's first load
proc clock_groups {loads} {
  set groups {}
  set left $loads
  while {[llength $left]} {
    set seed [lindex $left 0]
    lassign [clock_pin_point $seed] sx sy
    set group {}
    set rest {}
    foreach pin $left {
      lassign [clock_pin_point $pin] px py
      if {abs($px - $sx) + abs($py - $sy) <= $::group_radius} {
        lappend group $pin
      } else {
        lappend rest $pin
      }
    }
    lappend groups $group
    set left $rest
  }
  return $groups
}

proc clock_centre {pins} {
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    lassign [clock_pin_point $pin] px py
    set sx [expr {$sx + $px}]
    set sy [expr {$sy + $py}]
  }
  return [list [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]]
}

proc clock_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      lappend loads $pin
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Gate outputs
# ----------------------------------------------------------------------------

# A clock gate or the clock mux drives its branch with a single-strength output. Where that branch starts
# at a macro (two large clock pins) or at a buffer more than 40 um away, a buffer beside the gate takes the
# load, so that the macro clock pins and the branch roots keep a short edge.
set gate_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set gate_buffers 0
foreach inst [$clock_block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_slgcp_* $master] && ![string match sg13g2_mux2_* $master]} {
    continue
  }
  set output [$inst findITerm [expr {[string match sg13g2_slgcp_* $master] ? "GCLK" : "X"}]]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  lassign [clock_pin_point $output] gx gy
  set needs_buffer 0
  foreach pin [clock_loads $net] {
    lassign [clock_pin_point $pin] px py
    if {[[[$pin getInst] getMaster] isBlock] || abs($px - $gx) + abs($py - $gy) > 40.0} {
      set needs_buffer 1
    }
  }
  if {$needs_buffer} {
    set saved $clock_buffer
    set clock_buffer $gate_buffer
    clock_split $net [clock_loads $net] $gx $gy
    set clock_buffer $saved
    incr gate_buffers
  }
}
puts "lsa figure clock_gate_buffers       $gate_buffers"

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

set clock_nets {}
foreach net [$clock_block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
set chained_groups 0
foreach net $clock_nets {
  set driver [clock_driver_point $net]
  if {$driver eq ""} {
    continue
  }
  lassign $driver dx dy
  foreach group [clock_groups [clock_loads $net]] {
    lassign [clock_centre $group] gx gy
    if {abs($gx - $dx) + abs($gy - $dy) > $repeater_step} {
      if {[clock_chain $net $group $gx $gy]} {
        incr chained_groups
      }
    }
  }
}
puts "lsa figure clock_chained_groups     $chained_groups"

# ----------------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------------

set clock_nets {}
foreach net [$clock_block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
set split_nets 0
foreach net $clock_nets {
  set loads [clock_loads $net]
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  set sorted [lsort -command {apply {{a b} {
    lassign [clock_pin_point $a] ax ay
    lassign [clock_pin_point $b] bx by
    expr {($ax + $ay) < ($bx + $by) ? -1 : 1}
  }}} $loads]
  set parts [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
  set size  [expr {int(ceil([llength $loads] / double($parts)))}]
  for {set start 0} {$start < [llength $sorted]} {incr start $size} {
    set part [lrange $sorted $start [expr {$start + $size - 1}]]
    lassign [clock_centre $part] cx cy
    clock_split $net $part $cx $cy
  }
  incr split_nets
}
puts "lsa figure clock_split_nets         $split_nets"
puts "lsa figure clock_repeaters          $clock_repeaters"
