# ----------------------------------------------------------------------------
# eco_post.tcl : repair on the routed ECO layout's extraction
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_8_eco_post_input.odb 5_route.sdc
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/fences.tcl
source $flow_dir/eco_common.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# The global router watches cell swaps in these sessions without having read the layout's nets: round 3 of run
# rtl_repair_b stopped with a segmentation fault in grt::GlobalRouter::addDirtyNet, called from
# odb::dbInst::swapMaster in repair_timing's first sizing move, at the first such call of the session. With
# incremental global routing started first (4 s), a copy of that session ran through to its repaired database.
# The route stage makes a fresh global route of its own, so the incremental route is not ended here.
source $flow_dir/route_layers.tcl
global_route -start_incremental
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The electrical repair split nets with sg13g2_buf_1 and left them on long wires: fanout15177 drove 338 fF on the
# third round and fanout15841 218 fF with 1.37 ns of slew in the seventh round's session (setup -0.683 ns). The
# rounds place no sg13g2_buf_1.
set_dont_use sg13g2_buf_1

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
      return [$pin getInst]
    }
  }
  return ""
}

proc net_loads {net} {
  return [lsearch -all -inline -not [lmap pin [$net getITerms] {
    expr {[[$pin getMTerm] getIoType] eq "INPUT" ? $pin : ""}}] {}]
}

proc net_pins {net} {
  set names [lmap pin [$net getITerms] {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]
  return [lsort [concat $names [lmap port [$net getBTerms] {$port getName}]]]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc driver_arrival {net} {
  return [get_property [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] arrival_max_rise]
}

# Names of earlier rounds stay taken
proc unused_name {prefix} {
  set block [ord::get_db_block]
  while {[$block findInst ${prefix}_$::name_index] ne "NULL" || [$block findNet ${prefix}_$::name_index] ne "NULL"} {
    incr ::name_index
  }
  return ${prefix}_$::name_index
}
set name_index 0

# Chains of four or more rebuffer cells that setup repair strings on one path come out again; the global route
# stage does the same. On the second round of the fifth pass layout such a chain of eight carried the worst
# setup path (-1.344 ns).
proc remove_rebuffer_chains {stage} {
  set chained {}
  foreach buffer [get_cells -quiet rebuffer*] {
    set input  [lindex [get_pins -of_objects $buffer -filter "direction == input"] 0]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {$driver ne "" && [string match rebuffer* [get_name [get_cells -of_objects $driver]]]} {
      continue
    }
    set chain [list $buffer]
    while {1} {
      set output [get_pins -of_objects [lindex $chain end] -filter "direction == output"]
      set loads  [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
      if {[llength $loads] != 1} {
        break
      }
      set next [get_cells -of_objects $loads]
      if {![string match rebuffer* [get_name $next]]} {
        break
      }
      lappend chain $next
    }
    if {[llength $chain] >= 4} {
      lappend chained {*}[lmap cell $chain {get_full_name $cell}]
    }
  }
  puts "lsa figure post_rebuffer_chain_cells_$stage [llength $chained]"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    read_unchanged
  }
}

proc wire_capacitance {name} {
  sta::redirect_string_begin
  report_net -digits 5 $name
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+(?:[eE][+-]?[0-9]+)?)} $text -> capacitance]} {
    error "eco_post.tcl: the timer gives no wire capacitance for $name"
  }
  return $capacitance
}

proc centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# A buffer between a net and all of its loads, placed at x y. The new net takes the old one's routes along, since
# it now carries the wire to the loads.
proc buffer_loads {master prefix net x y} {
  set name [unused_name $prefix]
  dict lappend ::moved_guides ${name}_net {*}[net_guides $net]
  return [add_buffer $master $name ${name}_net \
    [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] $x $y]
}

# A clock buffer on a new output net, placed at x y
proc clock_buffer {master input x y} {
  set block [ord::get_db_block]
  set name  [unused_name post_clock]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net   [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The clock gate, other cell or port at the head of a buffer's chain
proc clock_domain {buffer} {
  set inst $buffer
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [join [lmap port [$net getBTerms] {$port getName}]]
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set inst $driver
  }
}

# Buffers below a buffer, through buffers
proc branch_buffers {root} {
  set found [dict create]
  set nets  [list [[$root findITerm X] getNet]]
  while {[llength $nets] > 0} {
    set net  [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [net_loads $net] {
      set inst [$pin getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![dict exists $found [$inst getName]]} {
        dict set found [$inst getName] 1
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# The files describe the nets as they were routed. A net whose pins have changed since then is left out of them
# and estimated for its new shape, as is every new net. Read whole, they gave such a net its old wire (net11736
# kept the 231 fF that a new buffer had taken over from it), and reading a corner's file drops the estimates of
# the nets that it does not hold, which left every new net without wire.
proc read_unchanged {} {
  set changed {}
  set added   {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    if {![dict exists $::nets_before $name]} {
      lappend added $name
    } elseif {[dict get $::nets_before $name] ne [net_pins $net]} {
      lappend changed $name
    }
  }
  if {[llength $changed] == 0} {
    read_extracted
  } else {
    set list $::env(RESULTS_DIR)/5_8_eco_post_changed.txt
    set channel [open $list w]
    puts $channel [join $changed "\n"]
    close $channel
    foreach {corner file} [list slow $::env(LSA_ECO_SPEF_SLOW) fast $::env(LSA_ECO_SPEF_FAST)] {
      set kept $::env(RESULTS_DIR)/5_8_eco_post_$corner.spef
      exec python3 $::flow_dir/spef_without.py --input $file --output $kept --nets $list
      read_spef -corner $corner $kept
    }
  }
  foreach name [concat $changed $added] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      error "eco_post.tcl: the timer does not find the net $name"
    }
    est::estimate_parasitic_net $net
  }
}

# A net's global route as layer, via layer, box and flags
proc net_guides {net} {
  return [lmap guide [$net getGuides] {
    set box [$guide getBox]
    set via [expr {[$guide getViaLayer] eq "NULL" ? [$guide getLayer] : [$guide getViaLayer]}]
    list [[$guide getLayer] getName] [$via getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm]
  }]
}

# Pins over a slew or capacitance limit, from the timer's report. Nets that are constant in the mission modes
# count in shift, so the test nets are released for a second report (fanout9341 at 384.9 fF on the fourth round).
proc electrical_pins {} {
  set report $::env(REPORTS_DIR)/eco_post_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  unset_case_analysis [get_ports {scan_en test_mode}]
  report_check_types -max_slew -max_capacitance -violators >> $report
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set pins {}
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  close $channel
  return [lsort -unique $pins]
}

# Next size up in a cell's own family, such as sg13g2_buf_4 for sg13g2_buf_2, or none
proc next_size {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> family drive]} {
    return ""
  }
  set next ""
  foreach cell [get_lib_cells */${family}_*] {
    set candidate [get_name $cell]
    if {[regexp "^${family}_(\\d+)\$" $candidate -> size] && $size > $drive &&
        $candidate ni $::env(DONT_USE_CELLS) && ($next eq "" || $size < [lindex $next 1])} {
      set next [list $candidate $size]
    }
  }
  return [lindex $next 0]
}

# Drivers of the pins that the timer names, a size up each
proc upsize_drivers {names} {
  set count 0
  set done  [dict create]
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
      if {$pin eq ""} {
        error "eco_post.tcl: the timer reports $name, which it cannot find"
      }
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    set driver [net_driver [$db_pin getNet]]
    if {$driver eq "" || [dict exists $done [$driver getName]] || [[$driver getMaster] isBlock]} {
      continue
    }
    dict set done [$driver getName] 1
    set next [next_size [[$driver getMaster] getName]]
    if {$next ne ""} {
      replace_cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]] \
        $next
      incr count
    }
  }
  return $count
}

# Register clock pins below a buffer or clock gate, through buffers and gates
proc branch_clock_pins {root} {
  set output [expr {[$root findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]
  set nets   [list [[$root findITerm $output] getNet]]
  set pins   {}
  while {[llength $nets] > 0} {
    set net  [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [net_loads $net] {
      set inst [$pin getInst]
      if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[[$pin getMTerm] getName] eq "CLK"} {
        lappend pins [dict get $::clock_pin_of [[$pin getInst] getName]]
      }
    }
  }
  return $pins
}

# Gate pins at a broken antenna ratio, from check_antennas' report
proc antenna_pins {report} {
  set block [ord::get_db_block]
  set names [dict create]
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match *VIOLATED* $line]} {
      dict set names $pin 1
    }
  }
  close $channel
  set pins {}
  foreach name [dict keys $names] {
    set cut  [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_post.tcl: antenna report names $name, which the layout does not hold"
    }
    lappend pins [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  }
  return $pins
}

# Signal nets that the detailed router's last report names. The report gives a net's name as the layout holds
# it (g_bank\[0\].u_bank.request_bank\[1\]), so the line is split on blanks and not read as a Tcl list, which
# would drop the backslashes.
proc marker_nets {report} {
  set names [dict create]
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
          dict set names $name 1
        }
      }
    }
  }
  close $channel
  return [dict keys $names]
}

# Nets to route again: a net whose pins changed, a net on a cell that changed master or place, and a net on
# which the router left a marker
proc changed_nets {cells_before nets_before marked} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller] || ([dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]])} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
      dict set changed $name 1
    }
  }
  foreach name $marked {
    dict set changed $name 1
  }
  return $changed
}

# Legalisation that moves only the cells not given: those of the list that are placed are locked around it
proc legalise_around {fixed} {
  set locked {}
  foreach inst $fixed {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Half the perimeter of the box around a net's pins, in microns
proc net_span {net} {
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach port [$net getBTerms] {
    lassign [$port getFirstPinLocation] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) /
                [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Layout before the repair
# ----------------------------------------------------------------------------

# Each cell's master and place, and each net's pins, so that the route stage rips up only the nets that change
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Wire estimate of new nets
# ----------------------------------------------------------------------------

# Nets that a repair makes or changes are judged on placement estimates, which miss the detours through the
# corridors (on the third round a new sg13g2_buf_1 drove 338 fF routed against 121 fF estimated). The signal
# wire RC is raised by the 90th percentile of extracted over estimated wire capacitance on a sample of the
# routed nets, so that new buffers are sized for the wire they will get.
set sample {}
set count 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getITermCount] < 2 || [regexp {[][\\]} $name]} {
    continue
  }
  if {[incr count] % 7 == 0} {
    lappend sample $name
  }
}
estimate_parasitics -placement
set estimated [dict create]
foreach name $sample {
  dict set estimated $name [wire_capacitance $name]
}
read_unchanged
set ratios {}
foreach name $sample {
  if {[dict get $estimated $name] >= 0.02} {
    lappend ratios [expr {[wire_capacitance $name] / [dict get $estimated $name]}]
  }
}
if {[llength $ratios] < 200} {
  error "eco_post.tcl: [llength $ratios] nets to compare the wire estimate with, too few"
}
set ratios [lsort -real $ratios]
set wire_factor [expr {max(1.0, [lindex $ratios [expr {[llength $ratios] * 9 / 10}]])}]
puts [format "lsa figure post_wire_ratio_median   %.3f of %d nets" [lindex $ratios [expr {[llength $ratios] / 2}]] \
  [llength $ratios]]
puts [format "lsa figure post_wire_factor         %.3f" $wire_factor]

set channel [open $::env(PLATFORM_DIR)/setRC.tcl r]
set rc [read $channel]
close $channel
if {![regexp {set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $rc -> resistance capacitance]} {
  error "eco_post.tcl: no signal wire RC in the platform's setRC.tcl"
}
set_wire_rc -signal -resistance [expr {$resistance * $wire_factor}] -capacitance [expr {$capacitance * $wire_factor}]
estimate_parasitics -placement
read_unchanged

# The port delays count from the mean clock arrival at the registers. The SDC that an earlier stage wrote names
# the register that that stage found at the mean, so the project's SDC is read again here and chooses it on this
# extraction, as signoff does; the extraction is read once more after it, since the SDC sets port loads.
set ::clock_tree_built 1
source $::env(LSA_SDC)
set_propagated_clock [all_clocks]
read_unchanged
report_figures routed

# ----------------------------------------------------------------------------
# A layout with nothing to repair
# ----------------------------------------------------------------------------

# A layout that meets setup and hold at both corners on signoff's extraction, with no slew or capacitance pin over
# its limit, no net over the antenna ratio and no marker of the last detailed route, has nothing for a round to
# repair. The round then writes a flag and ends without an edit, and the rounds stop there (backend.mk).
set input_antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_post_antennas_input.log]
set input_markers [llength [marker_nets $::env(LSA_POST_MARKERS)]]
set worst {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  lappend worst [sta::worst_slack_scene $scene max] [sta::worst_slack_scene $scene min]
}
puts "lsa figure post_input_antenna_nets  $input_antennas"
puts "lsa figure post_input_marker_nets   $input_markers"
if {[tcl::mathfunc::min {*}$worst] >= 0 && [sta::max_slew_violation_count] == 0 &&
    [sta::max_capacitance_violation_count] == 0 && $input_antennas == 0 && $input_markers == 0} {
  puts "lsa figure post_clean              1"
  set channel [open $::env(RESULTS_DIR)/5_8_eco_post_clean.txt w]
  puts $channel "nothing to repair: setup and hold met at slow and fast, no slew, capacitance, antenna or marker"
  close $channel
  exit
}
puts "lsa figure post_clean              0"

# ----------------------------------------------------------------------------
# Port branches
# ----------------------------------------------------------------------------

# The pass-through branch and the pixel input gate's branch hang at the end of one delay chain of the tree
# builder, balanced on placement estimates. Routed, both come late (0.60 and 0.38 ns at the slow corner on the
# fifth pass), which puts 269 of the 423 port registers beyond the 0.5 ns that the ports allow. Each root moves
# up the chain one link at a time, and a link left without a load goes.
set core_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]] &&
      [get_name [get_property $pin clocks]] eq "clk_core"} {
    lappend core_clocks $pin
  }
}
set clock_pin_of [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pin_of [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
}

# The pass-through root stops 0.3 ns late, so that its registers stay within the port limit while its input
# paths from the west and east edges keep the slack they were repaired with. A move changes a net that the
# extraction does not describe, so each step takes off the link cell's own delay as the files give it, and the
# wire to the root is taken to stay as it was. The moved pin's routes go along with it (moved_guides).
set moved_guides [dict create]
foreach {root input target} {port_clock_root A 0.3 u_pixin.u_input_gate.u_cell CLK 0.1} {
  set branch [branch_clock_pins [$block findInst $root]]
  set lag    [expr {[mean_arrival $branch] - [mean_arrival $core_clocks]}]
  set links  0
  while {$lag > $target} {
    set pin  [[$block findInst $root] findITerm $input]
    set tap  [$pin getNet]
    set link [net_driver $tap]
    if {$link eq "" || [$link findITerm A] eq "NULL" || ![regexp {^(delaybuf_|port_clock_delay_)} [$link getName]]} {
      puts "lsa eco post: $root stops at [expr {$link eq "" ? "a port" : [$link getName]}]"
      break
    }
    set feed [[$link findITerm A] getNet]
    set step [expr {[driver_arrival $tap] - [driver_arrival $feed]}]
    dict lappend moved_guides [$feed getName] {*}[net_guides $tap]
    if {[dict exists $moved_guides [$tap getName]]} {
      dict lappend moved_guides [$feed getName] {*}[dict get $moved_guides [$tap getName]]
    }
    $pin disconnect
    $pin connect $feed
    if {[llength [net_loads $tap]] == 0} {
      dict unset moved_guides [$tap getName]
      odb::dbInst_destroy $link
      odb::dbNet_destroy $tap
    }
    set lag [expr {$lag - $step}]
    incr links
  }
  puts [format "lsa figure post_branch_lag_%s_ns %.3f after %d links" $root $lag $links]
}
estimate_parasitics -placement
read_unchanged

# ----------------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------------

# The Liberty fanout limit of 8 binds clock buffers as well. The tree builder gave the status crossing's gated
# clock a root, clkbuf_0_u_sts_cdc.dst_word_clk, that drives its 16 leaf buffers directly. A clock buffer with
# more than 8 loads keeps the first 8 along the axis of their wider spread, and twins of it on its own input net,
# each at the centre of its share, take the rest, so that the branch keeps its depth. Antenna diodes count as
# capacitance, not as fanout, and stay on the net.
set clock_twins 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [lsearch -all -inline -not [lmap pin [net_loads $net] {
    expr {[[[$pin getInst] getMaster] getName] eq "sg13g2_antennanp" ? "" : $pin}}] {}]
  if {[llength $loads] <= 8} {
    continue
  }
  set xs [lmap pin $loads {lindex [$pin getAvgXY] 1}]
  set ys [lmap pin $loads {lindex [$pin getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -command [list apply {{axis first second} {
    expr {[lindex [$first getAvgXY] $axis] < [lindex [$second getAvgXY] $axis] ? -1 : 1}}} $axis] $loads]
  set shares [expr {int(ceil([llength $sorted] / 8.0))}]
  set size   [expr {int(ceil([llength $sorted] / double($shares)))}]
  set input  [[$inst findITerm A] getNet]
  for {set share 1} {$share < $shares} {incr share} {
    set group [lrange $sorted [expr {$share * $size}] [expr {($share + 1) * $size - 1}]]
    set twin  [clock_buffer [[$inst getMaster] getName] $input {*}[centre $group]]
    dict lappend moved_guides [[[$twin findITerm X] getNet] getName] {*}[net_guides $net]
    foreach load $group {
      $load disconnect
      $load connect [[$twin findITerm X] getNet]
    }
    incr clock_twins
  }
  puts "lsa eco post: [$inst getName] drove [llength $loads] clock loads, shared with [expr {$shares - 1}] twins"
}
puts "lsa figure post_clock_fanout_twins  $clock_twins"
estimate_parasitics -placement
read_unchanged

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------

# The first ECO took always-on buffers down to sg13g2_buf_8 by their placement slew. Where a register's clock
# pin now sees more than 0.2 ns at the slow corner, about 150 ps at the typical one, its driver goes up to
# sg13g2_buf_16.
set upsized 0
foreach pin $core_clocks {
  if {[get_property $pin slew_max_rise] <= 0.2} {
    continue
  }
  set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
  set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
  if {[regexp {^sg13g2_buf_(1|2|4|8)$} $master]} {
    replace_cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]] \
      sg13g2_buf_16
    incr upsized
  } else {
    puts [format "lsa eco post: clock pin %s at %.3f ns behind %s" [get_full_name $pin] \
      [get_property $pin slew_max_rise] $master]
  }
}
puts "lsa figure post_clock_buffers_upsized $upsized"
estimate_parasitics -placement
read_unchanged

# A sg13g2_buf_16 whose leaf wire still gives more than 0.2 ns gets a repeater among the sinks that lie far from
# it, or among all of them when they lie together. On the third round five such leaves spanned a macro row. A
# twin on the driver's own input net was tried on the fourth: its new branch of that clock net was routed the long
# way round and put bank 2's registers 2.3 ns late.
set repeaters 0
set split [dict create]
foreach pin $core_clocks {
  if {[get_property $pin slew_max_rise] <= 0.2} {
    continue
  }
  set worst  [sta::sta_to_db_pin $pin]
  set net    [$worst getNet]
  set driver [net_driver $net]
  if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_buf_16" || [dict exists $split [$driver getName]]} {
    continue
  }
  dict set split [$driver getName] 1
  set loads [net_loads $net]
  set far_centre   [lrange [$worst getAvgXY] 1 2]
  set close_centre [lrange [[$driver findITerm X] getAvgXY] 1 2]
  for {set step 0} {$step < 4} {incr step} {
    set far   {}
    set close {}
    foreach load $loads {
      set place [lrange [$load getAvgXY] 1 2]
      if {[distance $place $far_centre] < [distance $place $close_centre]} {
        lappend far $load
      } else {
        lappend close $load
      }
    }
    if {[llength $far] == 0 || [llength $close] == 0} {
      break
    }
    set far_centre   [centre $far]
    set close_centre [centre $close]
  }
  if {[llength $far] == 0 || [llength $close] == 0} {
    set far        $loads
    set far_centre [centre $loads]
  }
  set repeater [clock_buffer sg13g2_buf_16 $net {*}$far_centre]
  foreach load $far {
    $load disconnect
    $load connect [[$repeater findITerm X] getNet]
  }
  incr repeaters
}
puts "lsa figure post_clock_repeaters     $repeaters"
estimate_parasitics -placement
read_unchanged

# ----------------------------------------------------------------------------
# Late leaves
# ----------------------------------------------------------------------------

# In shift every register is held to 1.2 ns from the mean. Bank 12's owner registers came 1.40 ns behind it on
# the third round, behind a leaf wire across the R5 macro row. The highest buffer that feeds late registers alone
# moves to an earlier clock buffer within 150 um below the same gate, and sg13g2_buf_8 links in between bring it
# back to about 0.7 ns behind the mean.
set clock_buffers [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL" &&
      [[[$inst findITerm X] getNet] getSigType] eq "CLOCK"} {
    dict lappend clock_buffers [clock_domain $inst] $inst
  }
}

# Registers that take data from a clk_core port or give data to one are held to 0.5 ns in func, so they are late
# from 0.42 ns and go back to 0.3 ns
set port_registers [dict create]
set port_pins [lmap path_end [find_timing_paths -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1] {
  $path_end pin
}]
foreach pin $port_pins {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  set driver [net_driver [$port getNet]]
  while {$driver ne "" && [regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  if {$driver ne "" && [$driver findITerm CLK] ne "NULL"} {
    dict set port_registers [$driver getName] 1
  }
}
puts "lsa figure post_port_registers      [dict size $port_registers]"

set mean  [mean_arrival $core_clocks]
set limit_of  [dict create]
set target_of [dict create]
set late      [dict create]
foreach pin $core_clocks {
  set name [get_full_name $pin]
  set port [dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]
  dict set limit_of  $name [expr {$port ? 0.42 : 1.05}]
  dict set target_of $name [expr {$port ? 0.3 : 0.7}]
  if {[get_property $pin arrival_max_rise] - $mean > [dict get $limit_of $name]} {
    dict set late $name 1
  }
}
set seen  [dict create]
set moved 0
set links 0
foreach pin $core_clocks {
  if {![dict exists $late [get_full_name $pin]]} {
    continue
  }
  set top [net_driver [[sta::sta_to_db_pin $pin] getNet]]
  while {$top ne "" && [string match sg13g2_buf_* [[$top getMaster] getName]]} {
    set parent [net_driver [[$top findITerm A] getNet]]
    if {$parent eq "" || ![string match sg13g2_buf_* [[$parent getMaster] getName]]} {
      break
    }
    set all_late 1
    foreach sink [branch_clock_pins $parent] {
      if {![dict exists $late [get_full_name $sink]]} {
        set all_late 0
        break
      }
    }
    if {!$all_late} {
      break
    }
    set top $parent
  }
  if {$top eq "" || ![string match sg13g2_buf_* [[$top getMaster] getName]] || [dict exists $seen [$top getName]]} {
    continue
  }
  dict set seen [$top getName] 1
  set worst  0.0
  set target 0.7
  foreach sink [branch_clock_pins $top] {
    set worst  [expr {max($worst, [get_property $sink arrival_max_rise] - $mean)}]
    set target [expr {min($target, [dict get $target_of [get_full_name $sink]])}]
  }
  set input   [$top findITerm A]
  set arrival [get_property [get_pins [$top getName]/A] arrival_max_rise]
  set place   [lrange [$input getAvgXY] 1 2]
  set domain  [clock_domain $top]
  set below   [branch_buffers $top]
  set found   ""
  foreach tap [expr {[dict exists $clock_buffers $domain] ? [dict get $clock_buffers $domain] : {}}] {
    if {[dict exists $below [$tap getName]] || $tap eq [net_driver [$input getNet]]} {
      continue
    }
    set output [$tap findITerm X]
    if {[distance [lrange [$output getAvgXY] 1 2] $place] > 150000} {
      continue
    }
    set tap_lag [expr {$worst - ($arrival - [driver_arrival [$output getNet]])}]
    if {$tap_lag <= $target && $tap_lag >= -0.4 && $tap_lag < $worst - 0.1 &&
        ($found eq "" || $tap_lag > $new_lag)} {
      set found   $tap
      set new_lag $tap_lag
    }
  }
  if {$found eq ""} {
    puts [format "lsa eco post: %s feeds registers %.3f ns late, with no earlier buffer near" [$top getName] $worst]
    continue
  }
  set feed [[$found findITerm X] getNet]
  set count [expr {int(floor(($target - $new_lag) / 0.11))}]
  for {set step 0} {$step < $count} {incr step} {
    set link [clock_buffer sg13g2_buf_8 $feed {*}$place]
    set feed [[$link findITerm X] getNet]
    incr links
  }
  $input disconnect
  $input connect $feed
  incr moved
  foreach sink [branch_clock_pins $top] {
    dict unset late [get_full_name $sink]
  }
  puts [format "lsa eco post: %s moves from %.3f ns late to %s, about %.3f ns late with %d links" [$top getName] \
    $worst [$found getName] [expr {$new_lag + 0.11 * $count}] $count]
}
puts "lsa figure post_late_leaves_moved   $moved"
puts "lsa figure post_late_leaf_links     $links"

# A clock buffer whose loads have all moved goes, with its net and any diode on it. On the first round of run
# rtl_repair_b both leaves below clock_far_40 moved, and the router stopped on its output pin, which no guide
# reached (DRT-0222).
set emptied 0
while {1} {
  set empty {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads  [net_loads $net]
    set diodes [lsearch -all -inline -not [lmap pin $loads {
      expr {[[[$pin getInst] getMaster] getName] eq "sg13g2_antennanp" ? [$pin getInst] : ""}}] {}]
    if {[llength $loads] == [llength $diodes]} {
      lappend empty [list $inst $net $diodes]
    }
  }
  if {[llength $empty] == 0} {
    break
  }
  foreach entry $empty {
    lassign $entry inst net diodes
    foreach diode $diodes {
      odb::dbInst_destroy $diode
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "lsa figure post_clock_buffers_emptied $emptied"
estimate_parasitics -placement
read_unchanged
report_figures branches

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# An input that meets logic without a buffer or delay cell gets a buffer beside its pin. Setup repair of the fifth pass removed
# those of scan_in[2] to scan_in[4].
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bare 0
  foreach pin [net_loads $net] {
    set master [[[$pin getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf_|dlygate|antennanp)} $master]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  buffer_loads sg13g2_buf_2 post_port_buffer $net [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]
  incr port_buffers
}
puts "lsa figure post_port_buffers       $port_buffers"
estimate_parasitics -placement
read_unchanged

# ----------------------------------------------------------------------------
# Delay cell loads
# ----------------------------------------------------------------------------

# A hold delay cell that drives a long wire takes far more than its own delay at the slow corner. On the fourth
# round hold11739 drove 231 fF with 1.46 ns of slew and 1.80 ns of delay on the worst setup path, from
# raw_in_data[40]. Each delay cell that drives more than 80 fF of wire gets a sg13g2_buf_4 beside it, and hold is
# repaired after. So does a gate of the one size there is on a path within 0.15 ns of missing setup, such as
# _27107_ (sg13g2_a22oi_1, 117 fF and 1.27 ns on the sixth round's worst path). The margin of 0.15 ns was set
# while the sessions saw the port paths about 0.1 ns more kindly than sign-off, and is kept.
set delay_buffers 0
set gate_buffers  0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set delay  [string match sg13g2_dlygate* $master]
  if {!$delay && ([$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock] || [next_size $master] ne "" ||
                  ![regexp {^sg13g2_(a|o|nand|nor|xor|xnor|mux|inv)} $master])} {
    continue
  }
  set output ""
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getIoType] eq "OUTPUT" && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
      set output $pin
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL" || [regexp {[][\\]} [[$output getNet] getName]]} {
    continue
  }
  if {!$delay && [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_max] >= 0.15} {
    continue
  }
  if {[wire_capacitance [[$output getNet] getName]] <= 0.08} {
    continue
  }
  buffer_loads sg13g2_buf_4 post_delay_buffer [$output getNet] {*}[$inst getLocation]
  incr [expr {$delay ? "delay_buffers" : "gate_buffers"}]
}
puts "lsa figure post_delay_buffers      $delay_buffers"
puts "lsa figure post_gate_buffers       $gate_buffers"
estimate_parasitics -placement
read_unchanged

# ----------------------------------------------------------------------------
# Electrical and setup
# ----------------------------------------------------------------------------

# Each repair re-estimates every net from placement, so the files are read again after it. Buffer removal stays
# off: in the first ECO it took the input buffers of three scan ports.
#
# The timer counts each antenna diode as a fanout load (the library's default fanout_load of 1 against its
# default_max_fanout of 8), and signoff leaves diodes out of the fanout limit. On round 2 of run rtl_repair_b,
# after the guard diodes of round 1, repair_design found 224 fanout violations and put 447 buffers on 233 nets,
# and setup fell from -0.072 to -2.660 ns. A net over the limit only with its diodes is kept from repair_design;
# the electrical step below still sees its slew and capacitance.
set diode_fanout_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set loads [llength [$net getBTerms]]
  set diodes 0
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    if {[[[$pin getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      incr diodes
    } else {
      incr loads
    }
  }
  if {$loads <= 8 && $loads + $diodes > 8} {
    $net setDoNotTouch 1
    lappend diode_fanout_nets $net
  }
}
puts "lsa figure post_diode_fanout_nets  [llength $diode_fanout_nets]"
repair_design -slew_margin 20 -cap_margin 20 -verbose
foreach net $diode_fanout_nets {
  $net setDoNotTouch 0
}
estimate_parasitics -placement
read_unchanged
report_figures design

# The repair judged by placement estimates, which miss the routed detours of the spine return nets. Drivers of
# the pins that still break a limit on the files go up one size at a time.
for {set round 0} {$round < 3} {incr round} {
  set upsized [upsize_drivers [electrical_pins]]
  puts "lsa figure post_electrical_upsized_$round $upsized"
  if {$upsized == 0} {
    break
  }
}
estimate_parasitics -placement
read_unchanged
report_figures electrical

repair_timing_helper -setup -skip_gate_cloning -skip_buffer_removal
estimate_parasitics -placement
read_unchanged
remove_rebuffer_chains setup
report_figures setup

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Mission modes, then with the test nets released, then scan and reset pins that still miss get delay cells
set reset_delays 0
repair_hold func
unset_case_analysis [get_ports {scan_en test_mode}]
repair_hold shift

# repair_timing judges every net on placement estimates, so a miss that only the extraction shows stays: in a
# copy of round 3's session of run rtl_repair_b, g_bank[13].u_bank.clear_local's SCD pin missed hold by 0.002 ns
# at the fast corner, the hold repair changed nothing and read +0.062 ns, and the extraction read -0.002 ns again
# after it. The delay cells below are therefore chosen on the extraction.
read_unchanged
set hold_delays 0
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set pin [$path_end pin]
  if {[get_property $pin lib_pin_name] ni {SCD RESET_B}} {
    continue
  }
  set cells [expr {int(ceil((0.06 - [sta::time_sta_ui [$path_end slack]]) / 0.2))}]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  for {set index 0} {$index < $cells} {incr index} {
    set name [unused_name post_hold]
    add_buffer sg13g2_dlygate4sd3_1 $name ${name}_net [list $pin] $x $y
    incr hold_delays
  }
}
puts "lsa figure post_hold_delay_cells   $hold_delays"
if {$hold_delays > 0} {
  estimate_parasitics -placement
  read_unchanged
}
repair_hold shift_again
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_hold func_again
report_figures hold

# Hold buffers took setup slack on shared paths, so setup is repaired once more and hold read again
estimate_parasitics -placement
read_unchanged
repair_timing_helper -setup -skip_gate_cloning -skip_buffer_removal
estimate_parasitics -placement
read_unchanged
remove_rebuffer_chains setup_again
repair_hold func_last
report_figures setup_again

# ----------------------------------------------------------------------------
# Placement of the timing cells
# ----------------------------------------------------------------------------

# Cells that kept their master and place are locked, so only new and resized cells move. They are legalised
# ahead of the diodes: on the first try of the guard diodes below, legalised together with 1,925 diodes, the
# upsized _27839_ (sg13g2_a21oi_2) went 53 um from its place and its driver, a sg13g2_a221oi_1, then drove 59 fF
# with 1.2 ns of slew, which the next round read as setup -0.896 ns.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend fixed $inst
  }
}
legalise_around $fixed

# ----------------------------------------------------------------------------
# Antenna diodes
# ----------------------------------------------------------------------------

# One diode beside each gate pin that breaks the ratio on the routed wires; legalisation puts it on a free site.
# Clock nets were left out while the changed nets were routed on fresh guides alone, which took one clock net to
# 2.6 times its length. With their own guides given back, the clock nets that the fourth and fifth rounds changed
# kept their timing, and two clock nets of the sixth round broke the ratio, so they get diodes as well.
#
# A net that is routed again takes a new topology. After the first round of run rtl_repair_b, 75 of the 140 pins
# over the ratio stood on nets whose diodes were beside other pins of the net, and 57 on nets without a diode that
# the timing repairs had changed. So every other gate pin of a signal net over the ratio, and every gate pin of a
# changed signal net whose pins span 150 um or more, gets a diode as well, unless one of the net's diodes stands
# within 5 um of it. The nets over the ratio on that round all spanned 138 um or more: a gate of the library's
# smallest area (0.0975 um2) reaches the ratio of 200 with about 100 um of minimum-width wire. Clock nets get
# diodes only at their pins over the ratio, so that the tree keeps its loads.
set diodes 0
set guard_diodes 0
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set unit [$block getDbUnitsPerMicron]
check_antennas -report_file $::env(REPORTS_DIR)/eco_post_antennas_before.log
set clock_nets [dict create]
foreach net [$block getNets] {
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock} {
    dict set clock_nets [$net getName] 1
  }
}
set ::new_diodes [dict create]
proc add_diode {pin} {
  lassign [$pin getAvgXY] found x y
  set name [unused_name post_antenna]
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
  $diode setLocation [expr {round($x)}] [expr {round($y)}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$pin getNet]
  dict set ::new_diodes $name $pin
}
set clock_antennas 0
set guarded [dict create]
foreach pin [antenna_pins $::env(REPORTS_DIR)/eco_post_antennas_before.log] {
  set name [[$pin getNet] getName]
  if {[dict exists $clock_nets $name]} {
    incr clock_antennas
  } else {
    dict set guarded $name 1
  }
  add_diode $pin
  incr diodes
}
set ::required_diodes [dict keys $::new_diodes]
set marked [marker_nets $::env(LSA_POST_MARKERS)]
set long_changed 0
foreach name [dict keys [changed_nets $cells_before $nets_before $marked]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $clock_nets $name] ||
      [dict exists $guarded $name]} {
    continue
  }
  if {[net_span $net] >= 150.0} {
    dict set guarded $name 1
    incr long_changed
  }
}
foreach name [dict keys $guarded] {
  set net [$block findNet $name]
  set places {}
  foreach pin [$net getITerms] {
    if {[[[$pin getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend places [[$pin getInst] getLocation]
    }
  }
  foreach pin [net_loads $net] {
    set cell [[$pin getInst] getMaster]
    if {[$cell getName] eq "sg13g2_antennanp" || ![string match CORE* [$cell getType]]} {
      continue
    }
    lassign [$pin getAvgXY] found x y
    set near 0
    foreach place $places {
      lassign $place dx dy
      if {abs($dx - $x) + abs($dy - $y) <= 5 * $unit} {
        set near 1
        break
      }
    }
    if {!$near} {
      add_diode $pin
      lappend places [list [expr {round($x)}] [expr {round($y)}]]
      incr guard_diodes
    }
  }
}
puts "lsa figure post_antenna_diodes     $diodes"
puts "lsa figure post_clock_antenna_pins  $clock_antennas"
puts "lsa figure post_long_changed_nets  $long_changed"
puts "lsa figure post_guard_diodes       $guard_diodes"

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------

# Every cell but this round's diodes is locked, so that the diodes take the free sites that the timing cells
# left (see the placement of the timing cells above the antenna step).
legalise_around [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[dict exists $::new_diodes [$inst getName]] ? "" : $inst}}] {}]

# A guard diode that legalisation put more than 10 um from its pin protects nothing there and lengthens the net,
# so it goes. On the round 1 try that kept them, 556 of the 1,924 new diodes stood more than 5 um from their pins,
# and over all diodes of the layout 199 stood more than 50 um from the nearest gate of their net. A diode at a
# pin over the ratio stays wherever it lands, as it did before the guard diodes.
set far 0
set dropped 0
foreach {name pin} $::new_diodes {
  set diode [$block findInst $name]
  lassign [[$diode findITerm A] getAvgXY] found x y
  lassign [$pin getAvgXY] found px py
  set distance [expr {abs($x - $px) + abs($y - $py)}]
  if {$distance > 5 * $unit} {
    incr far
  }
  if {$distance > 10 * $unit && $name ni $::required_diodes} {
    odb::dbInst_destroy $diode
    incr dropped
  }
}
puts "lsa figure post_diodes_over_5um    $far of [dict size $::new_diodes]"
puts "lsa figure post_guard_diodes_dropped $dropped"

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

# The nets to route again, now with the diodes and the legalised cells
set marked [marker_nets $::env(LSA_POST_MARKERS)]
set changed [changed_nets $cells_before $nets_before $marked]
puts "lsa figure post_marker_nets        [llength $marked]"
puts "lsa figure post_changed_nets       [dict size $changed]"
set channel [open $::env(RESULTS_DIR)/5_8_eco_post_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] "\n"]
close $channel

# The changed nets keep their global routes, which the route stage gives back to them after a fresh global
# route: their own tracks are the ones that their removed wires free. The marked nets are left the fresh route
# alone, since their own led to the markers.
set channel [open $::env(RESULTS_DIR)/5_8_eco_post_guides.txt w]
foreach name [lsort [dict keys $changed]] {
  if {$name in $marked} {
    continue
  }
  set net [$block findNet $name]
  set guides [net_guides $net]
  if {[dict exists $moved_guides $name]} {
    lappend guides {*}[dict get $moved_guides $name]
  }
  foreach guide $guides {
    puts $channel [list $name {*}$guide]
  }
}
close $channel

estimate_parasitics -placement
read_unchanged
report_figures repaired

orfs_write_db $::env(RESULTS_DIR)/5_8_eco_post_repaired.odb
