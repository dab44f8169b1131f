# ----------------------------------------------------------------------------
# cts_pre.tcl : macro clock gates taken off the register tree
# ----------------------------------------------------------------------------

# The tree builder balances every gate against the registers. The gates in front of the macros must instead
# see clk_core early, so they wait on a net of their own until cts_post.tcl hangs them near the root.
set block  [ord::get_db_block]
set branch [odb::dbNet_create $block macro_clock]
set gates  0
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  set drives_macro 0
  foreach pin [[$gated getNet] getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} {
      set drives_macro 1
    }
  }
  if {!$drives_macro} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {[[$clock_pin getNet] getName] ne "clk_core"} {
    error "cts_pre.tcl: macro clock gate [$inst getName] is not fed from clk_core"
  }
  $clock_pin disconnect
  $clock_pin connect $branch
  incr gates
}
if {$gates != 16} {
  error "cts_pre.tcl: found $gates macro clock gates, expected 16"
}
puts "lsa figure macro_clock_gates        $gates"

# ----------------------------------------------------------------------------
# Pass-through branch
# ----------------------------------------------------------------------------

# The pass-through stages stand at the west and east edges of spine S. They are port registers, which must
# see the clock within 0.5 ns of the mean, and the main tree reached them 0.5 to 0.8 ns late with 955 ps of
# slew. They hang from a root buffer of their own in the middle of spine S, which the tree builder treats as
# it treats a clock gate, and cts_branch.tcl delays that root to the mean. A net without a driver does not
# serve here: with -clk_nets the tree builder took none of these flops as sinks.
source [file join [file dirname [file normalize [info script]]] geometry.tcl]
set root_net    [[$block findBTerm clk_core] getNet]
set port_branch [odb::dbNet_create $block port_clock]
set port_root   [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] port_clock_root]
set port_flops  0
foreach pin [$root_net getITerms] {
  set inst [$pin getInst]
  if {![string match u_raw.* [$inst getName]]} {
    continue
  }
  if {[[$pin getMTerm] getName] ne "CLK"} {
    error "cts_pre.tcl: [$inst getName] takes clk_core on [[$pin getMTerm] getName]"
  }
  $pin disconnect
  $pin connect $port_branch
  incr port_flops
}
if {$port_flops != 258} {
  error "cts_pre.tcl: found $port_flops pass-through flops on clk_core, expected 258"
}
[$port_root findITerm A] connect $root_net
[$port_root findITerm X] connect $port_branch
$port_root setLocation [expr {round(($core_left + $core_right) / 2 * $dbu)}] \
  [expr {round(($spine_s_bottom + $spine_height / 2) * $dbu)}]
$port_root setPlacementStatus PLACED
puts "lsa figure port_clock_flops         $port_flops"

# ----------------------------------------------------------------------------
# Test clock of the hclk domain
# ----------------------------------------------------------------------------

# In shift the hclk domain runs on clk_core through the test clock mux. As a sink of the main tree the mux
# input was balanced like a register and then delayed further, so the hclk registers shifted 2 ns after the
# mean. The input waits on a net of its own, which cts_branch.tcl drives early enough for the hclk tree below
# the mux to end at the mean.
set test_branch [odb::dbNet_create $block test_clock]
set mux_pins {}
foreach pin [$root_net getITerms] {
  if {[[$pin getInst] getName] eq "u_hclk_mux.u_cell" && [[$pin getMTerm] getName] eq "A1"} {
    lappend mux_pins $pin
  }
}
if {[llength $mux_pins] != 1} {
  error "cts_pre.tcl: the test clock mux input u_hclk_mux.u_cell/A1 is not on clk_core"
}
[lindex $mux_pins 0] disconnect
[lindex $mux_pins 0] connect $test_branch
puts "lsa figure test_clock_mux_inputs    1"

# The tree builder's buffers that stand inside a fence join it before legalisation.
source [file join [file dirname [file normalize [info script]]] fences.tcl]
