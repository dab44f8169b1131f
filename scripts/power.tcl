# ----------------------------------------------------------------------------
# power.tcl : static power of one testbench run
# ----------------------------------------------------------------------------

# Settings come from the environment, so that one script serves the placed and the routed database.
set odb        $::env(LSA_POWER_ODB)
set vcd        $::env(LSA_POWER_VCD)
set parasitics $::env(LSA_POWER_PARASITICS)
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $odb

# The routed database has its tree, so the SDC propagates the clocks.
if {$parasitics ne "placement"} {
  set ::clock_tree_built 1
}
read_sdc constraints/lsa_func.sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$parasitics eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} elseif {$parasitics eq "extract"} {
  # The extracted values stay in the database and do not reach the timer until they are read back: without
  # this the wires had no capacitance (idle 26.3% and partial 70.0% on the first pass, 20.9% and 67.0% with
  # its parasitics).
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  set spef [file join [file dirname $vcd] [file rootname [file tail $vcd]].spef]
  write_spef $spef
  read_spef $spef
} else {
  read_spef $parasitics
}

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------

read_vcd -scope lsa_tb/dut $vcd
report_activity_annotation
puts "lsa power begin"
report_power -digits 6
puts "lsa power end"
