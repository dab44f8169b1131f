# ----------------------------------------------------------------------------
# broadcast.tcl : spine repeaters on the bank broadcast nets
# ----------------------------------------------------------------------------

source flow/test_nets.tcl
source flow/geometry.tcl

# A broadcast net from spine C reaches the five bank slices of an outer spine through one repeater at the
# mouth of a corridor, and the repeater fans out along that spine. Left to the Steiner trees of the resizer,
# each net crossed the macro rows once for every column of banks, about three times. The repeaters are not
# marked dont_touch, because the resizer then refuses to buffer the nets that they load.

# ----------------------------------------------------------------------------
# Banks and repeater sites
# ----------------------------------------------------------------------------

set spine_of_bank {}
foreach {row orientation members bottom} $rows {
  foreach index $members {
    if {$row in {R1 R2}} {
      dict set spine_of_bank $index north
    } elseif {$row in {R5 R6}} {
      dict set spine_of_bank $index south
    }
  }
}

set corridors [list [expr {($column_west + $macro_width + $column_mid) / 2}] \
                 [expr {($column_mid + $macro_width + $column_east) / 2}]]
set mouth_y   [dict create north [expr {$spine_n_bottom + 20.0}] \
                 south [expr {$spine_s_bottom + $spine_height - 20.0}]]

set master [[ord::get_db] findMaster sg13g2_buf_4]

# ----------------------------------------------------------------------------
# Broadcast nets
# ----------------------------------------------------------------------------

# The scan enable gets a tree of its own when the chains are stitched.
proc test_buffer {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      foreach port [[$pin getNet] getBTerms] {
        if {[$port getName] in {scan_en test_mode}} {
          return 1
        }
      }
    }
  }
  return 0
}

set broadcast {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }

  set excluded 0
  set banks {}
  set loads {}
  foreach pin [$net getITerms] {
    set name [[$pin getInst] getName]
    set index -1
    regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank} $name -> index
    if {[$pin isOutputSignal]} {
      if {$index >= 0 || [test_buffer [$pin getInst]]} {
        set excluded 1
      }
      continue
    }
    if {$index >= 0} {
      dict lappend loads $index $pin
      if {$index ni $banks} {
        lappend banks $index
      }
    }
  }
  if {!$excluded && [llength $banks] >= 8} {
    lappend broadcast [list $net $loads]
  }
}

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------

# Nets take the west and east corridors in turn. The repeaters of one corridor and spine stand on a grid of
# 12 um pitch, eleven wide and reaching into the spine from the mouth. On the third pass they stood at one
# point of each mouth, and 1,819 of the router's 2,327 last violations lay around those points.
set repeaters 0
set turn      0
set slots     {}
set columns   11
set pitch     12.0
foreach item $broadcast {
  lassign $item net loads
  set x [lindex $corridors [expr {$turn % 2}]]
  incr turn

  foreach spine {north south} {
    set moved {}
    dict for {index pins} $loads {
      if {[dict exists $spine_of_bank $index] && [dict get $spine_of_bank $index] eq $spine} {
        lappend moved {*}$pins
      }
    }
    if {[llength $moved] == 0} {
      continue
    }

    set name   broadcast_${spine}_$repeaters
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    foreach pin $moved {
      $pin disconnect
      $pin connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set slot [expr {[dict exists $slots $x,$spine] ? [dict get $slots $x,$spine] : 0}]
    dict set slots $x,$spine [expr {$slot + 1}]
    set inward [expr {$spine eq "north" ? 1 : -1}]
    set site_x [expr {$x + ($slot % $columns - $columns / 2) * $pitch}]
    set site_y [expr {[dict get $mouth_y $spine] + $inward * ($slot / $columns) * $pitch}]
    $buffer setLocation [expr {round($site_x * $dbu)}] [expr {round($site_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr repeaters
  }
}
global_connect

puts [format "lsa figure broadcast_nets           %d" [llength $broadcast]]
puts [format "lsa figure broadcast_repeaters      %d" $repeaters]
