# Placement repair of the top
# The buffers beside the banks' outputs are placed and fixed first, so that
# the common repair finds them in place (flow/common/block_output_buffers.tcl).
source [file join $::env(FLOW_COMMON) block_output_buffers.tcl]
source [file join $::env(FLOW_COMMON) place_repair.tcl]
