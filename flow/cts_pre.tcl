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

# The tree builder's buffers that stand inside a fence join it before legalisation.
source [file join [file dirname [file normalize [info script]]] fences.tcl]
