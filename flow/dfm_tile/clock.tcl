# =============================================================================
# clock.tcl : dfm_tile clock tree, setup and hold repair
# =============================================================================

source $::env(FLOW_DIR)/dfm_tile/setup.tcl
load_stage scan "" $repair_corners

set setup_margin 10
set hold_margin  6

free_scan_enable

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Clock wires are estimated on M5 (set_wire_rc -clock -layer M5 in
# parasitics.tcl). The clock pin is at the middle of the south edge, so the
# trunk runs north through the whole tile and the root gets the strongest
# buffer.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree exists, on its estimated parasitics.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_file
free_scan_enable

report_clock_latency -include_internal_latency > $build_dir/cts.latency
report_clock_skew

detailed_placement
estimate_parasitics -placement
report_timing_figures ss ff

# -----------------------------------------------------------------------------
# Setup and hold repair
# -----------------------------------------------------------------------------
# SS, TT and FF are loaded: setup is repaired at SS and hold at all three.
# Every input needs about 30 ps at FF against the -11 ps port budget, the
# 8 ps uncertainty and 5% OCV on the whole insertion delay, which is three
# BUFx2 or one HB4xp67. The kit's delay cells are therefore freed for hold
# repair alone, and setup is repaired again around the hold buffers.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# An output has 140 ps from the mean clock arrival to its pin, and the
# QN-only flop already spends about 80 ps with its inverter. Repair buffers
# between that inverter and the port buffer are removed where the output
# is within the margin of its budget, and the inverter is sized instead.
source $flow_dir/lib/eco.tcl
set output_buffers [slow_output_buffers $setup_margin]
figure removed_output_buffers [llength $output_buffers]
if {[llength $output_buffers] > 0} {
  remove_buffers {*}$output_buffers
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
}

unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal

# Legalizing about 800 hold buffers beside the dense pin edges moves cells up
# to 12 um from their nets, and the output paths, with 140 ps from the clock
# to the pin, lose most. Swaps and moves that shorten the wire win it back.
detailed_placement
improve_placement
check_placement -verbose
global_connect
check_supplies {VDD VSS} 1

estimate_parasitics -placement
report_clock_skew
report_stage $build_dir/cts.paths ss ff
write_db $build_dir/cts.odb
