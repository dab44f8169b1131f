# ----------------------------------------------------------------------------
# fences.tcl : new cells join the fence they stand in
# ----------------------------------------------------------------------------

# Clock tree, repair and hold buffers join no group, so the legaliser cannot place them inside the bank or
# FIFO fences where the tools put them (DPL-0036). Before each legalisation every cell without a group that
# stands in a fence, and every buffer within 8 um of one, joins that fence's group.
proc lsa_join_fences {} {
  set block  [ord::get_db_block]
  set joined 0
  set fences {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  # Buffers in the few free rows between a fence and its neighbours join it too, since those rows fill first.
  set margin [expr {8 * [$block getDbUnitsPerMicron]}]
  foreach reach [list 0 $margin] {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      if {$reach > 0 && ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      foreach fence $fences {
        lassign $fence left bottom right top group
        if {$x >= $left - $reach && $x < $right + $reach && $y >= $bottom - $reach && $y < $top + $reach} {
          $group addInst $inst
          incr joined
          break
        }
      }
    }
  }
  puts "lsa fences: $joined cells joined their fence"
}

# The flow's own scripts legalise through this name too.
if {[info commands lsa_detailed_placement_unfenced] eq ""} {
  rename detailed_placement lsa_detailed_placement_unfenced
  proc detailed_placement {args} {
    lsa_join_fences
    lsa_detailed_placement_unfenced {*}$args
  }
}
