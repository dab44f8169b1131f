# ----------------------------------------------------------------------------
# views_model.tcl : Liberty timing model of lsa at one corner
# ----------------------------------------------------------------------------

# With VIEWS_LIBERTY_MIN and VIEWS_SPEF_MIN the corner's late copies time the max paths and its early copies
# the min paths, which is the block's OCV as the timer sees it with derates.
set ocv [info exists ::env(VIEWS_LIBERTY_MIN)]
if {$ocv} {
  foreach library $::env(VIEWS_LIBERTY) {
    read_liberty -max $library
  }
  foreach library $::env(VIEWS_LIBERTY_MIN) {
    read_liberty -min $library
  }
} else {
  foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
  }
}
read_db $::env(VIEWS_ODB)
if {$ocv} {
  read_spef -max $::env(VIEWS_SPEF)
  read_spef -min $::env(VIEWS_SPEF_MIN)
} else {
  read_spef $::env(VIEWS_SPEF)
}

set clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
if {[info exists ::env(VIEWS_EFFECTIVE_SDC)]} {
  write_sdc -no_timestamp $::env(VIEWS_EFFECTIVE_SDC)
}

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name [[ord::get_db_block] getName] \
  $::env(VIEWS_MODEL)
