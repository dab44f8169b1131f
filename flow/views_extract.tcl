# ----------------------------------------------------------------------------
# views_extract.tcl : parasitics of lsa at one corner
# ----------------------------------------------------------------------------

read_db $::env(VIEWS_ODB)

define_process_corner -ext_model_index 0 $::env(VIEWS_CORNER)
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
