# =============================================================================
# place.tcl : dfm global placement, repair and legalization
# =============================================================================

source $::env(FLOW_DIR)/dfm/setup.tcl
set step $::env(STEP)

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
if {$step eq "global"} {
  load_stage pdn
  global_placement -timing_driven -density $placement_density
  global_connect
  estimate_parasitics -placement

  check_constraints
  check_macros {R0 MY}
  check_supplies {VDD VSS} 0
  report_stage $build_dir/place_global.paths ss ff
  write_db $build_dir/place_global.odb
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Repair for slew and capacitance leaves buffers of up to 118 loads, one at
# 0.3379 ns slew at FF against the kit's 0.32 ns. Each buffered net of over
# split_fanout_min loads is split in two halves along the longer side of its
# spread, the second half on a copy of the buffer on the same input net, and
# each buffer moves to its half's centre. A fanout bound of 32 in repair put
# a second buffer in series on the path from res_ready to the skid gate
# instead, and left it at -10.7 ps at global route (runs/clean_rebuild.rst).
set split_fanout_min 64
proc split_fanout_nets {} {
  global split_fanout_min
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $split_fanout_min} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
        || [[$driver getInst] isDoNotTouch]} {
      continue
    }
    set buffer [$driver getInst]
    set loads  [lindex [spread_loads $net] 0]
    set half   [expr {[llength $loads] / 2}]
    set name   [$buffer getName]_split
    set copy   [odb::dbInst_create $block [$buffer getMaster] $name]
    set out    [odb::dbNet_create $block ${name}_net]
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm Y] connect $out
    foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] inst [list $buffer $copy] {
      set cx 0
      set cy 0
      foreach load $group {
        incr cx [lindex $load 1]
        incr cy [lindex $load 2]
      }
      if {$inst eq $copy} {
        foreach load $group {
          [lindex $load 0] disconnect
          [lindex $load 0] connect $out
        }
      }
      $inst setLocation [expr {$cx / [llength $group]}] [expr {$cy / [llength $group]}]
      $inst setPlacementStatus PLACED
    }
    puts "split [$net getName]: [llength $loads] loads, half on $name"
    incr split
  }
  figure fanout_nets_split $split
}

# Both corners are loaded: slew, capacitance and fanout are repaired at each,
# and setup is judged at SS. Hold waits for the clock tree.
if {$step eq "repair"} {
  load_stage place_global
  estimate_parasitics -placement
  buffer_ports
  # Synthesis gives each module one tie cell of each kind; the top's tie-low
  # in u_front holds 430 tile inputs. Each placed tie cell takes at most
  # tie_max_fanout loads near it.
  foreach {cell port} $tie_cells {
    set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation $tie_separation -max_fanout $tie_max_fanout $library/$cell/$port
  }
  repair_design
  split_fanout_nets
  repair_design
  repair_timing -setup -repair_tns 100
  global_connect
  report_stage $build_dir/place_repair.paths ss ff
  write_db $build_dir/place_repair.odb
}

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------
if {$step eq "detail"} {
  load_stage place_repair
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  global_connect
  check_supplies {VDD VSS} 1
  estimate_parasitics -placement
  report_stage $build_dir/place.paths ss ff
  write_db $build_dir/place.odb
  write_def $build_dir/place.def
}
