# ============================================================================
# place_report.tcl : slow-corner timing and congestion of a placed stage
# ============================================================================

# Stage database (LDC_STAGE, for example 3_5_place_dp)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LDC_STAGE).odb 2_floorplan.sdc

# Sign-off SDC, with scan_en held low
unset -nocomplain ::env(LDC_FLOW)
# From the tree on, the clocks are propagated and the port budgets count
# from the mean arrival at the registers.
set routed [expr {[string index $::env(LDC_STAGE) 0] >= 5}]
if {[string index $::env(LDC_STAGE) 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(LDC_SDC)

# Clock wires on the clock layers from the tree on, as in the flow
if {[string index $::env(LDC_STAGE) 0] >= 4} {
  source $::env(LDC_ROOT)/flow/rules/clock_layers.tcl
}
if {$routed} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set out $::env(REPORTS_DIR)/$::env(LDC_STAGE)

# Slack
report_tns -digits 1 > $out.timing.txt
report_wns -digits 1 >> $out.timing.txt
report_worst_slack -max -digits 1 >> $out.timing.txt
report_worst_slack -min -digits 1 >> $out.timing.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout slew cap} -digits 1 >> $out.timing.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $out.timing.txt

# Worst endpoints with their depth in cells
set rows {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 3000 -endpoint_path_count 1] {
  set cells 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      incr cells
    }
  }
  lappend rows [format "%8.1f %4d %-60s %s" [get_property $path slack] [expr {$cells - 1}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set file [open $out.paths.txt w]
puts $file [format "%8s %4s %-60s %s" slack deep startpoint endpoint]
puts $file [join $rows \n]
close $file

# Congestion from a quick global route
if {[info exists ::env(LDC_CONGESTION)]} {
  source $::env(FASTROUTE_TCL)
  source $::env(LDC_ROOT)/flow/rules/clock_layers.tcl
  global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $out.congestion.rpt -verbose
}
