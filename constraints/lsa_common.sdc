# ----------------------------------------------------------------------------
# lsa_common.sdc : clocks, budgets and exceptions of every mode
# ----------------------------------------------------------------------------

# The mode file sets lsa_mode to func, shift or mbist before sourcing this.
if {$lsa_mode ni {func shift mbist}} {
  error "lsa_common.sdc: unknown mode '$lsa_mode'"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set macros     [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$lsa_mode eq "shift"} {
  set core_period 40.0
} else {
  set core_period 8.547
}
set hclk_period    20.0
set hold_margin    0.050

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -hold  $hold_margin                  [get_clocks clk_core]

# In shift mode the clock mux feeds the hclk domain from clk_core, so hclk is not a clock.
if {$lsa_mode ne "shift"} {
  create_clock -name hclk -period $hclk_period [get_ports hclk]
  set_clock_uncertainty -setup [expr {0.03 * $hclk_period}] [get_clocks hclk]
  set_clock_uncertainty -hold  $hold_margin                  [get_clocks hclk]
}

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

if {$lsa_mode eq "shift"} {
  # In test mode the clock mux feeds the hclk domain from clk_core and the reset synchronisers are bypassed.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Mission modes run with the clock mux on hclk and the reset synchronisers in the path.
  set_case_analysis 0 [get_ports test_mode]
  # Mission modes never shift, so every clock gate follows its functional enable.
  set_case_analysis 0 [get_ports scan_en]
}

# BIST select
# The select is the register behind every macro's A_BIST_EN, found through the buffers that repair puts in front
# of the macros.
if {$lsa_mode eq "mbist"} {
  set bist_pins   [get_pins -of_objects $macros -filter "lib_pin_name == A_BIST_EN"]
  set bist_select [get_pins -of_objects [get_cells [get_fanin -to $bist_pins -flat -only_cells -startpoints_only]] \
                     -filter "direction == output"]
  # The BIST select holds 1 for the whole run, so the macros take their BIST ports.
  set_case_analysis 1 $bist_select
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

if {$tree_built} {
  set_propagated_clock [all_clocks]
} else {
  # Before the tree exists, model the planned macro branch: the macro clock pins and their clock gates see
  # clk_core 1.0 ns ahead of the registers.
  set macro_offset 1.0
  set macro_clocks [get_pins -of_objects $macros -filter "lib_pin_name =~ *CLK"]
  set macro_gates  [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $macro_clocks] \
                      -filter "direction == output"]]
  set gate_clocks  [get_pins -of_objects $macro_gates -filter "lib_pin_name == CLK"]
  set_clock_latency -clock clk_core [expr {-$macro_offset}] [concat $macro_clocks $gate_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.020                         [all_outputs]

# The kit's macro views limit A_DOUT to 6.4e-14 pF, the farad figure of the 64 fF that their delay tables
# reach. Those pins are held to 64 fF instead.
set_max_capacitance 0.064 [get_pins -of_objects $macros -filter "lib_pin_name =~ A_DOUT*"]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Tester ports in shift and capture
# ----------------------------------------------------------------------------

# The tester drives and strobes every port a quarter of the 40 ns shift period from the clock. The mission
# budgets further down do not apply, so the file ends here in shift mode.
if {$lsa_mode eq "shift"} {
  set tester_budget [expr {0.25 * $core_period}]
  set tester        [at_mean_arrival clk_core]
  set tester_inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {clk_core hclk test_mode}} {
      lappend tester_inputs $port
    }
  }

  set_input_delay  {*}$tester -max $tester_budget $tester_inputs
  set_input_delay  {*}$tester -min 0.0            $tester_inputs
  set_output_delay {*}$tester -max $tester_budget [all_outputs]
  set_output_delay {*}$tester -min 0.0            [all_outputs]
  return
}

# ----------------------------------------------------------------------------
# clk_core interfaces
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk_core]

# Pixels
set pixel_in  [get_ports pix_* -filter "direction == input"]
set pixel_out [get_ports pix_* -filter "direction == output"]
set_input_delay  {*}$core -max 3.4 $pixel_in
set_input_delay  {*}$core -min 0.0 $pixel_in
set_output_delay {*}$core -max 3.4 $pixel_out
set_output_delay {*}$core -min 0.0 $pixel_out

# Displacement
set disp_in  [get_ports disp_* -filter "direction == input"]
set disp_out [get_ports disp_* -filter "direction == output"]
set_input_delay  {*}$core -max 3.8 $disp_in
set_input_delay  {*}$core -min 0.0 $disp_in
set_output_delay {*}$core -max 3.8 $disp_out
set_output_delay {*}$core -min 0.0 $disp_out

# Correlograms
set cgm_in  [get_ports cgm_* -filter "direction == input"]
set cgm_out [get_ports cgm_* -filter "direction == output"]
set_input_delay  {*}$core -max 3.8 $cgm_in
set_input_delay  {*}$core -min 0.0 $cgm_in
set_output_delay {*}$core -max 3.8 $cgm_out
set_output_delay {*}$core -min 0.0 $cgm_out

# Pass-through
set raw_in  [get_ports raw_in_*]
set raw_out [get_ports raw_out_*]
set_input_delay  {*}$core -max 4.7 $raw_in
set_input_delay  {*}$core -min 0.0 $raw_in
set_output_delay {*}$core -max 4.7 $raw_out
set_output_delay {*}$core -min 0.0 $raw_out

# Scan ports
# The chains only shift in test mode. In mission modes the ports keep a quarter-period budget, so that they stay
# timed without loading the chain ends.
set scan_budget [expr {0.25 * $core_period}]
set_input_delay  {*}$core -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$core -min 0.0          [get_ports scan_in*]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0.0          [get_ports scan_out*]

# ----------------------------------------------------------------------------
# hclk interfaces
# ----------------------------------------------------------------------------

set fabric [at_mean_arrival hclk]

# AHB-Lite
set ahb_in  [get_ports ahb_* -filter "direction == input"]
set ahb_out [get_ports ahb_* -filter "direction == output"]
set_input_delay  {*}$fabric -max 9.0 $ahb_in
set_input_delay  {*}$fabric -min 0.0 $ahb_in
set_output_delay {*}$fabric -max 9.0 $ahb_out
set_output_delay {*}$fabric -min 0.0 $ahb_out

# Fabric reset
# The chip releases hresetn on an hclk edge, so it carries the AHB budget and its release is timed as recovery and
# removal.
set_input_delay {*}$fabric -max 9.0 [get_ports hresetn]
set_input_delay {*}$fabric -min 0.0 [get_ports hresetn]

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------

# Configuration, status and BIST words cross as held words behind toggle handshakes. A word must settle within
# one clk_core period, ahead of the synchronised toggle, so the crossings are bounded by that period.
set crossing_bound $core_period

# Configuration words and their request toggles cross from hclk to clk_core, bounded as above.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# The synchronisers on the clk_core side make hold across the crossing meaningless.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# Status words and acknowledge toggles cross from clk_core to hclk, bounded as above.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# The synchronisers on the hclk side make hold across the crossing meaningless.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# hresetn also reaches the clk_core crossing ends, through the synchroniser u_rst_xcore on clk_core. Its path
# there counts from the AHB budget at the pin and is bounded by one clk_core period beyond it.
set_max_delay [expr {9.0 + $core_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_core]

# rst_core_n is asserted asynchronously and released through reset synchronisers, and it reaches the hclk
# crossing ends through the synchroniser u_rst_xhclk on hclk, so only its delay to those flops is bounded, by
# one clk_core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# rst_core_n has no clock at the pin, so it has no hold relation.
set_false_path -hold -from [get_ports rst_core_n]
