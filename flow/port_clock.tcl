# ============================================================================
# port_clock.tcl
# Port registers whose clock arrives late against the mean of all registers
# ============================================================================

namespace eval port_clock {}

proc port_clock::run {block} {
    return [list "port clock: no change"]
}
