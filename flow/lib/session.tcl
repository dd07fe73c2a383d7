# =============================================================================
# session.tcl : libraries, settings and databases of a stage
# =============================================================================

# A level's setup gives macro_lefs and macro_views, a proc that returns the
# Liberty files of its macros at one corner. The stages that repair hold
# load TT as well, where sign-off judges clock slew and hold.
set repair_corners {ss tt ff}

proc load_libraries {{stage_corners {}}} {
  global corners macro_lefs
  if {$stage_corners ne ""} {
    set corners $stage_corners
  } elseif {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
  } else {
    set corners {ss ff}
  }
  read_technology $macro_lefs
  set macro_liberty {}
  foreach corner $corners {
    dict set macro_liberty $corner [macro_views $corner]
  }
  read_corner_libraries $corners $macro_liberty
}

# Settings that need a linked design with tracks
proc apply_settings {} {
  global signal_layers clock_layers dont_use
  set_parasitic_model
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use
}

# Stage databases carry no constraints, so each stage reads them again.
# Once the tree is built, the port budgets count from the register nearest
# the mean clock arrival, and the constraints choose that register when they
# are read. They are therefore read first with ideal clocks, then again once
# the stage's parasitics are in place: "placement" estimates every net, and
# a SPEF file is read over those estimates, so that nets which changed since
# its extraction keep an estimate. Read ahead of the parasitics, the choice
# fell on a register 43 ps from the one that sign-off chose (runs/hold.rst).
proc load_stage {stage {parasitics ""} {stage_corners {}}} {
  global build_dir sdc_file
  load_libraries $stage_corners
  read_db $build_dir/$stage.odb
  set tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  if {$tree && $parasitics eq ""} {
    error "load_stage $stage: a built tree needs its parasitics ahead of the constraints"
  }
  set ::clock_tree_built 0
  read_constraints $sdc_file
  apply_settings
  if {$tree} {
    estimate_parasitics -placement
    if {$parasitics ne "placement"} {
      read_parasitics $parasitics
    }
    set ::clock_tree_built 1
    read_constraints $sdc_file
  }
}

# Verilog keeps nets and instances in one name space, and SPEF reads
# "name:node" of such a net as a pin of the instance, so a net that shares
# its name with an instance is renamed before the routed database is written
proc separate_net_names {} {
  set block   [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  figure renamed_nets $renamed
}
