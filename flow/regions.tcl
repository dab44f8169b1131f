# ----------------------------------------------------------------------------
# regions.tcl : placement regions of return combiners and bank slices
# ----------------------------------------------------------------------------

# Each spine's return combiner is kept as one module by synthesis. An inclusive region holds its cells in
# that spine, so that only its three combined buses cross a corridor (review finding R10).
source flow/geometry.tcl

#   instance        bottom             height
set spines [list \
    u_spine_north   $spine_n_bottom    $spine_height \
    u_spine_centre  $spine_c_bottom    $spine_c_height \
    u_spine_south   $spine_s_bottom    $spine_height]

foreach {name bottom height} $spines {
  set members {}
  foreach inst [$block getInsts] {
    if {[string match "*u_xbar?${name}?*" [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 910 "No cells of the return combiner $name."
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($core_right * $dbu)}] [expr {round(($bottom + $height) * $dbu)}]
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "lsa region %-15s %5d cells, %.1f to %.1f um" $name [llength $members] $bottom \
          [expr {$bottom + $height}]]
}

# ----------------------------------------------------------------------------
# Bank slices
# ----------------------------------------------------------------------------

# Each bank slice, with its kept request select, is held in a band along its macro's pin edge, so that only the
# request broadcast and the combined returns leave the spine. Row R1, R3 and R5 macros face down, the others up.
set bank_depth 40.0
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

  set region [odb::dbRegion_create $block bank_$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] [expr {round($bottom * $dbu)}] [$box xMax] [expr {round($top * $dbu)}]
  foreach inst $members {
    $region addInst $inst
  }
  incr banks
  puts [format "lsa region bank_%-10d %5d cells, %.1f to %.1f um" $index [llength $members] $bottom $top]
}
if {$banks != 16} {
  utl::error FLW 913 "Found $banks bank slices, expected 16."
}
