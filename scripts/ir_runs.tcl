# ----------------------------------------------------------------------------
# ir_runs.tcl : static IR drop of one run on both rails
# ----------------------------------------------------------------------------

set odb       $::env(LSA_IR_ODB)
set instances $::env(LSA_IR_INSTANCES)
set scale     $::env(LSA_IR_SCALE)
set prefix    $::env(LSA_IR_PREFIX)
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
puts [format "lsa ir die %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

# ----------------------------------------------------------------------------
# Layer resistance
# ----------------------------------------------------------------------------

# The platform's RC correlation for timing is stored in the database's layers (Metal1 at ten times the kit's
# sheet resistance, the vias at a tenth of the kit's), so every layer takes its resistance from the kit's
# technology LEF again.
set tech   [ord::get_db_tech]
set layers 0
set name   ""
set file   [open $platform/lef/sg13g2_tech.lef]
while {[gets $file line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    continue
  }
  if {$name ne "" && [regexp "^END\\s+$name\\s*$" $line]} {
    set name ""
    continue
  }
  if {$name eq "" || (![regexp {^\s*RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)\s*;} $line -> ohms] &&
                      ![regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms])} {
    continue
  }
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} {
    continue
  }
  puts [format "lsa ir layer %-10s %-8s database %8.4f kit %8.4f" $name [$layer getType] [$layer getResistance] $ohms]
  $layer setResistance $ohms
  incr layers
}
close $file
if {$layers < 12} {
  error "ir_runs.tcl: resistance of only $layers layers found in the technology LEF"
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

# Every cell with signal pins gets its power from the run, scaled, and zero when the run gave it none. Names
# keep their escapes, so a line is split at its last space and never read as a Tcl list.
array set power {}
set stream [open $instances]
while {[gets $stream line] >= 0} {
  set space [string last " " $line]
  set power([string range $line 0 [expr {$space - 1}]]) [string range $line [expr {$space + 1}] end]
}
close $stream

set set_cells 0
set matched   0
set total     0.0
array set signals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![info exists signals($master)]} {
    set signals($master) 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signals($master) 1
      }
    }
  }
  if {!$signals($master)} {
    continue
  }
  set name  [$inst getName]
  set watts 0.0
  if {[info exists power($name)]} {
    set watts [expr {$scale * $power($name)}]
    incr matched
  }
  set_pdnsim_inst_power -inst $name -power $watts
  set total [expr {$total + $watts}]
  incr set_cells
}
if {$matched != [array size power]} {
  error "ir_runs.tcl: $matched of [array size power] cells of $instances found in the database"
}
puts [format "lsa ir cells %d power %.6e" $set_cells $total]

# The solver adds the timer's own power of each cell to the power set above, and without activity the timer
# takes a default one (about 0.1 W here). Its activity is set to zero, so only the leakage is counted twice.
set_power_activity -global -density 0 -duty 0.5
set_power_activity -input -density 0 -duty 0.5
puts "lsa ir timer begin"
report_power -digits 6
puts "lsa ir timer end"

# ----------------------------------------------------------------------------
# Rails
# ----------------------------------------------------------------------------

# The sources are the five TopMetal1 block pins of each rail, one square source the width of the pin at its
# centre, so the chip's straps feed the grid only where it is tapped.
foreach {net volts} {VDD 1.2 VSS 0.0} {
  set sources ${prefix}_${net}.vsrc
  set file [open $sources w]
  set pins 0
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      puts $file [format "%.3f,%.3f,%.3f,%.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                    [expr {min([$box getDX], [$box getDY]) / double($dbu)}] $volts]
      incr pins
    }
  }
  close $file
  if {$pins != 5} {
    error "ir_runs.tcl: $net has $pins TopMetal1 pins, expected 5"
  }

  set_pdnsim_net_voltage -net $net -voltage $volts
  puts "lsa ir begin $net"
  analyze_power_grid -net $net -vsrc $sources -voltage_file ${prefix}_${net}.voltage.csv
  puts "lsa ir end $net"
}
