# ----------------------------------------------------------------------------
# clock_slew.tcl : buffers on clock nets whose slew is over the limit
# ----------------------------------------------------------------------------

# The tree builder leaves each clock gate driving its tree's root over a long wire, and some branch nets of a
# few sinks spread far. A gate's or the test mux's own output (slgcp_1, mux2_2) then reached 406 ps and a
# branch net 760 ps at the typical corner on the first tree of this pass, against 150 ps. A net whose load
# slew is over the limit at the slow corner gets a buffer beside its driver when a gate or the mux drives
# it, and otherwise a buffer for each half of its loads at that half's centre.
# Clock nets are found from the register, gate and macro clock pins upwards, through the buffers, gates and
# the mux that drive them. The pins' is_clock property does not serve: it stopped the walk at the leaf nets.
proc lsa_clock_nets {} {
  set queue [all_registers -clock_pins]
  set seen  [dict create]
  set nets  {}
  while {[llength $queue] > 0} {
    set pin   [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set net   [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      continue
    }
    lappend nets $net
    set cell   [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_slgcp_* $master]} {
      set inputs [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } elseif {[string match sg13g2_mux2_* $master]} {
      set inputs [get_pins -of_objects $cell -filter "lib_pin_name =~ A*"]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
    } else {
      set inputs {}
    }
    lappend queue {*}$inputs
  }
  return $nets
}

proc lsa_load_pins {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc lsa_centre {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
}

# One pass only: slews read again in the same session after insert_buffer stayed at their old values, and a
# second pass stacked buffers on nets that a fresh session found within the limit.
proc lsa_repair_clock_slew {limit} {
  set block [ord::get_db_block]
  set added 0
  estimate_parasitics -placement
  set over {}
  foreach net [lsa_clock_nets] {
    set loads [lsa_load_pins $net]
    if {[llength $loads] == 0} {
      continue
    }
    # Leaf nets only: a buffer on a branch above them moved whole subtrees and broke the tree's balance (358
    # buffers on every level took setup after the tree from +0.02 to -4.09 ns).
    set branch 0
    foreach pin $loads {
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        set branch 1
        break
      }
    }
    if {$branch} {
      continue
    }
    set worst 0.0
    foreach pin $loads {
      set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
    if {$worst > $limit} {
      lappend over [list $net $worst]
    }
  }
  puts "lsa clock slew: [llength $over] nets over $limit ns"

  foreach item $over {
    lassign $item net worst
    set name   [get_full_name $net]
    set loads  [lsa_load_pins $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
    if {$driver_cell in {sg13g2_slgcp_1 sg13g2_mux2_2} || [llength $loads] == 1} {
      set groups [list $loads]
      set site [lsa_centre [list $driver]]
    } else {
      # Halves along the longer side of the loads' box
      set keyed {}
      foreach pin $loads {
        lappend keyed [list {*}[lsa_centre [list $pin]] $pin]
      }
      set xs [lmap item $keyed {lindex $item 0}]
      set ys [lmap item $keyed {lindex $item 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set keyed [lsort -real -index $axis $keyed]
      set half  [expr {[llength $keyed] / 2}]
      set groups [list [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 2}] \
                       [lmap item [lrange $keyed $half end] {lindex $item 2}]]
      set site {}
    }
    set part 0
    foreach group $groups {
      if {[llength $group] == 0} {
        continue
      }
      set location [expr {$site ne "" ? $site : [lsa_centre $group]}]
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $group -location $location \
        -buffer_name clock_slew_${added} -net_name clock_slew_net_${added}
      incr added
      incr part
    }
    puts [format "lsa clock slew %-44s %.3f ns, %s, %d buffers" $name $worst $driver_cell $part]
  }
  puts "lsa figure clock_slew_buffers       $added"
  return $added
}

# A clock gate (slgcp_1, the only size) or the test mux drove the root of its own tree over hundreds of
# microns: u_pipe_gate's output reached 607 ps of slew at the slow corner and took 0.55 ns, and at global
# route the branches behind the unit gates came out up to 2 ns later than the tree's estimate, against
# delay chains that the tree builder had sized on it. Each such output gets a buffer beside its driver.
proc lsa_buffer_gate_outputs {reach} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set added 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set output [$inst findITerm GCLK]
    } elseif {[$inst getName] eq "u_hclk_mux.u_cell"} {
      set output [$inst findITerm X]
    } else {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set far 0.0
    foreach pin [$net getITerms] {
      lassign [[$pin getInst] getLocation] load_x load_y
      set far [expr {max($far, (abs($load_x - $x) + abs($load_y - $y)) / double($dbu))}]
    }
    if {$far <= $reach} {
      continue
    }
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name gate_buffer_${added} -net_name gate_buffer_net_${added}
    puts [format "lsa gate buffer %-40s %6.0f um to its farthest load" [$inst getName] $far]
    incr added
  }
  puts "lsa figure gate_output_buffers      $added"
  return $added
}
