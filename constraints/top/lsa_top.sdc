# ----------------------------------------------------------------------------
# lsa_top.sdc : lsa instances in the chip top, by mode
# ----------------------------------------------------------------------------

# Each mode's copy of this file sets lsa_mode at its top. The chip names the clocks that it brings to the
# instances in lsa_clocks, a dict from the block's clock pins to the chip's clock names. A pin that it leaves
# out gets a clock of the block's own period at the instance pin, which serves a trial of the block alone.
if {$lsa_mode ni {func shift mbist}} {
  error "lsa_top.sdc: unknown mode '$lsa_mode'"
}
if {![info exists lsa_clocks]} {
  set lsa_clocks {}
}

set lsa_cells [get_cells -hierarchical -filter "ref_name == lsa" *]
if {![llength $lsa_cells]} {
  error "lsa_top.sdc: the design has no instance of lsa"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Periods that the block was closed for (ns). In the shift mode hclk is not a clock, because the test clock
# mux feeds the hclk domain from clk_core.
#   mode    clk_core  hclk
set lsa_periods {
    func   {8.547     20.0}
    shift  {40.0      {}}
    mbist  {8.547     20.0}
}
lassign [dict get $lsa_periods $lsa_mode] core_period hclk_period

foreach cell $lsa_cells {
  set instance [get_full_name $cell]
  set clocks   $lsa_clocks
  foreach {pin period} [list clk_core $core_period hclk $hclk_period] {
    if {$period eq ""} {
      continue
    }
    if {[dict exists $clocks $pin]} {
      set clock [get_clocks [dict get $clocks $pin]]
      if {[get_property $clock period] < $period - 0.0005} {
        error "lsa_top.sdc: [get_name $clock] at $instance/$pin is faster than the block's $period ns"
      }
    } else {
      create_clock -name $instance/$pin -period $period [get_pins $instance/$pin]
      set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $instance/$pin]
      set_clock_uncertainty -hold  0.050                   [get_clocks $instance/$pin]
      set_propagated_clock [get_clocks $instance/$pin]
      dict set clocks $pin $instance/$pin
    }
  }
  set lsa_instance_clocks($instance) $clocks
}

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

foreach cell $lsa_cells {
  set instance [get_full_name $cell]
  if {$lsa_mode eq "shift"} {
    # Test mode feeds the hclk domain from clk_core and bypasses the reset synchronisers. The tester drives
    # scan_en, so it is left free.
    set_case_analysis 1 [get_pins $instance/test_mode]
  } else {
    # Mission modes hold the test ports low, so every clock gate follows its functional enable.
    set_case_analysis 0 [get_pins $instance/test_mode]
    set_case_analysis 0 [get_pins $instance/scan_en]
  }
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# The model's checks already hold the block's 5% OCV and its delay arcs none, so the instances take the
# block's cell derate on their delays and none on their checks, whatever the chip sets for its own cells.
set_timing_derate -cell_delay -early 0.95 $lsa_cells
set_timing_derate -cell_delay -late  1.05 $lsa_cells
set_timing_derate -cell_check -early 1.0  $lsa_cells
set_timing_derate -cell_check -late  1.0  $lsa_cells

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# The shift mode holds both resets high, and the model times them as the tester's inputs.
if {$lsa_mode ne "shift"} {
  foreach cell $lsa_cells {
    set instance [get_full_name $cell]

    # rst_core_n is asserted asynchronously and released through the block's reset synchronisers, so the chip's
    # part of its path is bounded by one clk_core period, as the block bounds its own part, and has no hold
    # relation.
    set_max_delay $core_period -ignore_clock_latency -to [get_pins $instance/rst_core_n]
    set_false_path -hold -to [get_pins $instance/rst_core_n]

    # hresetn is released on an hclk edge and meets the model's recovery and removal on hclk. It also reaches
    # the clk_core ends of the crossings through their own reset synchroniser, across the asynchronous clocks,
    # so that check keeps only a bound of the AHB budget and one clk_core period, as in the block.
    set hresetn [get_pins $instance/hresetn]
    set core    [get_clocks [dict get $lsa_instance_clocks($instance) clk_core]]
    set fabric  [get_clocks [dict get $lsa_instance_clocks($instance) hclk]]
    set_max_delay [expr {9.0 + $core_period}] -ignore_clock_latency -from $fabric -through $hresetn -to $core
    set_false_path -hold -from $fabric -through $hresetn -to $core
  }
}
