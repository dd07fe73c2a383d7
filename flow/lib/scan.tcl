# =============================================================================
# scan.tcl : swap of plain flops for scan flops
# =============================================================================

# SDFH has the pins of DFFHQN plus SE and SI, so the instance is rebuilt under
# its own name. SE goes to the scan enable; SI stays open until stitching.
proc swap_scan_flops {scan_enable keep_patterns} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set enable [$block findNet $scan_enable]
  if {$enable eq "NULL"} {
    error "scan enable net $scan_enable not found"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
      continue
    }
    set kept 0
    foreach pattern $keep_patterns {
      if {[string match $pattern $name]} {
        set kept 1
      }
    }
    if {$kept} {
      continue
    }

    set connections {}
    foreach pin {D CLK QN} {
      dict set connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
    dict for {pin net} $connections {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable
    incr swapped
  }
  return $swapped
}
