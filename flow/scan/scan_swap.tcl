# ============================================================================
# scan_swap.tcl : replace plain flops by their scan twins
# ============================================================================

# Each DFFHQNxN is rebuilt as SDFHxN under the same name and nets, because
# scan_replace fails on ASAP7. Flops with an asynchronous reset (the
# synchronizers) have no scan twin and stay as they are.
set db    [ord::get_db]
set block [ord::get_db_block]
set swapped 0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  incr swapped
}

utl::info FLW 901 "Scan swap: $swapped flops replaced by SDFH."
