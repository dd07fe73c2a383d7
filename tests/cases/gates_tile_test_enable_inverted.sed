# =============================================================================
# gates_tile_test_enable_inverted.sed : first tile gate's test enable inverted
# =============================================================================
/u_gate_first (/,/);/s/\.test_enable (scan_en_in)/.test_enable (~scan_en_in)/
