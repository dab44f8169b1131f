# ----------------------------------------------------------------------------
# power_runs.tcl : power of one run by clock-tree part
# ----------------------------------------------------------------------------

set odb        $::env(LSA_RUN_ODB)
set spef       $::env(LSA_RUN_SPEF)
set vcd        $::env(LSA_RUN_VCD)
set instances  $::env(LSA_RUN_INSTANCES)
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2

# ----------------------------------------------------------------------------
# Design, parasitics and activity
# ----------------------------------------------------------------------------

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $odb

set ::clock_tree_built 1
read_sdc constraints/lsa_func.sdc

# The routed stage's SPEF, because parasitics extracted in this session reach the database but not the timer.
read_spef $spef

read_vcd -scope lsa_tb/dut $vcd
report_activity_annotation

puts "lsa power begin"
report_power -digits 6
puts "lsa power end"

# ----------------------------------------------------------------------------
# Clock network by query
# ----------------------------------------------------------------------------

set block      [ord::get_db_block]
set unit_gates {u_pipe_gate.u_cell u_drain_gate.u_cell u_bank_gate.u_cell u_disp_gate.u_cell
                u_mbist.u_unit_gate.u_cell}
foreach name $unit_gates {
  if {[$block findInst $name] eq "NULL"} {
    error "power_runs.tcl: no unit clock gate $name"
  }
}

proc kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match *slgcp* [$master getName]]} {
    return gate
  }
  if {[$master findMTerm CLK] ne "NULL"} {
    return register
  }
  return cell
}

proc drives_macro {gate} {
  foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Every load of a clock net is given a region and a kind. The cells of clk_core ahead of any gate are given
# a region only afterwards, from the sinks that they feed, which walk returns.
proc walk {net region driver} {
  global part parent unit_gates
  set sinks {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[[$pin getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set name [$inst getName]
    if {[info exists part($name)]} {
      lappend sinks [lindex $part($name) 0]
      continue
    }
    switch [kind $inst] {
      macro {
        set part($name) {memory macro}
      }
      gate {
        if {[[$pin getMTerm] getName] ne "CLK"} {
          continue
        }
        if {[lsearch -exact $unit_gates $name] >= 0} {
          set part($name) {unit_gates gate}
          lappend sinks unit
          walk [[$inst findITerm GCLK] getNet] "unit:[regsub {\.u_cell$} $name {}]" $name
        } elseif {[drives_macro $inst]} {
          set part($name) {macro_gates gate}
          lappend sinks macro
          walk [[$inst findITerm GCLK] getNet] macro_gates $name
        } else {
          set below [expr {$region eq "root" ? "root_gated" : $region}]
          set part($name) [list [expr {$region eq "root" ? "trunk" : $region}] gate]
          lappend sinks gate
          walk [[$inst findITerm GCLK] getNet] $below $name
        }
      }
      register {
        if {[[$pin getMTerm] getName] ne "CLK"} {
          continue
        }
        if {$region eq "root"} {
          set sink [expr {[string match u_raw.* $name] ? "raw" : "ungated"}]
          set part($name) [list $sink register]
          lappend sinks $sink
        } else {
          set part($name) [list $region register]
        }
      }
      default {
        set outputs {}
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend outputs [$output getNet]
          }
        }
        if {$region ne "root"} {
          set part($name) [list $region tree]
          foreach output $outputs {
            walk $output $region $name
          }
          continue
        }
        set part($name) {pending tree}
        set parent($name) $driver
        set below {}
        foreach output $outputs {
          lappend below {*}[walk $output root $name]
        }
        set below [lsort -unique $below]
        if {$below eq ""} {
          set part($name) {inherit tree}
        } elseif {[lsearch $below unit] >= 0 || [lsearch $below gate] >= 0} {
          set part($name) {trunk tree}
        } elseif {[llength $below] == 1} {
          set part($name) [list [dict get {macro macro_branch raw raw_branch ungated ungated_branch
                                          hclk hclk_test_branch} $below] tree]
        } else {
          set part($name) {trunk tree}
        }
        lappend sinks {*}$below
      }
    }
  }
  return [lsort -unique $sinks]
}

# The hclk tree goes first, so that its clock multiplexer is counted there and not on clk_core.
walk [$block findNet hclk] hclk port
walk [[$block findBTerm clk_core] getNet] root port

# Cells without outputs on the trunk (antenna diodes) take the part of their driver.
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

# Cells of each clock part by master, and the gates that hang on the trunk outside the unit gates
array set masters {}
foreach name [array names part] {
  lassign $part($name) region kind
  if {$kind in {tree gate}} {
    incr masters([list $region $kind [[[$block findInst $name] getMaster] getName]])
  }
  if {$region eq "trunk" && $kind eq "gate"} {
    puts "lsa trunk gate $name"
  }
}
foreach key [lsort [array names masters]] {
  puts [format "lsa master %-32s %-5s %-22s %5d" {*}$key $masters($key)]
}

# Unit gate enables
foreach name $unit_gates {
  puts [format "lsa enable %-32s %s" $name [get_property [get_pins $name/GATE] activity]]
}

# ----------------------------------------------------------------------------
# Power by part
# ----------------------------------------------------------------------------

# Fill cells have no signal pins and no power, and are left out of the counts.
array set keys {}
set scene [sta::parse_scene_or_default keys]
set stream [open $instances w]
array set sums {}
set count   0
set missing 0
array set physical {}
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master  [$db_inst getMaster]
  if {![info exists physical($master)]} {
    set physical($master) 1
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set physical($master) 0
      }
    }
  }
  if {$physical($master)} {
    continue
  }
  set name [$db_inst getName]
  if {[info exists part($name)]} {
    set key $part($name)
  } elseif {[kind $db_inst] eq "register"} {
    set key {unclocked register}
    incr missing
  } else {
    set key {data logic}
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  if {$total > 0} {
    puts $stream "$name $total"
  }
  if {![info exists sums($key)]} {
    set sums($key) {0 0.0 0.0 0.0 0.0}
  }
  lassign $sums($key) cells sum_internal sum_switching sum_leakage sum_total
  set sums($key) [list [expr {$cells + 1}] [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
                    [expr {$sum_leakage + $leakage}] [expr {$sum_total + $total}]]
  incr count
}
close $stream

foreach key [lsort [array names sums]] {
  lassign $sums($key) cells internal switching leakage total
  puts [format "lsa part %-32s %-9s %7d %.6e %.6e %.6e %.6e" [lindex $key 0] [lindex $key 1] $cells \
          $internal $switching $leakage $total]
}
puts "lsa instances $count"
puts "lsa unclocked registers $missing"
puts "lsa parts end"
