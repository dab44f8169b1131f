# ----------------------------------------------------------------------------
# route_fill.tcl : filler cells ahead of detailed routing
# ----------------------------------------------------------------------------

# Fillers placed before detailed routing route clean. FILL_CELLS holds no decap cell, since those break M1.b.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
