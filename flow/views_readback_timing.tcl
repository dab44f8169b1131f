# ----------------------------------------------------------------------------
# views_readback_timing.tcl : models, parasitics and chip SDC read back in OpenSTA
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] views_pins.tcl]

set kind $::env(VIEWS_READBACK)

# Timing model
if {$kind eq "liberty"} {
  set ports [views_port_names $::env(VIEWS_PINS) 0]
  foreach model $::env(VIEWS_MODELS) {
    read_liberty $model
    set file [open $model]
    regexp {library\s*\(\s*"?([^")\s]+)} [read $file 200] -> library
    close $file
    set missing {}
    foreach port $ports {
      if {![llength [get_lib_pins -quiet $library/lsa/$port]]} {
        lappend missing $port
      }
    }
    set found [expr {[llength $ports] - [llength $missing]}]
    puts "lsa views liberty [file tail $model] $library $found of [llength $ports] ports"
    if {[llength $missing]} {
      error "[file tail $model] lacks [lrange $missing 0 7]"
    }
  }
}

# Parasitics of one corner
if {$kind eq "spef"} {
  foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design lsa
  read_spef $::env(VIEWS_SPEF)

  # A driver without parasitics passes only when nothing loads it, as with unused inputs and the clock tree's
  # dummy loads.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  puts $report
  set loaded 0
  set idle   0
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    if {[string first / $name] >= 0} {
      set pin [get_pins $name]
    } else {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    set net   [$pin net]
    set loads {}
    if {$net ne "NULL"} {
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                   [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {[llength $loads]} {
      puts "lsa views fault: $name drives [llength $loads] loads without parasitics"
      incr loaded
    } else {
      incr idle
    }
  }
  puts "lsa views spef [file tail $::env(VIEWS_SPEF)] $idle unannotated drivers without load, $loaded with"
  if {$loaded} {
    error "[file tail $::env(VIEWS_SPEF)] leaves $loaded loaded drivers without parasitics"
  }
}

# Chip SDC of one mode, on a chip top of one instance
if {$kind eq "sdc"} {
  read_liberty $::env(VIEWS_MODEL)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design lsa_top
  read_sdc $::env(VIEWS_SDC)
  check_setup -no_clock -multiple_clock -loops -generated_clocks
  report_clock_properties
  report_checks -group_path_count 1 -format end
}

puts "lsa views readback passed: $kind"
