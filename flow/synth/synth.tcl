# =============================================================================
# synth.tcl : yosys synthesis to ASAP7 cells at the SS corner
# =============================================================================

yosys -import
source $::env(FLOW_DIR)/lib/libraries.tcl

set design    $::env(DESIGN)
set netlist   $::env(NETLIST)
set period_ps $::env(PERIOD_PS)

# -----------------------------------------------------------------------------
# Cells and dont-use list
# -----------------------------------------------------------------------------
set liberty [liberty_files ss]
foreach file $liberty {
  read_liberty -lib -overwrite $file
}
if {$::env(MACROS) ne ""} {
  read_liberty -lib [sram_liberty_file]
}

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

set liberty_args {}
foreach file $liberty {
  lappend liberty_args -liberty $file
}

# -----------------------------------------------------------------------------
# Read and elaborate
# -----------------------------------------------------------------------------
set slang_args [list -D SYNTHESIS --keep-hierarchy --top $design]
foreach module $::env(BLACK_BOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Units instantiated in the top keep their boundaries, so that their cells
# carry the instance name that places them in the west or east region, and
# so do synchronizers, whose flops stay off the scan chains. The front end
# names each elaborated module TYPE$TOP.INSTANCE.
set kept 0
foreach module [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"] {
  set unit [regexp "^\\S+\\\$$design\\.\[^.\]+\$" $module]
  if {($unit && $::env(KEEP_UNITS)) || [string match {dfm_sync$*} $module]} {
    setattr -mod -set keep_hierarchy 1 =$module
    incr kept
  }
}
if {$::env(KEEP_UNITS) && $kept == 0} {
  error "no unit of $design found to keep"
}

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------
# The kit's adder cells (FAx1, HAxp5) are slow at this period, so no adder
# map is used: carries go through a Kogge-Stone lookahead and ABC maps the
# rest for delay.
synth -flatten -top $design -noabc -extra-map +/choices/kogge-stone.v
opt -purge
yosys rename -wire

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------
set flop_liberty [lindex [lsearch -all -inline $liberty *SEQ_LVT*] 0]
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt

setundef -zero
abc -D $period_ps {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# The front end gives black box instances the parameters of their module,
# which the layout tools' netlist reader does not take.
foreach module $::env(BLACK_BOXES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------
check -assert -mapped
tee -o $::env(REPORT) stat -top $design {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $netlist
