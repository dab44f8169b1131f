# ----------------------------------------------------------------------------
# pdn.tcl : supply grid of rails, Metal5 and TopMetal1 straps
# ----------------------------------------------------------------------------

source flow/geometry.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

# Metal1 rails
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# TopMetal1 vertical straps
# A VDD and VSS pair is centred on every 36th of the die width, so that pairs fall on the supply pins at 1/6,
# 1/4, 1/2, 3/4 and 5/6 of the width.
set top_width      10.0
set top_spacing    4.0
set top_pitch      [expr {round($die_width / 36 * 100) / 100.0}]
set top_offset     [expr {$top_pitch - $top_spacing / 2 - $top_width / 2 - $core_left}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_spacing -pitch $top_pitch \
  -offset $top_offset -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# Metal5 horizontal straps run across every macro and join its Metal4 supply pins to the TopMetal1 straps.
# VDD and VSS alternate every 17 um. The VDD! pins are only 38.8 um long, at the pin edge, so a pitch of 34 um
# puts a whole VDD strap across them whatever the orientation. The spines keep Metal5 for signals.
set metal5_width 2.4
set metal5_pitch 34.0

define_pdn_grid -name macros -macro -cells $::env(LSA_MACRO)
add_pdn_stripe -grid macros -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -spacing [expr {$metal5_pitch / 2 - $metal5_width}] -offset 4.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}
