# ----------------------------------------------------------------------------
# tracks.tcl : routing tracks on the cells' grid
# ----------------------------------------------------------------------------

# Metal1 to Metal5 follow the site width in x and the Metal1 pitch in y, so that pins of every cell lie on a
# track. TopMetal2 belongs to the chip and gets no tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
# TopMetal1's LEF pitch of 2.28 um is below its width plus spacing (3.28 um), so the detailed router could use
# only every second track while global routing counted them all.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
