# ----------------------------------------------------------------------------
# regions.tcl : placement fences of the bank slices and the output FIFO
# ----------------------------------------------------------------------------

source flow/geometry.tcl

# ----------------------------------------------------------------------------
# Bank slices
# ----------------------------------------------------------------------------

# Each bank slice, with its kept request select, is held in a band along its macro's pin edge, so that only the
# request broadcast and the combined returns leave the spine. Row R1, R3 and R5 macros face down, the others up.
set bank_depth 34.0
set banks      0

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  if {![regexp {^g_bank\\?\[(\d+)\\?\]} [$macro getName] -> index]} {
    utl::error FLW 911 "Macro [$macro getName] carries no bank index."
  }

  set members {}
  foreach inst [$block getInsts] {
    if {$inst ne $macro && [regexp "^g_bank\\\\?\\\[$index\\\\?\\\]\\.u_bank\[./\]" [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 912 "No cells of bank slice $index."
  }

  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set top    [expr {double([$box yMin]) / $dbu - $halo_y}]
    set bottom [expr {$top - $bank_depth}]
  } else {
    set bottom [expr {double([$box yMax]) / $dbu + $halo_y}]
    set top    [expr {$bottom + $bank_depth}]
  }

  # The fence lies on whole rows and sites, or the legaliser leaves cells across its edge.
  set row_height 3.78
  set bottom     [expr {$core_bottom + ceil(($bottom - $core_bottom) / $row_height - 1e-6) * $row_height}]
  set top        [expr {$core_bottom + floor(($top - $core_bottom) / $row_height + 1e-6) * $row_height}]
  set left       [expr {$core_left + ceil(([$box xMin] / double($dbu) - $core_left) / $site_width - 1e-6) * $site_width}]
  set right      [expr {$core_left + floor(([$box xMax] / double($dbu) - $core_left) / $site_width + 1e-6) * $site_width}]

  set region [odb::dbRegion_create $block bank_$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region bank_$index]
  foreach inst $members {
    $group addInst $inst
  }
  incr banks
  puts [format "lsa region bank_%-10d %5d cells, %.1f to %.1f um" $index [llength $members] $bottom $top]
}
if {$banks != 16} {
  utl::error FLW 913 "Found $banks bank slices, expected 16."
}

# ----------------------------------------------------------------------------
# Output FIFO
# ----------------------------------------------------------------------------

# The FIFO's 24 entries hold about 40% of the flops. Left free, placement spread them from spine C through
# the east corridors into spine S, and every entry's clock tree and read word then crossed the R4 and R5 row
# pair. A fence at the east end of spine C, beside the correlogram pins, holds the FIFO's named cells and its
# read multiplexer, the unnamed cells that lie both behind a FIFO register and ahead of one. Cells that later
# stages add inside a fence join it (flow/fences.tcl), so the fence is sized for about 55% of its rows.
set fifo_width  1152.0
set fifo_margin 15.12

proc lsa_sequential {inst} {
  return [regexp {dfr|sdf|dll|lgcp|slgcp} [[$inst getMaster] getName]]
}

# Cells one combinational step from a set of cells, forwards (through outputs) or backwards (through inputs)
proc lsa_cone {seeds direction depth} {
  set cone  [dict create]
  set front $seeds
  for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach inst $front {
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {($direction eq "forward") != [$pin isOutputSignal]} {
          continue
        }
        foreach other [$net getITerms] {
          if {($direction eq "forward") == [$other isOutputSignal]} {
            continue
          }
          set cell [$other getInst]
          if {[[$cell getMaster] isBlock] || [lsa_sequential $cell] || [dict exists $cone $cell]} {
            continue
          }
          dict set cone $cell 1
          lappend next $cell
        }
      }
    }
    set front $next
  }
  return $cone
}

set named {}
set registers {}
foreach inst [$block getInsts] {
  if {[string match "u_fifo.*" [$inst getName]]} {
    lappend named $inst
    if {[lsa_sequential $inst]} {
      lappend registers $inst
    }
  }
}
if {[llength $registers] < 1500} {
  utl::error FLW 914 "Found [llength $registers] FIFO registers, expected about 1,600."
}
set forward  [lsa_cone $registers forward 16]
set backward [lsa_cone $registers backward 16]
set members  $named
set multiplexer 0
dict for {inst flag} $forward {
  if {[dict exists $backward $inst] && ![string match "u_fifo.*" [$inst getName]] && [$inst getGroup] eq "NULL"} {
    lappend members $inst
    incr multiplexer
  }
}

set left   [expr {$core_left + floor(($core_right - $fifo_width - $core_left) / $site_width) * $site_width}]
set bottom [expr {$spine_c_bottom + $halo_y + $bank_depth + $fifo_margin}]
set top    [expr {$spine_c_bottom + $spine_c_height - $halo_y - $bank_depth - $fifo_margin}]
set bottom [expr {$core_bottom + ceil(($bottom - $core_bottom) / $row_height - 1e-6) * $row_height}]
set top    [expr {$core_bottom + floor(($top - $core_bottom) / $row_height + 1e-6) * $row_height}]

set area 0.0
foreach inst $members {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set region [odb::dbRegion_create $block fifo]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round($top * $dbu)}]
set group [odb::dbGroup_create $region fifo]
foreach inst $members {
  $group addInst $inst
}
puts [format "lsa region fifo  %5d cells (%d of the read multiplexer), %.0f um2, x %.1f to %.1f um, y %.1f to %.1f um, %.0f%% full" \
        [llength $members] $multiplexer $area $left $core_right $bottom $top \
        [expr {100.0 * $area / (($core_right - $left) * ($top - $bottom))}]]
