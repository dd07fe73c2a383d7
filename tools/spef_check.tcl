# =============================================================================
# spef_check.tcl : the flow's SPEF read on a database
# =============================================================================

# Reads SPEF over DATABASE through read_parasitics (flow/lib/parasitics.tcl),
# which stops on any node, pin or instance that the design lacks.
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
foreach name {DATABASE SPEF} {
  if {![file readable $::env($name)]} {
    puts "FAIL  input                    missing $::env($name)"
    exit 1
  }
}
load_libraries
read_db $::env(DATABASE)
if {[catch {read_parasitics $::env(SPEF)} message]} {
  puts "FAIL  spef_names               $message"
  exit 1
}
puts "PASS  spef_names               every node of $::env(SPEF) found"
