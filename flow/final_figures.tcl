# ----------------------------------------------------------------------------
# final_figures.tcl : timing and area of the final layout
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Timing
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "lsa figure setup_wns_%s_ns          %.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts [format "lsa figure setup_tns_%s_ns          %.3f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  puts [format "lsa figure hold_wns_%s_ns           %.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $::env(REPORTS_DIR)/lsa_final_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 > $::env(REPORTS_DIR)/lsa_final_hold.rpt

# Cells and area, without fill and antenna diodes
set cells      0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match sg13g2_antenna* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "lsa figure cells                  %d"   $cells]
puts [format "lsa figure cell_area_um2          %.0f" $cell_area]
puts [format "lsa figure macro_area_um2         %.0f" $macro_area]
puts [format "lsa figure utilisation_pct        %.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
