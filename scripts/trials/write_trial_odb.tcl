# ============================================================================
# write_trial_odb.tcl
# Routed copy with the bank field M6 fill
# ============================================================================

read_db $::env(TRIAL_INPUT)
source $::env(IR_CHANGE)
write_db $::env(TRIAL_OUTPUT)
