# =============================================================================
# handoff_sdc.tcl : constraints of one mode as plain SDC
# =============================================================================

# The project's constraints take their port budgets from the mean clock
# arrival through sign-off's SDC helpers. The hand-off copy is written out
# by the timer after the routed database is read, so that it stands alone.
# It carries no date, so that a rebuild of the same database writes the
# same file.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
load_stage final $build_dir/final.spef
write_sdc -digits 4 -no_timestamp $::env(HANDOFF_SDC)
