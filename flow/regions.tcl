# ----------------------------------------------------------------------------
# regions.tcl : placement regions of the spine return combiners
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
