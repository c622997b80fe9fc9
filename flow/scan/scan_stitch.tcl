# ============================================================================
# scan_stitch.tcl : chains through the placed scan flops
# ============================================================================

# Net of a scan port, created when the port has none
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 902 "Scan port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Scan flops and their centres
# Synchronizers keep their reset flops, which have no scan twin and never
# join a chain.
proc scan_flops {{select {}}} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
    if {$select ne "" && ![{*}$select $inst]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops [list $inst $x $y]
  }
  return $flops
}

# Chain k takes the k-th of equal bands of flops sorted by y. It goes out
# along the upper half of its band and back along the lower half, so both
# its ends lie on the port edge (east or west).
proc scan_order {flops chains edge} {
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  set outward [expr {$edge eq "east" ? "-decreasing" : "-increasing"}]
  set inward  [expr {$edge eq "east" ? "-increasing" : "-decreasing"}]
  set orders {}
  for {set k 0} {$k < $chains} {incr k} {
    set band [lrange $flops [expr {$k * $total / $chains}] [expr {($k + 1) * $total / $chains - 1}]]
    set half [expr {[llength $band] / 2}]
    set upper [lsort -integer $outward -index 1 [lrange $band $half end]]
    set lower [lsort -integer $inward  -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set order {}
    foreach flop [concat $upper $lower] {
      lappend order [lindex $flop 0]
    }
    lappend orders $order
  }
  return $orders
}

# Threads the flops behind net and returns the net of the last scan output.
# SDFH has only QN, so every stage inverts.
proc scan_thread {net insts} {
  set block [ord::get_db_block]
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set net [$qn getNet]
  }
  return $net
}

# The scan_en tree is built here with one buffer for every SCAN_LEAF flops
# and one for every SCAN_BRANCH leaf buffers. Left to repair_design in
# timing-driven placement, the lane's 8,000-load net held it for over
# 20 minutes (run lane_01).
set ::SCAN_LEAF 24
set ::SCAN_BRANCH 12

# Buffer at the centre of its loads
proc scan_buffer {block master name loads pin} {
  set x 0
  set y 0
  foreach load $loads {
    set box [[$load getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $loads]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  return [$inst findITerm $pin]
}

# Leaf and branch buffers along the chains, the port driving the branches
proc scan_enable_tree {orders} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  set enable [scan_port_net $block scan_en]
  set branches {}
  set index 0
  foreach order $orders {
    set leaves {}
    for {set first 0} {$first < [llength $order]} {incr first $::SCAN_LEAF} {
      set loads {}
      foreach inst [lrange $order $first [expr {$first + $::SCAN_LEAF - 1}]] {
        lappend loads [$inst findITerm SE]
      }
      lappend leaves [scan_buffer $block $master "scan_en_leaf_$index" $loads A]
      incr index
    }
    for {set first 0} {$first < [llength $leaves]} {incr first $::SCAN_BRANCH} {
      set loads [lrange $leaves $first [expr {$first + $::SCAN_BRANCH - 1}]]
      lappend branches [scan_buffer $block $master "scan_en_branch_$index" $loads A]
      incr index
    }
  }
  foreach branch $branches {
    $branch connect $enable
  }
  return [llength $branches]
}

# Scan input off its RTL tie net, an unloaded tie cell removed
proc scan_rewire {term net} {
  set tie [$term getNet]
  $term disconnect
  $term connect $net
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
    set driver [lindex [$tie getITerms] 0]
    if {[$driver isOutputSignal]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $tie
    }
  } elseif {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 0} {
    odb::dbNet_destroy $tie
  }
}

# Chains and enable tree of one level
proc scan_stitch {chains edge} {
  set block [ord::get_db_block]
  set orders [scan_order [scan_flops] $chains $edge]
  set lengths {}
  for {set k 0} {$k < $chains} {incr k} {
    set order [lindex $orders $k]
    set last [scan_thread [scan_port_net $block "scan_in\[$k\]"] $order]
    scan_rewire [$block findBTerm "scan_out\[$k\]"] $last
    lappend lengths [llength $order]
  }
  scan_enable_tree $orders
  utl::info FLW 903 "Scan stitch: [tcl::mathop::+ {*}$lengths] flops in $chains chains of [join $lengths {, }]."
}
