# ----------------------------------------------------------------------------
# views_layout.tcl : abstract, netlists and pin order of lsa
# ----------------------------------------------------------------------------

read_db $::env(VIEWS_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set name  [$block getName]
set views $::env(VIEWS_OUT)
set work  $::env(VIEWS_WORK)

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Fill cells carry no device and no signal, so both netlists leave them out. Antenna diodes stay, because
# their pins load the nets of the SPEF.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $views/$name.v
write_verilog -include_pwr_gnd -remove_cells $fillers $views/${name}_supply.v

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# North and south pins run from west to east, west and east pins from south to north. Every signal pin must
# sit on a track of its layer.
set rows      {}
set off_track 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] == [$die yMax]} {
        set edge north
        set key  [$box xMin]
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set key  [$box xMin]
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set key  [$box yMin]
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set key  [$box yMin]
      } else {
        utl::error FLW 931 "Pin [$bterm getName] at [$box xMin] [$box yMin] does not touch the die edge."
      }
      if {[$bterm getSigType] eq "SIGNAL"} {
        set grid [$block findTrackGrid [$box getTechLayer]]
        if {$edge in {north south}} {
          set tracks [$grid getGridX]
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
          set tracks [$grid getGridY]
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
          puts "lsa views pin [$bterm getName] off the $layer tracks"
          incr off_track
        }
      }
      lappend rows [list $edge $key [$bterm getName] $layer \
                      [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
                      [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
                      [microns [$box getDX]] [microns [$box getDY]] [$bterm getIoType]]
    }
  }
}

set file [open $views/${name}_pins.txt w]
puts $file [format "%-20s %-6s %5s  %-10s %12s %12s %9s %9s  %s" \
              pin edge order layer centre_x_um centre_y_um width_um height_um direction]
foreach edge {north east south west} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge key pin layer x y width height direction
    incr order
    puts $file [format "%-20s %-6s %5d  %-10s %12s %12s %9s %9s  %s" \
                  $pin $edge $order $layer $x $y $width $height [string tolower $direction]]
  }
  puts "lsa views pins $edge $order"
}
close $file
if {$off_track} {
  utl::error FLW 933 "$off_track signal pins are off their tracks."
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# write_abstract_lef gives the pins and the supply taps as drawn, but its obstructions follow the drawn shapes
# and leave free tracks on every layer. The block owns Metal1 to TopMetal1, so each of those layers is
# obstructed over the whole die except a hole around each pin of that layer, one spacing wide, which only the
# pin's own net can occupy.
write_abstract_lef $work/${name}_written.lef

set chip_layer [$tech findLayer TopMetal2]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [$chip_layer getRoutingLevel]} {
    lappend layers $layer
  }
}

set obstruction "  OBS\n"
foreach layer $layers {
  set spacing [$layer getSpacing]
  set holes   {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend holes [odb::newSetFromRect [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                           [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
        }
      }
    }
  }
  set cover [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {[llength $holes]} {
    set cover [odb::subtractSet $cover [odb::orSets $holes]]
  }

  append obstruction "    LAYER [$layer getName] ;\n"
  set count 0
  foreach rect [odb::getRectangles $cover] {
    set left   [expr {max([$rect xMin], [$die xMin])}]
    set bottom [expr {max([$rect yMin], [$die yMin])}]
    set right  [expr {min([$rect xMax], [$die xMax])}]
    set top    [expr {min([$rect yMax], [$die yMax])}]
    if {$left < $right && $bottom < $top} {
      append obstruction "      RECT [microns $left] [microns $bottom] [microns $right] [microns $top] ;\n"
      incr count
    }
  }
  puts "lsa views obstruction [$layer getName] [llength $holes] holes $count rectangles"
}
append obstruction "  END\n"

set file    [open $work/${name}_written.lef]
set written [read $file]
close $file
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $written span]} {
  utl::error FLW 932 "write_abstract_lef wrote no obstruction section."
}
set abstract [string replace $written [expr {[lindex $span 0] + 1}] [lindex $span 1] $obstruction]

set file [open $views/$name.lef w]
puts -nonewline $file $abstract
close $file
