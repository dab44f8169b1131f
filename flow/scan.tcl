# ----------------------------------------------------------------------------
# scan.tcl : scan flop replacement
# ----------------------------------------------------------------------------

# Scan flops
# Replace them before the power grid exists: on this kit scan_replace crashes once the grid is built.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace
