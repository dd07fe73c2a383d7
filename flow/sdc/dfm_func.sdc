# =============================================================================
# dfm_func.sdc : top level constraints, functional mode
# =============================================================================

set core_period 943
set ring_period 5000

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Scan shift is off, so every clock gate follows its functional enable
set_case_analysis 0 [get_ports scan_en]

# The tile's timing view has no function, so the constant stops at its
# scan_en feed-through: hold the feed-through outputs at 0 too
set_case_analysis 0 [get_pins u_tile*/scan_en_out]

source [file join [file dirname [info script]] dfm_common.sdc]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
# The scan inputs sit beside the operands and the scan outputs beside the
# results, so they take those budgets while the chains carry no data.
set_input_delay  {*}$core -max 425 $core_scan_inputs
set_input_delay  {*}$core -min 0   $core_scan_inputs
set_input_delay  {*}$ring -max 425 $ring_scan_input
set_input_delay  {*}$ring -min 0   $ring_scan_input
set_output_delay {*}$core -max 470 $core_scan_outputs
set_output_delay {*}$core -min 0   $core_scan_outputs
set_output_delay {*}$ring -max 470 $ring_scan_output
set_output_delay {*}$ring -min 0   $ring_scan_output
