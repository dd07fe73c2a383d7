# =============================================================================
# clock_view_release_paths.sed : top view with release 1.0's clock tree paths
# =============================================================================
/pin("clk")/,/pin("op_ready")/{
  /timing_type : min_clock_tree_path;/,/values/s/values("[^"]*")/values("352.77783")/
  /timing_type : max_clock_tree_path;/,/values/s/values("[^"]*")/values("233.57077")/
}
/pin("ring_clk")/,/pin("ring_in_valid")/{
  /timing_type : max_clock_tree_path;/d
}
