# ----------------------------------------------------------------------------
# lsa_func.sdc : functional mode constraints
# ----------------------------------------------------------------------------

set lsa_mode func
source constraints/lsa_common.sdc
