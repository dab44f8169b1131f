# ----------------------------------------------------------------------------
# report.tcl : figures of the placed design
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------

set cells       0
set logic_cells 0
set flops       0
set scan_flops  0
set cell_area   0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^sg13g2_(buf|inv|tie|dlygate)} $name]} {
    incr logic_cells
  }
  if {[regexp {^sg13g2_s?df} $name]} {
    incr flops
    if {[string match sg13g2_sdf* $name]} {
      incr scan_flops
    }
  }
}
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

puts [format "lsa figure %-24s %d"   cells                $cells]
puts [format "lsa figure %-24s %d"   logic_cells          $logic_cells]
puts [format "lsa figure %-24s %d"   flops                $flops]
puts [format "lsa figure %-24s %d"   scan_flops           $scan_flops]
puts [format "lsa figure %-24s %.0f" cell_area_um2        $cell_area]
puts [format "lsa figure %-24s %.0f" macro_area_um2       $macro_area]
puts [format "lsa figure %-24s %.0f" core_area_um2        $core_area]
puts [format "lsa figure %-24s %.2f" utilisation_pct      [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "lsa figure %-24s %.3f" setup_wns_${corner}_ns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts [format "lsa figure %-24s %.3f" setup_tns_${corner}_ns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  puts [format "lsa figure %-24s %.3f" hold_wns_${corner}_ns  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

if {$::env(LSA_REPORT) eq "full"} {
  source flow/report_full.tcl
}
