# =============================================================================
# dfm_tile_func.sdc : array tile constraints, functional mode
# =============================================================================

create_clock -name clk -period 943 [get_ports clk]

# Scan shift is off, so scan_en_out is constant and every clock gate follows
# its functional enable.
set_case_analysis 0 [get_ports scan_en_in]

source [file join [file dirname [info script]] dfm_tile_common.sdc]
