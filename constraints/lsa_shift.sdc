# ----------------------------------------------------------------------------
# lsa_shift.sdc : scan shift and capture constraints
# ----------------------------------------------------------------------------

set lsa_mode shift
source constraints/lsa_common.sdc
