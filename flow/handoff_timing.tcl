# =============================================================================
# handoff_timing.tcl : worst paths of each interface, one mode and corner
# =============================================================================

# One corner a session, as sign-off times them. The constraints are read
# after the final SPEF, so the port budgets count from the register that
# sign-off chooses.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
load_stage final $build_dir/final.spef
if {[llength $corners] != 1} {
  error "one corner a session, not $corners"
}
set corner     [lindex $corners 0]
set mode       $::env(MODE)
set checks     $::env(CHECKS)
set report     $::env(REPORT)
set path_count 3

# -----------------------------------------------------------------------------
# Interfaces
# -----------------------------------------------------------------------------
# Name, the ends that it names, and the -from and -to of its paths. Port
# groups come from the constraints, and macros count as no register here.
proc need {name} {
  if {![info exists ::$name]} {
    error "the constraints define no $name"
  }
  return [set ::$name]
}

set registers {}
foreach cell [get_cells [all_registers]] {
  if {[get_property $cell ref_name] ni {dfm_tile fakeregfile_128x64}} {
    lappend registers $cell
  }
}

if {$design eq "dfm"} {
  set tiles [get_cells u_tile*]
  set srams [get_cells {u_ob_sram*/u_macro u_rb_sram*/u_macro}]
  set interfaces [list \
    [list "operand inputs"    "op_valid op_a op_b op_rm op_tag" -from [need operand_inputs]] \
    [list "operand ready"     "op_ready"                        -to [get_ports op_ready]] \
    [list "result outputs"    "res_valid res_value res_flags res_tag" -to [need result_outputs]] \
    [list "result ready"      "res_ready"                       -from [get_ports res_ready]] \
    [list "ring inputs"       "ring_in_valid ring_in_data"      -from [need ring_inputs]] \
    [list "ring outputs"      "ring_out_valid ring_out_data"    -to [need ring_outputs]] \
    [list "resets"            "rst_n ring_rst_n"                -from [get_ports {rst_n ring_rst_n}]] \
    [list "scan enable"       "scan_en"                         -from [get_ports scan_en]] \
    [list "scan inputs"       "scan_in"                         -from [get_ports scan_in*]] \
    [list "scan outputs"      "scan_out"                        -to [get_ports scan_out*]] \
    [list "top to tile row"   "top registers to u_tile* pins"   -from $registers -to $tiles] \
    [list "tile row to top"   "u_tile* pins to top registers"   -from $tiles -to $registers] \
    [list "tile hops"         "u_tile* pins to u_tile* pins"    -from $tiles -to $tiles] \
    [list "SRAM inputs"       "u_*_sram*/u_macro input pins"    -to $srams] \
    [list "SRAM outputs"      "u_*_sram*/u_macro rdata_out"     -from $srams] \
    [list "top registers"     "top registers to top registers"  -from $registers -to $registers]]
} else {
  set interfaces [list \
    [list "west inputs"       "hop inputs from the west"        -from [need west_inputs]] \
    [list "west outputs"      "pass_west_out"                   -to [need west_outputs]] \
    [list "east inputs"       "pass_west_in"                    -from [need east_inputs]] \
    [list "east outputs"      "hop outputs to the east"         -to [need east_outputs]] \
    [list "reset feed-through" "arst_n_in to arst_n_out"        -from [get_ports arst_n_in]] \
    [list "scan enable"       "scan_en_in"                      -from [get_ports scan_en_in]] \
    [list "tile registers"    "registers to registers"          -from $registers -to $registers]]
}

# -----------------------------------------------------------------------------
# Worst slack of each interface
# -----------------------------------------------------------------------------
# An interface can span several path groups (clocks, bounded crossings), so
# the worst path of each group is taken and the least slack kept
proc worst_slack {path_delay ends} {
  set paths [find_timing_paths -path_delay $path_delay {*}$ends -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set kinds {}
foreach check $checks {
  dict set kinds $check [dict get {setup max hold min} $check]
}

set summary {}
set overall {}
foreach interface $interfaces {
  set row [list [lindex $interface 0] [lindex $interface 1]]
  foreach {check path_delay} $kinds {
    set slack [worst_slack $path_delay [lrange $interface 2 end]]
    if {$slack eq ""} {
      lappend row "no path"
      continue
    }
    lappend row [format %+.1f $slack]
    if {![dict exists $overall $check] || $slack < [dict get $overall $check]} {
      dict set overall $check $slack
    }
  }
  lappend summary $row
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set stream [open $report w]
puts $stream "$design, mode $mode, corner [string toupper $corner]"
puts $stream "Constraints [file tail $sdc_file], read after the parasitics of final.spef; clocks propagated."
puts $stream "Slack in ps of the worst path of each interface, then its $path_count worst paths for each check."
puts $stream "\"no path\": the mode times none there (case analysis, a false path, or a bound for setup alone)."
puts $stream ""
set header [format "%-20s %-40s" Interface Ends]
foreach check $checks {
  append header [format " %10s" [string totitle $check]]
}
puts $stream $header
foreach row $summary {
  set line [format "%-20s %-40s" [lindex $row 0] [lindex $row 1]]
  foreach value [lrange $row 2 end] {
    append line [format " %10s" $value]
  }
  puts $stream $line
}
close $stream

foreach interface $interfaces {
  foreach {check path_delay} $kinds {
    set stream [open $report a]
    puts $stream "\n\n[string repeat = 79]\n[lindex $interface 0], [lindex $interface 1]: $check\n[string repeat = 79]"
    close $stream
    report_checks -path_delay $path_delay {*}[lrange $interface 2 end] -group_path_count $path_count \
      -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $report
  }
}

foreach {check slack} $overall {
  figure ${check}_${mode}_${corner}_ps [format %.1f $slack]
}
