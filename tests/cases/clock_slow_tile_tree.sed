# =============================================================================
# clock_slow_tile_tree.sed : tile Liberty view with a 900 ps clock tree
# =============================================================================
/timing_type : max_clock_tree_path;/,/values/s/values("[^"]*")/values("900.0")/
/timing_type : min_clock_tree_path;/,/values/s/values("[^"]*")/values("900.0")/
