# ----------------------------------------------------------------------------
# geometry.tcl : core, macro rows and spines of the floorplan
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width    [expr {double([$die dx]) / $dbu}]
set die_height   [expr {double([$die dy]) / $dbu}]
set core_left    [expr {double([$core xMin]) / $dbu}]
set core_right   [expr {double([$core xMax]) / $dbu}]
set core_bottom  [expr {double([$core yMin]) / $dbu}]
set core_top     [expr {double([$core yMax]) / $dbu}]

set master       [[ord::get_db] findMaster $::env(LSA_MACRO)]
set macro_width  [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
# Later stages of the flow no longer see the halo setting.
if {[info exists ::env(MACRO_PLACE_HALO)]} {
  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
}

# From north to south: R1, spine N, R2, R3, spine C, R4, R5, spine S, R6, with R2 and R3, and R4 and R5,
# back to back. Spines N and S are a whole number of Metal1 tracks high, which keeps every macro on the
# manufacturing grid, and spine C takes the remainder.
set back_to_back   10.0
set track_height   0.42
set spine_height   [expr {($core_top - $core_bottom - 6 * $macro_height - 2 * $back_to_back) / 3}]
set spine_height   [expr {floor($spine_height / $track_height) * $track_height}]
set spine_c_height [expr {$core_top - $core_bottom - 6 * $macro_height - 2 * $back_to_back - 2 * $spine_height}]

# Banks 0 to 4 face spine N, 5 to 10 spine C and 11 to 15 spine S, the grouping in which the crossbar combines
# their read returns.
#   row  orientation  banks       bottom edge
set rows [list \
    R1   R0           {0 1}       [expr {$core_top - $macro_height}] \
    R2   MX           {2 3 4}     [expr {$core_top - 2 * $macro_height - $spine_height}] \
    R3   R0           {5 6 7}     [expr {$core_top - 3 * $macro_height - $spine_height - $back_to_back}] \
    R4   MX           {8 9 10}    [expr {$core_bottom + 2 * $macro_height + $spine_height + $back_to_back}] \
    R5   R0           {11 12 13}  [expr {$core_bottom + $macro_height + $spine_height}] \
    R6   MX           {14 15}     $core_bottom]

set spine_s_bottom [expr {$core_bottom + $macro_height}]
set spine_c_bottom [expr {$core_bottom + 3 * $macro_height + $spine_height + $back_to_back}]
set spine_n_bottom [expr {$core_top - $macro_height - $spine_height}]

# Macros are flush with the west and east core edges, and R2 to R5 centre a third one between them. Every
# origin lies on the Metal2 track grid.
set site_width   0.48
set column_west  $core_left
set column_east  [expr {floor(($core_right - $macro_width) / $site_width) * $site_width}]
set column_mid   [expr {round(($core_left + $core_right - $macro_width) / 2 / $site_width) * $site_width}]
