# =============================================================================
# final.tcl : dfm final database, netlist, GDS and reports
# =============================================================================

source $::env(FLOW_DIR)/dfm/setup.tcl
set step $::env(STEP)
set ::clock_tree_built 1

# -----------------------------------------------------------------------------
# Database, netlist and reports
# -----------------------------------------------------------------------------
if {$step eq "final"} {
  load_stage eco $build_dir/route.spef
  separate_net_names

  # Both are written before extraction, which drops the router's patches
  write_db  $build_dir/final.odb
  write_def $build_dir/final.def
  write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L {*}[lmap flavor {L R SL} {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]] \
    $build_dir/final.v

  extract_routed_parasitics $build_dir/final.spef
  report_stage $build_dir/final.paths ss ff

  # Hold buffers carry the name that repair_timing gives them
  set block      [ord::get_db_block]
  set dbu        [$block getDbUnitsPerMicron]
  set hold_area  0.0
  set hold_count 0
  set cell_area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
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
}

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# KLayout reads the DEF through a run-time copy of the platform's technology
# file whose LEF paths are absolute, since the platform's own counts them
# from the DEF's folder and would drop the vias. Cells stay instances of the
# kit's cell layouts and of the tile's own GDS. The SRAM has no layout and
# stays an empty cell, which is the one empty cell allowed.
if {$step eq "gds"} {
  set gds_files [list $::env(TILE_GDS)]
  foreach flavor $threshold_flavors {
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
  }
  exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template      $platform_dir/KLayout/asap7.lyt \
    --output        $build_dir/klayout.lyt \
    --lef-files     {*}[cell_lef_files] {*}$macro_lefs \
    --reference-dir $build_dir
  set ::env(GDS_ALLOW_EMPTY) $sram_master
  exec klayout -zz \
    -rd design_name=$design \
    -rd in_def=$build_dir/final.def \
    -rd in_files=[join $gds_files " "] \
    -rd seal_file= \
    -rd out_file=$build_dir/final.gds \
    -rd tech_file=$build_dir/klayout.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
}
