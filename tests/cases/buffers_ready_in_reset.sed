# =============================================================================
# buffers_ready_in_reset.sed : op_ready no longer gated by the reset synchronizer
# =============================================================================
s/assign op_ready = op_ready_q && reset_sync_n;/assign op_ready = op_ready_q;/
