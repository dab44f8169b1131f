# ----------------------------------------------------------------------------
# floorplan.tcl : outline sized from the synthesised area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Synthesised area
# ----------------------------------------------------------------------------

# ABC's buffers are left out, because the floorplan removes them before placement.
set cells          0
set logic_cells    0
set cell_area      0.0
set logic_area     0.0
set macros         0
set macro_area     0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_buf_* $name]} {
    continue
  }
  set logic_area [expr {$logic_area + $area}]
  if {![string match sg13g2_tie* $name]} {
    incr logic_cells
  }
}

if {$::env(LSA_CELL_AREA_UM2) ne ""} {
  set sizing_area $::env(LSA_CELL_AREA_UM2)
  set sizing_from "fixed figure"
} else {
  set sizing_area $logic_area
  set sizing_from "synthesised netlist"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die is 1.2 times as wide as it is tall, and the core holds cells and macros at 50%. The margins put the
# core on the site and Metal1 track grid.
set utilisation  0.50
set aspect       1.2
set site_width   0.48
set row_height   3.78
set margin_x     [expr {21 * $site_width}]
set margin_y     [expr {3 * $row_height}]

set core_area    [expr {($sizing_area + $macro_area) / $utilisation}]
set skew         [expr {2 * $aspect * $margin_y - 2 * $margin_x}]
set core_height  [expr {(-$skew + sqrt($skew * $skew + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set core_height  [expr {round($core_height / $row_height) * $row_height}]
set core_width   [expr {$aspect * ($core_height + 2 * $margin_y) - 2 * $margin_x}]
set core_width   [expr {round($core_width / $site_width) * $site_width}]
set die_width    [expr {$core_width + 2 * $margin_x}]
set die_height   [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                        [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/lsa_outline.rpt w]
puts $report [format "%-28s %s"   "sized from"                $sizing_from]
puts $report [format "%-28s %d"   "cells"                     $cells]
puts $report [format "%-28s %d"   "cells without buffers, ties" $logic_cells]
puts $report [format "%-28s %.0f" "cell area um2"             $cell_area]
puts $report [format "%-28s %.0f" "cell area without buffers" $logic_area]
puts $report [format "%-28s %d"   "macros"                    $macros]
puts $report [format "%-28s %.0f" "macro area um2"            $macro_area]
puts $report [format "%-28s %.0f" "sizing area um2"           $sizing_area]
puts $report [format "%-28s %.3f x %.3f" "core um"            $core_width $core_height]
puts $report [format "%-28s %.3f x %.3f" "die um"             $die_width $die_height]
puts $report [format "%-28s %.2f" "utilisation pct" \
                [expr {100.0 * ($sizing_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts "lsa outline: die $::env(DIE_AREA), core $::env(CORE_AREA) ($sizing_from)"
