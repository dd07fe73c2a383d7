# =============================================================================
# check_handoff_sdc.tcl : hand-off constraints against the hand-off set
# =============================================================================

# The hand-off netlist is read with the kit's cell and SRAM libraries and
# the tile's hand-off Liberty. Any message of the timer while an SDC is read
# fails the check, since it means a line whose object or library the set
# lacks.
source $::env(FLOW_DIR)/lib/libraries.tcl

# The kit's own warnings on its SIMPLE views, as in the flow
suppress_msg 1111 1212
foreach file [concat [liberty_files ss] [list [sram_liberty_file]] $::env(EXTRA_LIBERTY)] {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set failed 0
foreach sdc $::env(SDC_FILES) {
  sta::redirect_string_begin
  set status [catch {read_sdc $sdc} message]
  set text [string trim [sta::redirect_string_end]]
  if {$status} {
    set text [string trim "$text\n$message"]
  }
  set file [open $sdc]
  set lines [llength [split [string trim [read $file]] \n]]
  close $file
  if {$text ne ""} {
    puts "FAIL  sdc [file tail $sdc]: [llength [split $text \n]] messages"
    puts $text
    set failed 1
  } else {
    puts "PASS  sdc [file tail $sdc]: $lines lines, no message"
  }
}
exit $failed
