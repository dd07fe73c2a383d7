# =============================================================================
# cell_models.tcl : simulation models of the ASAP7 cells from Liberty
# =============================================================================

yosys -import
source [file join [file dirname [info script]] .. .. flow lib libraries.tcl]

# Functions are the same at every corner, so the typical views serve. The
# clock gate is a statetable, which the reader leaves without logic, so its
# model is written by hand beside this script.
foreach file [liberty_files tt] {
  read_liberty -ignore_miss_func -ignore_miss_dir -overwrite $file
}

write_verilog -noattr $::env(MODELS)
