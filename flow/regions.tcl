# ----------------------------------------------------------------------------
# regions.tcl : placement fences of the bank slices
# ----------------------------------------------------------------------------

source flow/geometry.tcl

# ----------------------------------------------------------------------------
# Bank slices
# ----------------------------------------------------------------------------

# Each bank slice, with its kept request select, is held in a band along its macro's pin edge, so that only the
# request broadcast and the combined returns leave the spine. Row R1, R3 and R5 macros face down, the others up.
set bank_depth 34.0
set banks      0

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  if {![regexp {^g_bank\\?\[(\d+)\\?\]} [$macro getName] -> index]} {
    utl::error FLW 911 "Macro [$macro getName] carries no bank index."
  }

  set members {}
  foreach inst [$block getInsts] {
    if {$inst ne $macro && [regexp "^g_bank\\\\?\\\[$index\\\\?\\\]\\.u_bank\[./\]" [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 912 "No cells of bank slice $index."
  }

  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set top    [expr {double([$box yMin]) / $dbu - $halo_y}]
    set bottom [expr {$top - $bank_depth}]
  } else {
    set bottom [expr {double([$box yMax]) / $dbu + $halo_y}]
    set top    [expr {$bottom + $bank_depth}]
  }

  # The fence lies on whole rows and sites, or the legaliser leaves cells across its edge.
  set row_height 3.78
  set bottom     [expr {$core_bottom + ceil(($bottom - $core_bottom) / $row_height - 1e-6) * $row_height}]
  set top        [expr {$core_bottom + floor(($top - $core_bottom) / $row_height + 1e-6) * $row_height}]
  set left       [expr {$core_left + ceil(([$box xMin] / double($dbu) - $core_left) / $site_width - 1e-6) * $site_width}]
  set right      [expr {$core_left + floor(([$box xMax] / double($dbu) - $core_left) / $site_width + 1e-6) * $site_width}]

  set region [odb::dbRegion_create $block bank_$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region bank_$index]
  foreach inst $members {
    $group addInst $inst
  }
  incr banks
  puts [format "lsa region bank_%-10d %5d cells, %.1f to %.1f um" $index [llength $members] $bottom $top]
}
if {$banks != 16} {
  utl::error FLW 913 "Found $banks bank slices, expected 16."
}
