# ============================================================================
# scan_stitch.tcl : top chains through the spine and the lanes
# ============================================================================

source $::env(LDC_ROOT)/flow/scan/scan_stitch.tcl

# Flops clocked by a port, through buffers, inverters and clock gates
proc clock_domain {port} {
  set block [ord::get_db_block]
  set sinks {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "SDFH*" $master]} {
        dict set sinks [$inst getName] 1
      } elseif {[regexp {^(ICG|BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# Flops by clock domain
set block [ord::get_db_block]
set ::pclk_flops [clock_domain pclk]
proc on_pclk {inst} {
  return [dict exists $::pclk_flops [$inst getName]]
}
proc on_clk {inst} {
  return [expr {![on_pclk $inst]}]
}

# Chains 0 to 7, each a spine segment, a north and a south lane chain
set segments [scan_order [scan_flops on_clk] 8 east]
set lengths {}
for {set k 0} {$k < 8} {incr k} {
  set lane_chain [expr {$k % 4}]
  set north [$block findInst [expr {$k < 4 ? "u_lane0" : "u_lane1"}]]
  set south [$block findInst [expr {$k < 4 ? "u_lane2" : "u_lane3"}]]
  set net [scan_thread [scan_port_net $block "scan_in\[$k\]"] [lindex $segments $k]]
  foreach lane [list $north $south] {
    scan_rewire [$lane findITerm "scan_in\[$lane_chain\]"] $net
    set out [$lane findITerm "scan_out\[$lane_chain\]"]
    if {[$out getNet] eq "NULL"} {
      $out connect [odb::dbNet_create $block "[$lane getName]_scan_out_$lane_chain"]
    }
    set net [$out getNet]
  }
  scan_rewire [$block findBTerm "scan_out\[$k\]"] $net
  lappend lengths [llength [lindex $segments $k]]
}

# Chain 8 through the APB register bank
set apb_chain [lindex [scan_order [scan_flops on_pclk] 1 east] 0]
set net [scan_thread [scan_port_net $block "scan_in\[8\]"] $apb_chain]
scan_rewire [$block findBTerm "scan_out\[8\]"] $net
scan_enable_tree [concat $segments [list $apb_chain]]
utl::info FLW 906 "Scan stitch: spine segments of [join $lengths {, }] on clk, [llength $apb_chain] on pclk."
