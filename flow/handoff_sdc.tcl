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

set handoff_sdc $::env(HANDOFF_SDC)
write_sdc -digits 4 -no_timestamp $handoff_sdc

# SRAM derates
# The session sets the SRAM's cell derates on its run-time library of each
# corner, a name that the chip's libraries lack. They are set again on the
# SRAM instances, and the library lines are left out of the hand-off copy.
proc sram_derate_lines {file_name} {
  set file [open $file_name]
  set text [read $file]
  close $file
  set kept {}
  set derates [dict create]
  set pattern {^set_timing_derate -cell_delay (-early|-late) (\S+) \[get_lib_cells \{fakeregfile_128x64_[a-z]+/fakeregfile_128x64\}\]$}
  foreach line [split $text \n] {
    if {[regexp $pattern $line -> edge value]} {
      if {[dict exists $derates $edge] && [dict get $derates $edge] != $value} {
        error "SRAM derate $edge differs between corners: [dict get $derates $edge] and $value"
      }
      dict set derates $edge $value
    } elseif {[string match {*get_lib_cells*fakeregfile_128x64*} $line]} {
      error "unexpected SRAM library line: $line"
    } else {
      lappend kept $line
    }
  }
  return [list $derates [join $kept \n]]
}

lassign [sram_derate_lines $handoff_sdc] derates
set srams [get_cells -filter "ref_name == fakeregfile_128x64" *]
if {[dict size $derates] > 0 && [llength $srams] == 0} {
  error "SRAM derates set, but no SRAM instance found"
}
dict for {edge value} $derates {
  set_timing_derate -cell_delay $edge $value $srams
}
write_sdc -digits 4 -no_timestamp $handoff_sdc
lassign [sram_derate_lines $handoff_sdc] derates text
set file [open $handoff_sdc w]
puts -nonewline $file $text
close $file
puts "SRAM derates on [llength $srams] instances: $derates"
