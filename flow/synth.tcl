# ----------------------------------------------------------------------------
# synth.tcl : synthesis settings applied to the elaborated design
# ----------------------------------------------------------------------------

# Kit cells instantiated by the wrappers
# The clock gates, the test clock mux and the macros are placed by hand in the RTL. Keep them, so that no
# optimisation removes or remaps one whose outputs look unused in some configuration.
setattr -set keep 1 t:sg13g2_slgcp_1 t:sg13g2_mux2_2 t:$::env(LSA_MACRO)
