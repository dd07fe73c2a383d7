# =============================================================================
# libraries.tcl : ASAP7 technology, cells and macros by corner
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Corner names and the kit's file tags
set corner_tags {ss SS tt TT ff FF}

# Threshold flavors, first the one that gives flops and clock buffers
set threshold_flavors {L R SL}

# DFFHQx4 has no scan twin, so flops are kept to DFFHQN for the swap to SDFH.
# As in the platform, *xp* and *x1p* leave out the weakest cells and the HB
# delay cells. Scan flops, clock gates and latches come only from the RTL
# wrappers and the flow.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

proc liberty_files {corner} {
  global platform_dir corner_tags threshold_flavors
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach flavor $threshold_flavors {
    set vt ${flavor}VT
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

proc cell_lef_files {} {
  global platform_dir threshold_flavors
  set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach flavor $threshold_flavors {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  return $files
}

# The SRAM has one typical view, used at every corner
proc sram_liberty_file {} {
  global platform_dir
  return $platform_dir/lib/NLDM/fakeregfile_128x64.lib
}

proc sram_lef_file {} {
  global platform_dir
  return $platform_dir/lef/fakeregfile_128x64.lef
}

# -----------------------------------------------------------------------------
# OpenROAD session set-up
# -----------------------------------------------------------------------------
proc read_technology {extra_lefs} {
  foreach file [concat [cell_lef_files] $extra_lefs] {
    read_lef $file
  }
}

# Each corner gets the cells, then the macro views listed for it in
# macro_liberty (a dict from corner to files).
proc read_corner_libraries {corners macro_liberty} {
  # The kit's SIMPLE RVT FF view is a later release whose XOR and XNOR timing
  # groups differ from the other corners, and many SIMPLE cells carry timing
  # groups on output pins; both only warn.
  suppress_message STA 1111
  suppress_message STA 1212

  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
    if {[dict exists $macro_liberty $corner]} {
      foreach file [dict get $macro_liberty $corner] {
        read_liberty -corner $corner $file
      }
    }
  }
}
