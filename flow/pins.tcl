# ----------------------------------------------------------------------------
# pins.tcl : signal pins by edge and interface
# ----------------------------------------------------------------------------

source flow/geometry.tcl

# Ports of a pattern in bit order
proc ports {args} {
  set names {}
  foreach pattern $args {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      utl::error FLW 911 "No port matches $pattern."
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Pins of one group, evenly spaced and centred on a point of an edge
proc place_group {edge names centre span} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set right [expr {double([$die xMax]) / [$block getDbUnitsPerMicron]}]
  set top   [expr {double([$die yMax]) / [$block getDbUnitsPerMicron]}]
  if {$edge in {west east}} {
    set layer Metal3
    set track 0.42
    set size  {0.8 0.2}
  } else {
    set layer Metal2
    set track 0.48
    set size  {0.2 0.8}
  }
  set pitch [expr {min(4.0, $span / [llength $names])}]
  set pitch [expr {max(1, floor($pitch / $track)) * $track}]
  set first [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
  set first [expr {round($first / $track) * $track}]
  foreach name $names {
    switch $edge {
      west  { set location [list 0.0 $first] }
      east  { set location [list $right $first] }
      north { set location [list $first $top] }
      south { set location [list $first 0.0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set first [expr {$first + $pitch}]
  }
}

# ----------------------------------------------------------------------------
# West and east: pixels, correlograms and the pass-through
# ----------------------------------------------------------------------------

# Pixels enter at the west end of spine C and correlograms leave at its east end. The pass-through runs along
# spine S, with each raw_out bit level with its raw_in bit.
set spine_span [expr {$spine_height - 2 * $halo_y}]
set spine_c    [expr {$spine_c_bottom + $spine_c_height / 2}]
set spine_s    [expr {$spine_s_bottom + $spine_height / 2}]

place_group west [ports pix_valid pix_sof pix_sol pix_data* pix_ready]    $spine_c $spine_span
place_group east [ports cgm_valid cgm_sop cgm_data* cgm_ready]            $spine_c $spine_span
place_group west [ports raw_in_valid raw_in_data*]                        $spine_s $spine_span
place_group east [ports raw_out_valid raw_out_data*]                      $spine_s $spine_span

# ----------------------------------------------------------------------------
# North: displacement, clocks, resets and registers
# ----------------------------------------------------------------------------

# The north corridor lies between the two macros of R1. Clocks and resets take its centre, the displacement
# unit its west half and the AHB slave its east half.
set corridor_left  [expr {$column_west + $macro_width + $halo_x}]
set corridor_right [expr {$column_east - $halo_x}]
set middle         [expr {$die_width / 2}]
set half_span      [expr {($corridor_right - $corridor_left) / 2 - 40.0}]

place_group north [ports rst_core_n clk_core hclk hresetn] $middle 80.0
place_group north [ports disp_valid disp_data* disp_ready] [expr {$middle - 40.0 - $half_span / 2}] $half_span
place_group north [ports ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_haddr* ahb_hwdata* \
                         ahb_hrdata* ahb_hreadyout ahb_hresp] \
                  [expr {$middle + 40.0 + $half_span / 2}] $half_span

# ----------------------------------------------------------------------------
# South: test
# ----------------------------------------------------------------------------

place_group south [ports test_mode scan_en scan_in* scan_out*] $middle 200.0
