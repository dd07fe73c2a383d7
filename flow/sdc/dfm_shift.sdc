# =============================================================================
# dfm_shift.sdc : top level constraints, scan shift mode
# =============================================================================

set core_period 10000
set ring_period 10000

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

source [file join [file dirname [info script]] dfm_common.sdc]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
# scan_en is timed against clk alone. Its paths to the ring domain's scan
# flops are crossings, bounded with the others by one shift period.
set_input_delay  {*}$core -max 2000 [get_ports scan_en]
set_input_delay  {*}$core -min 0    [get_ports scan_en]

set_input_delay  {*}$core -max 2000 $core_scan_inputs
set_input_delay  {*}$core -min 0    $core_scan_inputs
set_input_delay  {*}$ring -max 2000 $ring_scan_input
set_input_delay  {*}$ring -min 0    $ring_scan_input
set_output_delay {*}$core -max 2000 $core_scan_outputs
set_output_delay {*}$core -min 0    $core_scan_outputs
set_output_delay {*}$ring -max 2000 $ring_scan_output
set_output_delay {*}$ring -min 0    $ring_scan_output
