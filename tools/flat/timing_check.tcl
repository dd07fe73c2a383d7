# =============================================================================
# timing_check.tcl : setup and hold of every tile-to-tile path
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

if {$tile_source ne "netlist"} {
  puts "FAIL  input                     flat timing needs the tile's netlist and parasitics"
  exit 1
}
set report_file $::env(REPORT)

set failures 0
proc verdict {name pass detail} {
  global failures
  puts [format "%-5s %-30s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
  if {!$pass} {
    incr failures
  }
}

# -----------------------------------------------------------------------------
# Paths between tiles
# -----------------------------------------------------------------------------
# A tile-to-tile path leaves one tile by an output pin and ends in the next,
# eastward on the data buses and westward on pass_west. Only paths from a
# register of one tile to a register of another count, which leaves out the
# hops into the top's own cells and the reset and scan enable feed-throughs
# that start at the top's ports. The worst path to each endpoint is listed in
# the report.
#
# The two directions are searched apart. A tile's pass_west registers are
# also reset from its west neighbour, so with both in one search the worst
# path to them would hide the westward hop behind the eastward one.
set eastward {}
set westward {}
foreach tile $tiles {
  lappend eastward {*}[get_pins $tile/* -filter "direction == output && name !~ pass_west_out*"]
  lappend westward {*}[get_pins $tile/* -filter "direction == output && name =~ pass_west_out*"]
}

set hops {}
for {set i 0} {$i < [llength $tiles] - 1} {incr i} {
  foreach {from to} [list [lindex $tiles $i] [lindex $tiles [expr {$i + 1}]] \
                          [lindex $tiles [expr {$i + 1}]] [lindex $tiles $i]] {
    foreach check {setup hold} {
      dict set hops "$check $from $to" {count 0 negative 0 worst {}}
    }
  }
}

set report [open $report_file w]
set other 0
foreach {check delay leaving} [list setup max $eastward hold min $eastward setup max $westward hold min $westward] {
  foreach path_end [find_timing_paths -through $leaving -path_delay $delay \
                      -group_path_count 10000000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    if {![regexp {^(u_tile\d+)/} $start -> from] || ![regexp {^(u_tile\d+)/} $end -> to]} {
      incr other
      continue
    }
    set slack [get_property $path_end slack]
    set key   "$check $from $to"
    if {![dict exists $hops $key] || ![string is double -strict $slack]} {
      puts "FAIL  path                      $check path from $start to $end is not a hop between neighbours"
      exit 1
    }
    dict with hops $key {
      incr count
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        incr negative
      }
    }
    puts $report [format "%-6s %-3s %-45s %-45s %8.1f" $check $corner $start $end $slack]
  }
}
close $report
puts "INFO  other_paths               $other worst paths from or to the top's own cells left out"

dict for {key figures} $hops {
  lassign $key check from to
  set name "${check}_${from}_to_${to}"
  dict with figures {
    if {$worst eq ""} {
      verdict $name 0 "no constrained path between registers"
    } else {
      verdict $name [expr {$negative == 0}] \
        [format "worst %+.1f ps, %d of %d endpoints negative" $worst $negative $count]
    }
  }
}

if {$failures > 0} {
  puts "timing_check: $mode $corner FAILED ($failures)"
  exit 1
}
puts "timing_check: $mode $corner passed"
