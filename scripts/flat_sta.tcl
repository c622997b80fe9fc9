# ============================================================================
# flat_sta.tcl : flat timing and clock tree across the lanes
# ============================================================================

# Failed items and verdict
set failures {}
proc fail {item text} {
  lappend ::failures $item
  puts "FAIL $item: $text"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "FLAT_STA FAIL ([llength $::failures] items)"
    exit 1
  }
  puts "FLAT_STA PASS"
  exit 0
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set max_skew      100.0
set max_insertion 600.0
set lane_copies   {u_lane0 u_lane1 u_lane2 u_lane3}
set tree_clock    clk
set max_listed    5000

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {LDC_LEVEL LDC_MODE LDC_CORNER LANE_NETLIST LANE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail input "$name is not set"
  }
}
if {[llength $failures]} finish
set level  $::env(LDC_LEVEL)
set mode   $::env(LDC_MODE)
set corner $::env(LDC_CORNER)
set inputs [list $::env(LANE_NETLIST) $::env(LANE_SPEF)]
if {$level eq "top"} {
  foreach name {TOP_NETLIST TOP_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail input "$name is not set"
    } else {
      lappend inputs $::env($name)
    }
  }
} elseif {$level ne "lane"} {
  fail input "unknown level $level"
}
if {$mode ni {func shift}} { fail input "unknown mode $mode" }
if {$corner ni {SS FF}} { fail input "unknown corner $corner" }
set sdc constraints/ldc_${level}_${mode}.sdc
lappend inputs $sdc
foreach path $inputs {
  if {![file readable $path]} { fail input "$path is missing" }
}
if {[llength $failures]} finish
puts "flat timing: $level, mode $mode, corner $corner"

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The corner's files are named one by one, because later copies of some
# groups stand beside the flow's own in the platform.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {L R SL} {
  foreach {group suffix} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                          SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$suffix
  }
}

# The banks, staging buffers and calibration table have a typical view only,
# so it stands in at both corners and their figures are estimates.
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
  if {![file readable $library]} { fail libraries "$library is missing" }
}
if {[llength $failures]} finish

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
# The top's nets that enter a lane are joined to the lane's side only when
# the lane files are read after the top's, so every read keeps that order.
proc read_parasitics {level copies} {
  if {$level eq "top"} {
    read_spef $::env(TOP_SPEF)
    foreach copy $copies {
      read_spef -path $copy $::env(LANE_SPEF)
    }
  } else {
    read_spef $::env(LANE_SPEF)
  }
}

set status [catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $::env(LANE_NETLIST)
  if {$level eq "top"} {
    read_verilog $::env(TOP_NETLIST)
    link_design ldc_top
    foreach copy $lane_copies {
      set instance [get_cells -quiet $copy]
      if {![llength $instance] || [get_property $instance ref_name] ne "ldc_lane"} {
        fail hierarchy "$copy is not an ldc_lane instance of the top"
      }
    }
    if {[llength $failures]} finish
  } else {
    link_design ldc_lane
  }
  read_parasitics $level $lane_copies

  # LDC_FLOW is cleared to read the sign-off constraints, because the flow's
  # variant leaves scan_en free. The port budgets count from the built tree's
  # mean arrival.
  if {[info exists ::env(LDC_FLOW)]} { unset ::env(LDC_FLOW) }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Only the unconditional CLK to GCLK arc of the platform's clock gate
  # carries the rise. With scan_en held at 1 a conditional fall arc is always
  # true, and the timer then drops the unconditional arc, so the gated
  # registers would lose their clock. The gates' SE pins are left undecided.
  if {$mode eq "shift"} {
    set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
    set_logic_dc [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"]
  }

  # The SDC's set_load reaches annotated port nets only after a new read
  read_parasitics $level $lane_copies
} message]
if {$status} {
  fail load $message
  finish
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# Outputs that drive nothing (unused adder outputs, the tree's dummy loads)
# have no parasitics and are left out. Any other driver without them means
# a SPEF that did not reach its copy.
sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail parasitics "no annotation summary in the report"
  finish
}

# Listing the drivers took more than ten minutes on a top without its
# SPEF, so a count far above that of the unused outputs fails unlisted.
set loaded {}
if {$unannotated > $max_listed} {
  puts "spef  $unannotated drivers unannotated, $partial partly annotated"
  fail parasitics "$unannotated drivers without parasitics, far more than the unused outputs"
} elseif {$unannotated > 0} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set listed [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $text] 1]
  foreach name [split [string trim $listed] "\n"] {
    set pin [sta::find_pin [string trim $name]]
    if {$pin eq "NULL" || [$pin net] eq "NULL"} continue
    set net [$pin net]
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded [string trim $name]
      if {[llength $loaded] >= 100} break
    }
  }
}
if {$unannotated <= $max_listed} {
  puts [format "spef  %d drivers unannotated, %d of them with loads, %d partly annotated" \
    $unannotated [llength $loaded] $partial]
}
if {[llength $loaded]} {
  fail parasitics "drivers with loads and no parasitics, e.g. [lindex $loaded 0]"
}
if {$partial} {
  fail parasitics "$partial drivers partly annotated"
}

# ----------------------------------------------------------------------------
# Slack per path group
# ----------------------------------------------------------------------------
set expected [list $tree_clock]
if {$level eq "top"} { lappend expected pclk }
foreach {check delay} {setup max hold min} {
  sta::redirect_string_begin
  set status [catch {report_checks -path_delay $delay -format slack_only} message]
  set text [sta::redirect_string_end]
  if {$status} {
    fail $check "report_checks failed: $message"
    continue
  }
  set groups {}
  set table 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^Group\s+Slack$} $line]} { set table 1; continue }
    if {!$table || $line eq "" || [regexp {^-+$} $line]} continue
    if {[regexp {^(.+?)\s+(-?[0-9]+\.[0-9]+)$} $line -> group slack]} {
      dict set groups $group $slack
    } else {
      fail $check "unparsed line '$line'"
    }
  }
  if {!$table} {
    fail $check "no slack table in the report"
    continue
  }
  foreach clock $expected {
    if {![dict exists $groups $clock]} { fail $check "no path group $clock" }
  }
  dict for {group slack} $groups {
    puts [format "%-5s %-24s %9.1f ps" $check $group $slack]
    if {$slack < 0} {
      fail $check "$group slack [format %.1f $slack] ps"
      lappend missed($check) $group
    }
  }
}

# The worst endpoints of each group that misses, as the timer lists them
foreach {check delay} {setup max hold min} {
  if {![info exists missed($check)]} continue
  foreach group $missed($check) {
    sta::redirect_string_begin
    catch {report_checks -path_delay $delay -path_group $group -group_path_count 5 -format end}
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin required actual slack]} {
        puts [format "%-5s %-24s endpoint %s %.1f ps" $check $group $pin [expr {$slack * 1.0}]]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Clock tree from the clk port
# ----------------------------------------------------------------------------
# A sink is a register or macro clock pin that launches on one edge. Clock
# gates pass the clock on, so their pins are left out. Each sink's latency
# is its late arrival less the port's, and the skew is their spread, which
# leaves out the early and late derates between two pins.
proc active_edge {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    if {$role eq "combinational" && [sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

set port [get_ports -quiet $tree_clock]
if {[llength $port]} {
  set port [sta::get_port_pin $port]
} else {
  fail tree "no $tree_clock port"
  finish
}
set latencies {}
set unclocked {}
set macros 0
set left_out 0
set status [catch {
  foreach pin [sta::all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {$tree_clock ni $clocks} continue
    set edge [active_edge $pin]
    if {$edge eq ""} {
      incr left_out
      continue
    }
    set arrival [get_property $pin arrival_max_$edge]
    set source  [get_property $port arrival_max_$edge]
    if {![string is double -strict $arrival] || ![string is double -strict $source]
        || abs($arrival) > 1e9 || abs($source) > 1e9} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set macro [string match fakeram* [get_property [$pin instance] ref_name]]
    incr macros $macro
    lappend latencies [list [expr {$arrival - $source}] [get_full_name $pin] $macro]
  }
} message]
if {$status} {
  fail tree "clock pins not measured: $message"
  finish
}
if {[llength $unclocked]} {
  fail tree "[llength $unclocked] sinks without a clock arrival, e.g. [lindex $unclocked 0]"
}
if {![llength $latencies]} {
  fail tree "no register reached from $tree_clock"
  finish
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
set skew [expr {$latest - $earliest}]
set registers [lsearch -all -inline -index 2 $latencies 0]
if {[llength $registers]} {
  set register_skew [expr {[lindex $registers end 0] - [lindex $registers 0 0]}]
} else {
  set register_skew 0.0
}
puts [format "tree  %d sinks (%d macro pins), %d clock gate pins left out" \
  [llength $latencies] $macros $left_out]
puts [format "tree  insertion %.1f ps at %s" $latest $latest_pin]
puts [format "tree  earliest  %.1f ps at %s" $earliest $earliest_pin]
puts [format "tree  skew      %.1f ps (%.1f ps among the registers alone)" $skew $register_skew]

# Spread of each kind of sink: the lanes' and the top's registers and memories
proc share {sorted fraction} {
  return [lindex $sorted [expr {int(([llength $sorted] - 1) * $fraction)}] 0]
}
if {$level eq "top"} {
  set kinds {"lane registers" lane 0 "lane memories" lane 1 "top registers" top 0 "top memories" top 1}
} else {
  set kinds {registers lane 0 memories lane 1}
}
foreach {kind place macro} $kinds {
  set group {}
  foreach latency $latencies {
    lassign $latency value name is_macro
    if {$is_macro != $macro} continue
    if {$level eq "top" && [string match u_lane* $name] != ($place eq "lane")} continue
    lappend group $latency
  }
  if {![llength $group]} continue
  puts [format "tree  %-15s %6d sinks: first %.1f, tenth percentile %.1f, median %.1f, ninetieth %.1f, last %.1f ps" \
    $kind [llength $group] [share $group 0] [share $group 0.1] [share $group 0.5] [share $group 0.9] [share $group 1]]
}
if {$skew > $max_skew} {
  fail skew [format "%.1f ps, allowed %.0f ps" $skew $max_skew]
}
if {$latest > $max_insertion} {
  fail insertion [format "%.1f ps, allowed %.0f ps" $latest $max_insertion]
}

finish
