# ============================================================================
# eco.tcl : slew, setup and hold repair of a routed level
# ============================================================================

# Routed database of LDC_ECO_SOURCE
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LDC_ECO_SOURCE)/6_final.odb $::env(LDC_ECO_SOURCE)/6_final.sdc

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# Scan enable stays free (LDC_FLOW), so that shift paths get their hold
# repair too.
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(LDC_ROOT)/flow/rules/clock_layers.tcl
source $::env(LDC_ROOT)/flow/rules/padding.tcl

# The placement estimate is made the resizer's parasitics source and the
# extraction is read over it, so that nets a repair touches are timed with
# estimated wire and every other net with its extraction. read_spef sets no
# source, and without one every changed or added net is timed with wire load
# models, that is without wire (EST-0027). The rounds of runs top_17 and
# top_19 read their own slack 30 to 40 ps above their extracted result and
# left pins over the slew bar that a timing with wire would have buffered.
# The lane of run lane_11 read a worst slack of 4.26 ps with and without the
# estimate under the extraction. The global route's estimate is not used,
# because on that lane repair_design stopped on RSZ-0074 (a net's global
# route reached 3 of its 4 pins). The estimate comes after every edit of the
# database and before each read of an extraction, because a repair refuses
# to start on nets changed after it (EST-0104). The fillers are therefore
# removed first.
estimate_parasitics -placement

# Each corner reads the routed extraction in a read of its own, because one
# read_spef without a corner left the fast corner's hold 3.8 ps more
# optimistic than two (routed lane of run lane_09). A round after a sign-off
# run reads that run's extraction of each corner (LDC_ECO_SPEF_SLOW and
# LDC_ECO_SPEF_FAST), which is what sign-off times.
set spefs [dict create]
foreach corner $::env(CORNERS) {
  set spef $::env(RESULTS_DIR)/$::env(LDC_ECO_SOURCE)/6_final.spef
  set name LDC_ECO_SPEF_[string toupper $corner]
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set spef $::env($name)
  }
  read_spef -corner $corner $spef
  dict set spefs $corner $spef
}

# The constraints are read after the extraction, because their port budgets
# count from the register nearest the mean clock arrival when they are read.
# On the database of run top_14's second round, the port paths read -27.1 ps
# with the constraints read first and -16.8 ps (the sign-off figure) with
# them read after.
read_sdc $::env(LDC_SDC)

# Sign-off holds every pin to 320 ps of slew, below the library's limit,
# so the repair aims under it.
set_max_transition 300 [current_design]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Each signal net's pins and their cells' places before the repair
proc net_signatures {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
        [[$inst getMaster] getName] [$inst getOrient]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# Setup margin in ps, 4 unless LDC_ECO_SETUP_MARGIN names another. The
# round's own slack after its repair read high against the final report of
# its routed result, with the constraints read in the same order in both
# (+4.1 against -25.6 ps in run top_14, +14.8 against -21.2 ps in its second
# round, +3.6 against -16.4 ps in run top_13, +30.0 against -16.9 ps in run
# top_17). The nets that the repair changes or adds carry estimated
# parasitics until they are routed and extracted, and the passes below
# extract before they judge. The second round of run top_14, with 30 ps and
# the first round's sign-off extraction, went from -21.9 to -16.8 ps at
# sign-off, which does not separate the margin's share. The top's round
# takes 30 ps from run top_16 on (flow/top.mk). The lane met at sign-off
# with the default and keeps 4 ps.
set setup_margin 4
if {[info exists ::env(LDC_ECO_SETUP_MARGIN)] && $::env(LDC_ECO_SETUP_MARGIN) ne ""} {
  set setup_margin $::env(LDC_ECO_SETUP_MARGIN)
}

# Each instance's master, taken at the start of a pass: the cells that a
# pass adds or resizes, the slew nets' buffers among them, are the ones that
# its legalization moves. Taken after those buffers, the round of run top_22
# held them unlegalized where they were inserted (DPL-0006 on 130 cells).
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# One repair pass: slew, setup and hold repair, legalization of the new and
# resized cells, and the end of the incremental global route that the pass
# started. The resizer times each net it changes with the placement
# estimate, which read 120 ps against 339 ps of extracted slew on a net into
# two lanes in run top_19, so it counts such nets repaired too early.
proc eco_repair {setup_margin masters} {
  repair_design -verbose

  # No buffer removal: in the third pass of run top_21 it stopped the round
  # on a segmentation fault (Resizer::stitchTrees under UnbufferMove).
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin 8 -verbose

  # Only new and resized cells move in the legalization.
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental
}

# Detailed route of the nets that the pass changed or added
proc eco_route {before pass} {
  # Nets whose pins changed or moved lose their wires, so that the router
  # builds them again from the new guides.
  set moved 0
  set fresh 0
  dict for {name pins} [net_signatures] {
    if {![dict exists $before $name]} {
      incr fresh
      continue
    }
    if {[dict get $before $name] eq $pins} continue
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
    incr moved
  }
  utl::info FLW 906 "ECO: $moved changed and $fresh new nets to route."

  # Kept wires cut on a pin
  # A kept wire that the router cut at a worker edge (a gcell line) on top of
  # its own pin hands that pin to the worker across the line, which may hold
  # none of the pin's access points, and the router then stops on DRT-1231,
  # as on u_front.out_tag[6] SE in run lane_07. Such nets are routed again too.
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  foreach x [$grid getGridX] {
    set line_x($x) 1
  }
  foreach y [$grid getGridY] {
    set line_y($y) 1
  }
  set decoder [odb::dbWireDecoder]
  set cut 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    set ends {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op != $odb::dbWireDecoder_POINT_EXT} continue
      lassign [$decoder getPoint_ext] x y ext
      if {$ext == 0 && ([info exists line_x($x)] || [info exists line_y($y)])} {
        lappend ends [list [[$decoder getLayer] getName] $x $y]
      }
    }
    if {$ends eq ""} continue

    set shapes {}
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set hit 0
    foreach end $ends {
      lassign $end layer x y
      foreach shape $shapes {
        lassign $shape shape_layer x0 y0 x1 y1
        if {$shape_layer eq $layer && $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
          set hit 1
          break
        }
      }
      if {$hit} break
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      incr cut
    }
  }
  utl::info FLW 908 "ECO: $cut more nets cut on their own pins to route."

  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc_$pass.rpt \
    -droute_end_iter 30 -verbose 1
}

# Extraction of the routed result, read by every corner. It runs in a
# session of its own on a copy of the database, because extraction orders
# the wires of the database it reads. The lane's round of run lane_11
# extracted in this session and wrote its wires as ordered paths, and the
# layout written from them lost seven 3 nm pin stubs on M2 that the
# database still held (sign-off LVS, gds/wires).
proc eco_extract {pass} {
  set base $::env(RESULTS_DIR)/6_eco_pass$pass
  write_db $base.odb
  set script [open $base.tcl w]
  puts $script "read_db $base.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $base.spef"
  close $script
  exec [info nameofexecutable] -no_init -exit -threads $::env(NUM_CORES) $base.tcl >@ stdout 2>@ stderr
  file delete $base.odb
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $base.spef
    dict set ::spefs $corner $base.spef
  }
}

# ----------------------------------------------------------------------------
# Repair passes
# ----------------------------------------------------------------------------
# Each pass ends with an extraction, and a pass that leaves a setup or hold
# miss or a pin over the slew bar starts the next one from it, up to
# LDC_ECO_PASSES passes in all. The nets that a pass changes or adds carry
# estimated parasitics until they are routed, and the estimates of this
# design read short of the extraction (-0.6 ps after the flow's repair at
# global route and -29.2 ps on the routed base in run top_17).
set passes 3
if {[info exists ::env(LDC_ECO_PASSES)] && $::env(LDC_ECO_PASSES) ne ""} {
  set passes $::env(LDC_ECO_PASSES)
}
for {set pass 1} {$pass <= $passes} {incr pass} {
  set before [net_signatures]
  set masters [cell_masters]

  # The incremental global route starts ahead of every edit of the pass, so
  # that it routes the nets of the late leaves and the slew nets' buffers too.
  global_route -start_incremental

  # Input capture registers onto later leaves, and a buffer on each net
  # over the slew aim in the extraction. Each edits the database, so the
  # estimate and the extraction are read again after it; the resizer's
  # commands refuse to run on nets changed after the estimate (EST-0104, in
  # the first round of run top_22 when the buffers followed the late leaves
  # without it).
  foreach {name script} {LDC_ECO_LATE_SINKS late_sinks.tcl LDC_ECO_SLEW_NETS slew_nets.tcl} {
    if {![info exists ::env($name)] || $::env($name) ne "1"} continue
    source $::env(LDC_ROOT)/flow/rules/$script
    estimate_parasitics -placement
    dict for {corner spef} $spefs {
      read_spef -corner $corner $spef
    }
  }

  eco_repair $setup_margin $masters
  eco_route $before $pass
  eco_extract $pass
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  # Pins counted against the sign-off bar, then the repair's 300 ps aim
  set_max_transition 320 [current_design]
  set slew [sta::max_slew_violation_count]
  set_max_transition 300 [current_design]
  utl::info FLW 944 [format "ECO pass %d extracted: setup %.1f ps, hold %.1f ps, %d pins over 320 ps of slew." \
    $pass $setup $hold $slew]
  if {$setup >= 0.0 && $hold >= 0.0 && $slew == 0} break
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Each write is announced, and a failure prints its stack before it ends the
# round. The lane's round of run lane_09 ended on 'invalid command name
# "max"' after the database and constraints had been written, and the log
# named no caller. The same writes after the same loads, placement and
# global route, without the repair and the detailed route, end clean.
foreach {what command} [list database [list orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb] \
                             constraints [list write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc]] {
  if {[catch {uplevel #0 $command} message]} {
    puts "ECO: writing the $what failed:\n$::errorInfo"
    error $message
  }
  utl::info FLW 907 "ECO: $what written."
}
