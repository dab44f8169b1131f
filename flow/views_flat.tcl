# ----------------------------------------------------------------------------
# views_flat.tcl : port timing of the flat layout at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] views_ports.tcl]

foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_PROBE_SDC)

views_port_slacks $::env(VIEWS_SLACKS)
