# ----------------------------------------------------------------------------
# cts_skew.tcl : port register clock arrivals against the mean
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival of the clk_core registers, gated and ungated, with the
# macros and clock gates left out. Every register on a port path must stay within 0.5 ns of that mean at
# each corner. The tree builder balances the branches only roughly, so the port registers are brought within
# a tighter window here, read at the slow corner: a late register loses the latency buffers that the tree
# builder put above it, and an early leaf net gets delay buffers beside its driver.
set skew_block   [ord::get_db_block]
set skew_window  0.30
set skew_buffer  [[ord::get_db] findMaster sg13g2_buf_4]
set skew_step    0.08
set skew_inserts 0
set skew_removed 0

set port_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk_core hclk}} {
    lappend port_inputs $port
  }
}
set port_cells {}
foreach cell [get_fanout -from $port_inputs -flat -endpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}

# {mean {pin offset}} at the slow corner, offsets in ns
proc port_offsets {} {
  detailed_placement
  estimate_parasitics -placement
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
  set sum 0.0
  dict for {pin corners} $registers {
    set sum [expr {$sum + [dict get $corners slow]}]
  }
  set mean [expr {$sum / [dict size $registers]}]
  set offsets {}
  dict for {pin corners} $registers {
    if {[dict exists $::port_cells [get_full_name [$pin instance]]]} {
      dict set offsets $pin [sta::time_sta_ui [expr {[dict get $corners slow] - $mean}]]
    }
  }
  return [list [sta::time_sta_ui $mean] $offsets]
}

# Mean clk_core register arrival at the slow corner in ns, on the current placement
proc port_offsets_mean {} {
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
  set sum 0.0
  dict for {pin corners} $registers {
    set sum [expr {$sum + [dict get $corners slow]}]
  }
  return [sta::time_sta_ui [expr {$sum / [dict size $registers]}]]
}

proc skew_summary {label offsets} {
  set values [dict values $offsets]
  set over 0
  foreach value $values {
    if {abs($value) > $::skew_window} {
      incr over
    }
  }
  puts [format "port registers %s: %d, offset %+.3f to %+.3f ns, %d outside %.2f ns" $label [llength $values] \
          [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $over $::skew_window]
}

# Latency buffer of the tree builder nearest above a clock net, or none
proc latency_buffer {net} {
  while {$net ne "NULL"} {
    set driver {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return {}
    }
    if {[string match delaybuf_* [$driver getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc remove_latency_buffer {buffer} {
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach load [$output getITerms] {
    if {![$load isOutputSignal]} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr ::skew_removed
}

# ----------------------------------------------------------------------------
# Test clock mux
# ----------------------------------------------------------------------------

# In test mode the hclk registers take clk_core through the clock mux and the whole hclk tree below it. The
# tree builder balances the mux's clk_core input as if it were a register, so those registers come a full hclk
# tree late against the clk_core mean in shift mode. Latency buffers above that input are removed until the
# mux input leads the clk_core mean by the depth of the hclk tree, read from hclk in this session.
set hclk_registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] hclk]
set hclk_sum 0.0
dict for {pin corners} $hclk_registers {
  set hclk_sum [expr {$hclk_sum + [dict get $corners slow]}]
}
set hclk_mean [sta::time_sta_ui [expr {$hclk_sum / [dict size $hclk_registers]}]]
foreach inst [$skew_block getInsts] {
  if {![string match sg13g2_mux2_* [[$inst getMaster] getName]] || [[$inst findITerm X] getNet] eq "NULL" ||
      [[[$inst findITerm X] getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set mux_output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  foreach input {A0 A1} {
    set net [[$inst findITerm $input] getNet]
    set source $net
    while {$source ne "NULL" && [llength [$source getBTerms]] == 0} {
      set driver {}
      foreach pin [$source getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        set source NULL
      } else {
        set source [[$driver findITerm A] getNet]
      }
    }
    if {$source eq "NULL" || [[lindex [$source getBTerms] 0] getName] ne "clk_core"} {
      continue
    }
    set test_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == $input"]
    for {set round 0} {$round < 60} {incr round} {
      estimate_parasitics -placement
      lassign [port_offsets_mean] core_mean
      set depth [expr {$hclk_mean - [get_property $mux_output arrival_max_rise]}]
      set shift_offset [expr {[get_property $test_pin arrival_max_rise] + $depth - $core_mean}]
      if {$shift_offset <= 0.15} {
        break
      }
      set buffer [latency_buffer [[$inst findITerm $input] getNet]]
      if {$buffer eq ""} {
        break
      }
      # The latency buffers above the mux also serve clk_core sinks, so only the mux input moves up.
      set mux_pin [$inst findITerm $input]
      $mux_pin disconnect
      $mux_pin connect [[$buffer findITerm A] getNet]
      if {[llength [[[$buffer findITerm X] getNet] getITerms]] == 1} {
        remove_latency_buffer $buffer
      }
    }
    puts [format "lsa figure test_mux_shift_offset_ns  %.3f" $shift_offset]
  }
}

# ----------------------------------------------------------------------------
# Late registers
# ----------------------------------------------------------------------------

lassign [port_offsets] mean offsets
skew_summary "before balance" $offsets
for {set round 0} {$round < 12} {incr round} {
  lassign [lsort -real -decreasing -stride 2 -index 1 $offsets] pin latest
  if {$latest <= $skew_window} {
    break
  }
  set buffer [latency_buffer [[sta::sta_to_db_pin $pin] getNet]]
  if {$buffer eq ""} {
    puts "cts_skew.tcl: no latency buffer above [get_full_name $pin]"
    break
  }
  remove_latency_buffer $buffer
  lassign [port_offsets] mean offsets
}

# ----------------------------------------------------------------------------
# Early leaf nets
# ----------------------------------------------------------------------------

# Each leaf net whose port registers are all early gets a chain of delay buffers beside its driver, sized to
# bring the latest of them to the mean.
set early_nets {}
dict for {pin offset} $offsets {
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict lappend early_nets [$net getName] $offset
}
dict for {name values} $early_nets {
  set latest [tcl::mathfunc::max {*}$values]
  if {$latest >= -$skew_window} {
    continue
  }
  set net [$skew_block findNet $name]
  set count [expr {int(round(-$latest / $skew_step))}]
  set driver {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getLocation] x y
  set loads {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      lappend loads $pin
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    set inst   [odb::dbInst_create $skew_block $skew_buffer clock_skew_delay_$skew_inserts]
    set output [odb::dbNet_create $skew_block clock_skew_net_$skew_inserts]
    $output setSigType CLOCK
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set loads [list [$inst findITerm A]]
    incr skew_inserts
  }
}

lassign [port_offsets] mean offsets
skew_summary "after balance" $offsets
puts [format "lsa figure register_mean_slow_ns        %.3f" $mean]
puts "lsa figure latency_buffers_removed  $skew_removed"
puts "lsa figure port_delay_buffers       $skew_inserts"
