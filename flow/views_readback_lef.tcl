# ----------------------------------------------------------------------------
# views_readback_lef.tcl : abstract of lsa read back in OpenROAD
# ----------------------------------------------------------------------------

read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
read_liberty $::env(VIEWS_MODEL)

set tech   [ord::get_db_tech]
set master [[ord::get_db] findMaster lsa]
if {$master eq "NULL" || ![$master isBlock]} {
  utl::error FLW 941 "The abstract has no block lsa."
}
set width  [$master getWidth]
set height [$master getHeight]
set faults 0

# Pins on the outline, supply taps on TopMetal1
set taps {}
foreach mterm [$master getMTerms] {
  set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
        puts "lsa views fault: pin [$mterm getName] off the outline"
        incr faults
      }
      if {$supply && $layer eq "TopMetal1"} {
        dict incr taps [$mterm getName]
      } elseif {$supply} {
        puts "lsa views fault: supply pin [$mterm getName] on $layer"
        incr faults
      }
    }
  }
}
puts "lsa views abstract [llength [$master getMTerms]] pins, supply taps $taps"
foreach rail {VDD VSS} {
  if {![dict exists $taps $rail] || [dict get $taps $rail] != 5} {
    puts "lsa views fault: $rail has not five TopMetal1 taps"
    incr faults
  }
}

# Obstructions
# Every layer from Metal1 to TopMetal1 is covered by obstructions, apart from a hole of one spacing around each
# pin of that layer. TopMetal2 carries nothing.
set chip_layer [$tech findLayer TopMetal2]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set shapes {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      lappend shapes [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set obstructions [llength $shapes]
  set spacing [$layer getSpacing]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          lappend shapes [odb::newSetFromRect [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                            [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
        }
      }
    }
  }

  if {[$layer getRoutingLevel] >= [$chip_layer getRoutingLevel]} {
    if {[llength $shapes]} {
      puts "lsa views fault: [$layer getName] carries [llength $shapes] shapes"
      incr faults
    }
    continue
  }
  set die     [odb::newSetFromRect 0 0 $width $height]
  set missing [expr {[llength $shapes] ? [odb::subtractSet $die [odb::orSets $shapes]] : $die}]
  set open    [llength [odb::getRectangles $missing]]
  puts "lsa views abstract [$layer getName] $obstructions obstructions, $open open areas"
  if {!$obstructions || $open} {
    puts "lsa views fault: [$layer getName] is not covered"
    incr faults
  }
}

# Chip top of one instance
read_verilog $::env(VIEWS_WRAPPER)
link_design lsa_top
set block     [ord::get_db_block]
set connected 0
foreach iterm [[lindex [$block getInsts] 0] getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    incr connected
  }
}
puts "lsa views abstract $connected pins connected in the chip top of one instance"
if {$connected != [llength [$block getBTerms]]} {
  puts "lsa views fault: [llength [$block getBTerms]] ports in the chip top, $connected connected"
  incr faults
}

if {$faults} {
  utl::error FLW 942 "The abstract has $faults faults."
}
puts "lsa views readback passed: abstract"
