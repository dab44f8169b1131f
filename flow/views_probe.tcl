# ----------------------------------------------------------------------------
# views_probe.tcl : port timing of the model in a chip top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] views_ports.tcl]

read_liberty $::env(VIEWS_MODEL)
read_verilog $::env(VIEWS_WRAPPER)
link_design lsa_top
read_sdc $::env(VIEWS_PROBE_SDC)

views_port_slacks $::env(VIEWS_SLACKS)
