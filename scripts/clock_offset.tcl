# ----------------------------------------------------------------------------
# clock_offset.tcl : macro and register clock arrivals at one corner
# ----------------------------------------------------------------------------

set odb        $::env(LSA_CLOCK_ODB)
set corner     $::env(LSA_CLOCK_CORNER)
set parasitics $::env(LSA_CLOCK_PARASITICS)
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit        $::env(PDK_ROOT)/ihp-sg13g2
set macro      RM_IHPSG13_1P_512x64_c2_bm_bist

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $kit/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
} elseif {$corner eq "fast"} {
  read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $kit/libs.ref/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
} else {
  error "clock_offset.tcl: unknown corner '$corner'"
}
read_db $odb
set ::clock_tree_built 1
read_sdc constraints/lsa_func.sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$parasitics eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} elseif {$parasitics eq "extract"} {
  # The final database carries the flow's via resistances of a few ohms, so the kit's are put back first.
  foreach {layer ohms} $::env(LSA_CLOCK_CUTS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set scale $::env(LSA_CLOCK_CAPACITANCE)
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  # extract_parasitics fills the database only; the timer sees the corner's wires once the SPEF is read back.
  write_spef $::env(LSA_CLOCK_SPEF)
  read_spef $::env(LSA_CLOCK_SPEF)
} else {
  read_spef $parasitics
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Macro clock pins carry their rising slew too, for the hold table of the macro's Liberty.
set macros [get_cells -hierarchical -filter "ref_name == $macro" *]
foreach pin [get_pins -of_objects $macros -filter "lib_pin_name =~ *CLK"] {
  puts "lsa arrival macro [get_full_name $pin] [get_property $pin arrival_max_rise]\
    [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise]"
}

# all_registers also returns the macros, whose clock pins are listed above and must not join the register mean.
set registers {}
foreach cell [all_registers -edge_triggered] {
  if {[get_property $cell ref_name] ne $macro} {
    lappend registers $cell
  }
}
foreach pin [get_pins -of_objects $registers -filter "is_clock == 1"] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"clk_core" ni $clocks} {
    continue
  }
  puts "lsa arrival register [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}
puts "lsa arrival end"
