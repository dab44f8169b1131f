# ----------------------------------------------------------------------------
# idle_clock.tcl : idle clock power of a clock-tree database
# ----------------------------------------------------------------------------

# Settings come from the environment, as in power_runs.tcl. Without LSA_IDLE_SPEF the placement estimate
# stands in for the parasitics. LSA_IDLE_STATE open leaves every gate open, which bounds the clock power of
# the sustained run from above.
set odb      $::env(LSA_IDLE_ODB)
set spef     [expr {[info exists ::env(LSA_IDLE_SPEF)] ? $::env(LSA_IDLE_SPEF) : ""}]
set state    [expr {[info exists ::env(LSA_IDLE_STATE)] ? $::env(LSA_IDLE_STATE) : "idle"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
if {$state ni {idle open}} {
  error "idle_clock.tcl: unknown state '$state'"
}

# Every clock gate is closed in idle except these. The displacement word gate stays open in the idle run of
# the testbench while the port waits for a word. The status crossing's gates open now and then, and are taken
# as closed.
set open_gates {u_disp.u_word_gate.u_cell}
if {[info exists ::env(LSA_IDLE_OPEN)]} {
  set open_gates $::env(LSA_IDLE_OPEN)
}

foreach path [concat [list $odb] $spef] {
  if {![file exists $path]} {
    error "idle_clock.tcl: no file $path"
  }
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $odb

set ::clock_tree_built 1
read_sdc constraints/lsa_func.sdc

if {$spef eq ""} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef
}

# ----------------------------------------------------------------------------
# Clock parts
# ----------------------------------------------------------------------------

# Only the procedures of power_runs.tcl are taken, because its body reads a routed run's parasitics and dump.
set stream [open [file join [file dirname [file normalize [info script]]] power_runs.tcl]]
set command ""
foreach line [split [read $stream] \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^\s*proc\s} $command]} {
      eval $command
    }
    set command ""
  }
}
close $stream
foreach name {kind drives_macro walk} {
  if {[info procs $name] eq ""} {
    error "idle_clock.tcl: power_runs.tcl has no procedure $name"
  }
}

set block      [ord::get_db_block]
set unit_gates {u_pipe_gate.u_cell u_drain_gate.u_cell u_bank_gate.u_cell u_disp_gate.u_cell
                u_mbist.u_unit_gate.u_cell}
foreach name [concat $unit_gates $open_gates] {
  if {[$block findInst $name] eq "NULL"} {
    error "idle_clock.tcl: no clock gate $name"
  }
}

walk [$block findNet hclk] hclk port
walk [[$block findBTerm clk_core] getNet] root port

# Antenna diodes on the trunk take the part of their driver.
foreach name [array names part] {
  if {[lindex $part($name) 0] ne "inherit"} {
    continue
  }
  set driver $parent($name)
  while {$driver ne "port" && [lindex $part($driver) 0] eq "inherit"} {
    set driver $parent($driver)
  }
  set part($name) [list [expr {$driver eq "port" ? "trunk" : [lindex $part($driver) 0]}] tree]
}

# Rows of the power check's part table
set rows [list \
  "clk_core trunk to the unit gates"          {{trunk tree}} \
  "stage gates on the trunk and their trees"  {{trunk gate} {root_gated tree}} \
  "unit gate cells"                           {{unit_gates gate}}]
foreach name $unit_gates {
  set unit [regsub {\.u_cell$} $name {}]
  lappend rows "tree below $unit (buffers, stage gates)" [list [list unit:$unit tree] [list unit:$unit gate]]
}
lappend rows \
  "macro branch to the macro gates"           {{macro_branch tree}} \
  "macro gate cells"                          {{macro_gates gate} {macro_gates tree}} \
  "pass-through branch"                       {{raw_branch tree}} \
  "branch to ungated registers"               {{ungated_branch tree}} \
  "clk_core to the hclk multiplexer"          {{hclk_test_branch tree}} \
  "hclk tree (multiplexer, buffers, gates)"   {{hclk tree} {hclk gate}}
foreach name $unit_gates {
  set unit [regsub {\.u_cell$} $name {}]
  lappend rows "registers below $unit" [list [list unit:$unit register]]
}
lappend rows \
  "registers below the stage gates on the trunk" {{root_gated register}} \
  "pass-through registers"                    {{raw register}} \
  "ungated registers"                         {{ungated register}} \
  "hclk registers"                            {{hclk register}} \
  "data logic"                                {{data logic}} \
  "macros"                                    {{memory macro}}

# The always-on tree is what no closed gate stops: the trunk, the branches to the sinks that are never gated,
# the gate cells on it and the hclk tree.
set always_on {"clk_core trunk to the unit gates" "stage gates on the trunk and their trees" "unit gate cells"
               "macro branch to the macro gates" "pass-through branch" "branch to ungated registers"
               "clk_core to the hclk multiplexer" "hclk tree (multiplexer, buffers, gates)"}

set row_of [dict create]
foreach {label keys} $rows {
  foreach key $keys {
    dict set row_of $key $label
  }
}

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------

# A gate is closed by taking its output off its net, because the timer gives every net of the clock network
# the clock's activity whatever is set on its pins. It happens before the first power figure: after one, both
# a netlist edit and set_disable_timing left the timer with zero power or a crash. The database file is never
# written.
set closed 0
foreach inst [$block getInsts] {
  if {$state eq "open" || ![string match sg13g2_slgcp_* [[$inst getMaster] getName]] ||
      [$inst getName] in $open_gates} {
    continue
  }
  set output [$inst findITerm GCLK]
  if {[$output getNet] ne "NULL"} {
    $output disconnect
    incr closed
  }
}

# Data nets and inputs are still, and every net of the clock network takes its clock's activity.
set_power_activity -global -activity 0 -duty 0
set_power_activity -input  -activity 0 -duty 0

array set options {}
set scene [sta::parse_scene_or_default options]

# Power of each cell with its part, when LSA_IDLE_INSTANCES names a file
set instances ""
if {[info exists ::env(LSA_IDLE_INSTANCES)] && $::env(LSA_IDLE_INSTANCES) ne ""} {
  set instances [open $::env(LSA_IDLE_INSTANCES) w]
}
set sums  [dict create]
set cells [dict create]
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set signal  0
  foreach mterm [[$db_inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    continue
  }
  set name [$db_inst getName]
  if {[info exists part($name)]} {
    set key $part($name)
  } elseif {[kind $db_inst] eq "register"} {
    error "idle_clock.tcl: register $name is reached by no clock"
  } else {
    set key {data logic}
  }
  if {![dict exists $row_of $key]} {
    error "idle_clock.tcl: part '$key' of $name has no row"
  }
  set label [dict get $row_of $key]
  set power [lindex [sta::instance_power $inst $scene] 3]
  dict incr cells $label
  dict set sums $label [expr {([dict exists $sums $label] ? [dict get $sums $label] : 0.0) + $power}]
  if {$instances ne "" && $power > 0} {
    puts $instances [format "%s %s %s %.6e" $name [[$db_inst getMaster] getName] [join $key :] $power]
  }
}
if {$instances ne ""} {
  close $instances
}

# The parts must add up to the timer's own total.
set total  [lindex [sta::design_power $scene] 3]
set summed [tcl::mathop::+ 0.0 {*}[dict values $sums]]
if {$total <= 0.0 || abs($summed - $total) > 1e-4 * $total} {
  error [format "idle_clock.tcl: parts add up to %.6e W, the design to %.6e W" $summed $total]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "database    $odb"
puts "parasitics  [expr {$spef eq "" ? "placement estimate" : $spef}]"
puts "corner      typical (1.20 V, 25 C), data nets still, clocks running"
if {$state eq "idle"} {
  puts "state       idle, open gates $open_gates, $closed others closed"
} else {
  puts "state       every gate open"
}
puts ""
puts [format "%-52s %6s %9s" part cells "$state mW"]
set tree_power 0.0
set tree_cells 0
set cell_power 0.0
foreach {label keys} $rows {
  set count [expr {[dict exists $cells $label] ? [dict get $cells $label] : 0}]
  set power [expr {[dict exists $sums $label] ? 1e3 * [dict get $sums $label] : 0.0}]
  puts [format "%-52s %6d %9.3f" $label $count $power]
  if {$label ne "macros"} {
    set cell_power [expr {$cell_power + $power}]
  }
  if {$label in $always_on} {
    set tree_power [expr {$tree_power + $power}]
    incr tree_cells $count
  }
}
puts [format "%-52s %6d %9.3f" "always-on clock tree" $tree_cells $tree_power]
puts [format "%-52s %6s %9.3f" "standard cells" "" $cell_power]
puts ""
puts [format "idle_clock figure %s_cells_mw %.3f" $state $cell_power]
puts [format "idle_clock figure %s_tree_mw  %.3f" $state $tree_power]
puts [format "idle_clock figure tree_cells    %d" $tree_cells]
puts "idle_clock end"
