# ----------------------------------------------------------------------------
# supply_pins.tcl : five TopMetal1 block pins per rail
# ----------------------------------------------------------------------------

source flow/geometry.tcl

set tech  [ord::get_db_tech]
set layer [$tech findLayer TopMetal1]
set depth [expr {round(10.0 * $dbu)}]

# Pin positions as fractions of the die width
#   edge   fraction
set taps {
    north  1/6
    north  1/2
    north  5/6
    south  1/4
    south  3/4
}

# pdngen makes a pin of every strap end at the die edge. Those are replaced by the five taps.
foreach name {VDD VSS} {
  set net   [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial

  # Full-height TopMetal1 straps of this net
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
        lappend straps $box
      }
    }
  }
  if {![llength $straps]} {
    utl::error FLW 921 "$name has no TopMetal1 strap from edge to edge."
  }

  foreach {edge fraction} $taps {
    set target [expr "double([$die dx]) * $fraction"]
    set best   ""
    foreach box $straps {
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $target)}]
      if {$best eq "" || $distance < $best_distance} {
        set best          $box
        set best_distance $distance
      }
    }
    if {$edge eq "north"} {
      set bottom [expr {[$die yMax] - $depth}]
      set top    [$die yMax]
    } else {
      set bottom [$die yMin]
      set top    [expr {[$die yMin] + $depth}]
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [$best xMin] $bottom [$best xMax] $top
    $bpin setPlacementStatus FIRM
    puts [format "lsa supply pin %s %s at x %.2f um (target %.2f)" $name $edge \
            [expr {([$best xMin] + [$best xMax]) / 2.0 / $dbu}] [expr {$target / $dbu}]]
  }
}
