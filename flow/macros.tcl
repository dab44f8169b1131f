# ----------------------------------------------------------------------------
# macros.tcl : six macro rows facing three logic spines
# ----------------------------------------------------------------------------

source flow/geometry.tcl

# ----------------------------------------------------------------------------
# Macros by bank
# ----------------------------------------------------------------------------

set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 901 "Macro [$inst getName] carries no bank index."
  }
  dict set banks $index $inst
}
if {[dict size $banks] != 16} {
  utl::error FLW 902 "Found [dict size $banks] macros, expected 16."
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# The pins of each row face the spine next to it, so R1, R3 and R5 are in R0 (pins down) and R2, R4 and R6
# in MX (pins up). The rows are set out with the spines in geometry.tcl.
foreach {row orientation members bottom} $rows {
  if {[llength $members] == 2} {
    set columns [list $column_west $column_east]
  } else {
    set columns [list $column_west $column_mid $column_east]
  }
  foreach index $members x $columns {
    set inst [dict get $banks $index]
    set x    [expr {round($x / 0.005) * 0.005}]
    set y    [expr {round($bottom / 0.005) * 0.005}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    puts [format "lsa macro %-3s bank %2d %-40s %s at %.3f %.3f" $row $index [$inst getName] $orientation $x $y]
  }
}
puts [format "lsa spines N and S %.3f um, spine C %.3f um, corridors %.3f um" $spine_height $spine_c_height \
        [expr {($core_right - $core_left - 3 * $macro_width) / 2}]]

source flow/regions.tcl
