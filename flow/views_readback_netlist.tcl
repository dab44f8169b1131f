# ----------------------------------------------------------------------------
# views_readback_netlist.tcl : netlist of lsa read back in OpenROAD
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] views_pins.tcl]

foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design lsa

set block [ord::get_db_block]
set ports [llength [$block getBTerms]]
set cells [llength [$block getInsts]]
set open  0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr open
    }
  }
}
set expected [llength [views_port_names $::env(VIEWS_PINS) $::env(VIEWS_SUPPLY)]]
puts "lsa views netlist [file tail $::env(VIEWS_NETLIST)] $ports ports, $cells cells, $open open inputs"
if {$ports != $expected || $open} {
  utl::error FLW 943 "The netlist has $ports ports, not $expected, or inputs left open."
}
puts "lsa views readback passed: [file tail $::env(VIEWS_NETLIST)]"
