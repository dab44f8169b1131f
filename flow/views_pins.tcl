# ----------------------------------------------------------------------------
# views_pins.tcl : port names from the pin order file
# ----------------------------------------------------------------------------

# Names of the ports in the pin order file, with or without the bidirectional supply ports
proc views_port_names {path supply} {
  set file  [open $path]
  gets $file
  set names {}
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {$supply || [lindex $words end] ne "inout"} {
      lappend names [lindex $words 0]
    }
  }
  close $file
  return [lsort -unique $names]
}
