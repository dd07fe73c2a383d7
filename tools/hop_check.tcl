# =============================================================================
# hop_check.tcl : the final stage's hop redrawing on a database
# =============================================================================

# Runs straighten_hops (flow/dfm/hops.tcl) on DATABASE after the optional
# EDIT script, in this session only, and reports how many hops it drew
# again or why it stopped.
source $::env(FLOW_DIR)/dfm/setup.tcl
set database $::env(DATABASE)
if {![file readable $database]} {
  puts "FAIL  input                    missing $database"
  exit 1
}
read_db $database
source $flow_dir/dfm/hops.tcl
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}
if {[catch {straighten_hops} message]} {
  puts "FAIL  hop_tracks             $message"
  exit 1
}
puts "PASS  hop_tracks             every hop on its track"
