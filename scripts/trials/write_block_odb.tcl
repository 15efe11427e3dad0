# ============================================================================
# write_block_odb.tcl
# Routed copy with the proposed pdn.tcl block applied
# ============================================================================

read_db $::env(TRIAL_INPUT)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Grid settings as flow/pdn.tcl sets them
set feed_pitch 40.0
set feed_row   [expr {$feed_pitch / 2.0}]
set m6_width   0.640
set m6_pitch   8.0

source $::env(BLOCK_TCL)
write_db $::env(TRIAL_OUTPUT)
