# ----------------------------------------------------------------------------
# report_full.tcl : paths, congestion and picture of the placed design
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -scenes fast -path_delay min -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# A trial global route on a copy in memory; nothing is written back.
set_thread_count $::env(NUM_CORES)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/lsa_place_congestion.rpt

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Outline, keep-outs, macros, cells and pins as boxes for flow/picture.py. Pins are drawn larger than they are,
# so that they show at the picture's scale.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]

proc box_line {kind x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
            [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}

set boxes [open $::env(REPORTS_DIR)/lsa_placed_boxes.tsv w]
foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $boxes [box_line $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
foreach box $macros {
  puts $boxes [box_line halo [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                 [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach box $macros {
  puts $boxes [box_line macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $boxes [box_line cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach bterm [$block getBTerms] {
  set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "pin"}]
  set size [expr {round(($kind eq "pin" ? 4 : 12) * $dbu)}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      puts $boxes [box_line $kind [expr {$x - $size}] [expr {$y - $size}] [expr {$x + $size}] [expr {$y + $size}]]
    }
  }
}
close $boxes
