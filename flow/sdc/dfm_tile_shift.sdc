# =============================================================================
# dfm_tile_shift.sdc : array tile constraints, scan shift mode
# =============================================================================

set shift_period 10000

create_clock -name clk -period $shift_period [get_ports clk]

source [file join [file dirname [info script]] dfm_tile_common.sdc]

# -----------------------------------------------------------------------------
# Scan enable feed-through
# -----------------------------------------------------------------------------
# scan_en enters the top 2.0 ns after the clock. The top's own scan-enable tree
# and wiring to tile 0 take up to 580 ps and tiles 0 to 6 up to 60 ps each,
# so it reaches tile 7 by 3.0 ns.
set scan_enable_arrival 3000
set scan_enable_through 60

set_input_delay  {*}$tile_clock -max $scan_enable_arrival [get_ports scan_en_in]
set_input_delay  {*}$tile_clock -min $hop_min             [get_ports scan_en_in]

# The output leaves the rest of the period after the 60 ps feed-through to the
# next tile or the tail. A feed-through only adds delay, so its output may
# leave as early as the input arrives (-11 ps, with 8 ps uncertainty 19 ps).
set_output_delay {*}$tile_clock -max [expr {$shift_period - 28 - $scan_enable_arrival - $scan_enable_through}] [get_ports scan_en_out]
set_output_delay {*}$tile_clock -min [expr {8 - $hop_min}] [get_ports scan_en_out]
