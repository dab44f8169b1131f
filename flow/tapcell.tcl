# ----------------------------------------------------------------------------
# tapcell.tcl : rows cut around the macros
# ----------------------------------------------------------------------------

# The kit needs no tap cells. Rows stop a halo short of every macro, which keeps cells off the macro pin edges
# and out of the gap between back-to-back rows.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
