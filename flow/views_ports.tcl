# ----------------------------------------------------------------------------
# views_ports.tcl : worst slack at every port, by clock
# ----------------------------------------------------------------------------

# One line per signal port, check and clock: the worst slack of the paths that start at an input and are
# captured on the clock, or that are launched on the clock and end at an output. Ports with no constrained path
# on any clock get one line with none.
proc views_port_slacks {path} {
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [list [get_name $clock] $clock]
  }
  set ports {}
  foreach object [get_ports *] {
    if {[get_property $object direction] in {input output inout}} {
      lappend ports [list [get_full_name $object] $object]
    }
  }

  set file [open $path w]
  puts $file "port\tdirection\tcheck\tclock\tslack_ns"
  foreach entry [lsort -dictionary -index 0 $ports] {
    lassign $entry port object
    set direction [get_property $object direction]
    foreach check {max min} {
      set found 0
      foreach clock [lsort -index 0 $clocks] {
        lassign $clock name clock
        if {$direction eq "input"} {
          set ends [find_timing_paths -from $object -to $clock -path_delay $check \
                      -group_path_count 1 -endpoint_path_count 1]
        } else {
          set ends [find_timing_paths -from $clock -to $object -path_delay $check \
                      -group_path_count 1 -endpoint_path_count 1]
        }
        set worst ""
        foreach end $ends {
          if {![$end is_unconstrained]} {
            set slack [sta::time_sta_ui [$end slack]]
            if {$worst eq "" || $slack < $worst} {
              set worst $slack
            }
          }
        }
        if {$worst ne ""} {
          puts $file [format "%s\t%s\t%s\t%s\t%.4f" $port $direction $check $name $worst]
          incr found
        }
      }
      if {!$found} {
        puts $file "$port\t$direction\t$check\tnone\tnone"
      }
    }
  }
  close $file
}
