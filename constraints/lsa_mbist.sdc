# ----------------------------------------------------------------------------
# lsa_mbist.sdc : memory BIST mode constraints
# ----------------------------------------------------------------------------

set lsa_mode mbist
source constraints/lsa_common.sdc
