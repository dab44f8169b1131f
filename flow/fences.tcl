# ----------------------------------------------------------------------------
# fences.tcl : cells added inside a fence join it before each legalisation
# ----------------------------------------------------------------------------

# Clock tree, repair, hold and antenna cells join no group, and the legaliser moves every cell that is not a
# member out of a fence, up to its reach and past the cells that fill the rows around it (DPL-0036). Before
# each legalisation, every movable cell that belongs to no group and stands inside a fence joins that fence's
# group, so it stays where the tool put it. Every stage after global placement that legalises sources this.
if {[info commands lsa_detailed_placement_alone] eq ""} {
  rename detailed_placement lsa_detailed_placement_alone
  proc detailed_placement {args} {
    set block  [ord::get_db_block]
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
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      foreach fence $fences {
        lassign $fence left bottom right top group
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
          $group addInst $inst
          incr joined
          break
        }
      }
    }
    puts "lsa fences: $joined cells joined the fences they stand in"
    lsa_detailed_placement_alone {*}$args
  }
}
