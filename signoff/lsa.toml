# ----------------------------------------------------------------------------
# lsa.toml : sign-off configuration of the block
# ----------------------------------------------------------------------------

include = "signoff/lsa.limits.toml"
design  = "design.json"

[files]
synth = "build/lsa/synth/lsa_synth.v"
odb   = "build/lsa/final/lsa.odb"
gds   = "build/lsa/final/lsa.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
