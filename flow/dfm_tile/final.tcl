# =============================================================================
# final.tcl : dfm_tile final database, netlist, GDS and reports
# =============================================================================

source $::env(FLOW_DIR)/dfm_tile/setup.tcl
set ::clock_tree_built 1
load_stage eco $build_dir/route.spef
separate_net_names

# -----------------------------------------------------------------------------
# Database and netlist
# -----------------------------------------------------------------------------
# Both are written before extraction, which drops the router's patches.
write_db  $build_dir/final.odb
write_def $build_dir/final.def
set physical_cells {TAPCELL_ASAP7_75t_L}
foreach flavor $threshold_flavors {
  lappend physical_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
write_verilog -remove_cells $physical_cells $build_dir/final.v

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# KLayout reads the DEF through a run-time copy of the platform's technology
# file whose LEF paths are absolute, since the platform's own counts them
# from the DEF's folder and would drop the vias. Cells stay instances of the
# kit's cell layouts, and any cell without a layout fails the merge.
set gds_files {}
foreach flavor $threshold_flavors {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
set template [open $platform_dir/KLayout/asap7.lyt]
set technology [read $template]
close $template
set lef_entries {}
foreach lef [cell_lef_files] {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
if {![regsub {<lef-files>.*</lef-files>} $technology $lef_entries technology]} {
  error "no LEF list in the platform's KLayout technology file"
}
set copy [open $build_dir/klayout.lyt w]
puts -nonewline $copy $technology
close $copy

exec klayout -zz \
  -rd design_name=$design \
  -rd in_def=$build_dir/final.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=$build_dir/final.gds \
  -rd tech_file=$build_dir/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# -----------------------------------------------------------------------------
# Reports on extracted parasitics
# -----------------------------------------------------------------------------
extract_routed_parasitics $build_dir/final.spef
report_clock_skew
report_stage $build_dir/final.paths ss ff

# Hold buffers carry the name that repair_timing gives them
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set hold_area  0.0
set hold_count 0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $size}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $size}]
    incr hold_count
  }
}
figure hold_buffers         $hold_count
figure hold_buffer_area_pct [format %.1f [expr {100.0 * $hold_area / $cell_area}]]

foreach corner {ss ff} {
  figure clock_latency_${corner}_ps [format %.1f [mean_clock_arrival clk $corner]]
}
