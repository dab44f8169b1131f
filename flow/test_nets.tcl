# ----------------------------------------------------------------------------
# test_nets.tcl : test nets joined to port buffering and repair
# ----------------------------------------------------------------------------

# buffer_ports and repair_design leave nets under case analysis alone, so scan_en, which reaches every clock
# gate's test enable, and test_mode would stay single unbuffered nets. Their case analysis is released in this
# session only; the flow's SDC keeps it.
unset_case_analysis [get_ports {scan_en test_mode}]
