# ----------------------------------------------------------------------------
# route_layers.tcl : signal layers and global routing capacity
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Clock nets take Metal4 to TopMetal1. On Metal2 and Metal3 the global router led the clock trunks round the
# middle macros of rows R2 and R3 through the crowded corridors (clknet_1_0_0_clk_pipe spanned x = 0 to
# 1231 um for pins between x = 1085 and 1220 um), and hold fell from +0.06 ns at the tree to -2.198 ns.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1

# Metal2 and Metal3 carry most pin access, and the detailed router slows down when they are crowded, so
# global routing leaves them more room. Metal2 keeps 45% rather than 35%, because the vertical crossings at
# the macro pin edges of spine C overflowed with 35%. Metal4 and TopMetal1 carry no cell pins, so they keep
# all but 5%.
#
# Global routing counts every track, but where the track pitch is below the width plus spacing the detailed
# router can use only every second track (TopMetal1 at 2.28 um needs 3.28 um). Each adjustment is therefore
# raised to the share of tracks that can be used.
foreach {name adjustment} {
  Metal2     0.55
  Metal3     0.50
  Metal4     0.05
  Metal5     0.15
  TopMetal1  0.05
} {
  set layer [$tech findLayer $name]
  set tracks [$block findTrackGrid $layer]
  if { [$layer getDirection] == "VERTICAL" } {
    set lines [$tracks getGridX]
  } else {
    set lines [$tracks getGridY]
  }
  set pitch [expr { [lindex $lines 1] - [lindex $lines 0] }]
  set stride [expr { int(ceil(double([$layer getWidth] + [$layer getSpacing]) / $pitch)) }]
  set adjustment [expr { 1.0 - (1.0 - $adjustment) / $stride }]
  puts [format "lsa figure grt_adjustment_%-10s %.3f" $name $adjustment]
  set_global_routing_layer_adjustment $name $adjustment
}
