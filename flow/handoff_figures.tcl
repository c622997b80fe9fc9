# ============================================================================
# handoff_figures.tcl : integration note figures of the routed top
# ============================================================================

# Routed top at one corner
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LDC_SOURCE)
read_spef $::env(LDC_SPEF)

# Sign-off functional constraints
unset -nocomplain ::env(LDC_FLOW)
set ::clock_tree_built 1
read_sdc $::env(LDC_ROOT)/constraints/$::env(DESIGN_NAME)_func.sdc
set_propagated_clock [all_clocks]

# Read again, because set_load reaches annotated port nets only on a new read
read_spef $::env(LDC_SPEF)

# Figures file
set out [open $::env(LDC_FIGURES_OUT) w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [format "%.3f" [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Late rise arrival at each clock pin, in ps from the clock pin. A pin
# without one ends the run, so that no group is quoted short.
proc late {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    error "no late clock arrival at [get_full_name $pin]"
  }
  return $value
}
proc early {pin} {
  set value [get_property $pin arrival_min_rise]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    error "no early clock arrival at [get_full_name $pin]"
  }
  return $value
}
proc group {out name values} {
  if {![llength $values]} {
    error "clock group $name is empty"
  }
  set sorted [lsort -real $values]
  puts $out [format "arrival %s count %d min %.1f max %.1f mean %.1f" $name [llength $values] \
    [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
}

# Clock pins by kind and clock
set groups [dict create]
set clock_pin_of [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set inst [$pin instance]
  set master [get_property $inst ref_name]
  set clocks [lmap clock [get_property $pin clocks] { get_property $clock full_name }]
  if {[llength $clocks] != 1} {
    error "clock pin [get_full_name $pin] has clocks {$clocks}"
  }
  set clock [lindex $clocks 0]
  if {$master eq "ldc_lane"} {
    set kind lanes
  } elseif {[string match fakeram* $master]} {
    set kind memories
  } else {
    set kind registers
    dict set clock_pin_of [get_full_name $inst] $pin
  }
  dict lappend groups "$kind $clock" [late $pin]
}

# Port registers: the first register from each data input and the last
# register before each data output, by the timer's fan-in and fan-out
set clock_names [lmap clock [all_clocks] { get_property $clock full_name }]
set port_registers [dict create]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_names || $name in {rst_n presetn}} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set inst [get_full_name [$pin instance]]
    if {[dict exists $clock_pin_of $inst]} { dict set port_registers $inst 1 }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    set inst [get_full_name [$pin instance]]
    if {[dict exists $clock_pin_of $inst]} { dict set port_registers $inst 1 }
  }
}
set port_late [dict create]
set port_mid [dict create]
foreach inst [dict keys $port_registers] {
  set pin [dict get $clock_pin_of $inst]
  set clock [get_property [lindex [get_property $pin clocks] 0] full_name]
  dict lappend port_late $clock [late $pin]
  dict lappend port_mid $clock [expr {([late $pin] + [early $pin]) / 2.0}]
}

foreach key [lsort [dict keys $groups]] {
  group $out $key [dict get $groups $key]
}
foreach clock [lsort [dict keys $port_late]] {
  group $out "port_registers $clock" [dict get $port_late $clock]
  group $out "port_registers_midway $clock" [dict get $port_mid $clock]
}

# ----------------------------------------------------------------------------
# Outline, pins and straps, read once (SS)
# ----------------------------------------------------------------------------
if {$::env(LDC_CORNER) eq "SS"} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts $out "die x [um [$die xMin]] [um [$die xMax]] y [um [$die yMin]] [um [$die yMax]]"
  puts $out "core x [um [$core xMin]] [um [$core xMax]] y [um [$core yMin]] [um [$core yMax]]"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ldc_lane"} continue
    set box [$inst getBBox]
    puts $out "lane [$inst getName] x [um [$box xMin]] [um [$box xMax]] y [um [$box yMin]] [um [$box yMax]]"
  }

  # Pins by interface, edge and layer, with the span of their centres along
  # the edge
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob -- $name {
      clk - rst_n { set interface "clk, rst_n" }
      pclk - presetn { set interface "pclk, presetn" }
      m_axi_* { set interface AXI }
      gaze* { set interface Gaze }
      apb_* { set interface APB }
      pix* { set interface Pixel }
      scan_* { set interface Scan }
      default { error "pin $name belongs to no interface" }
    }
    set boxes [[lindex [$bterm getBPins] 0] getBoxes]
    if {[llength $boxes] != 1} {
      error "pin $name has [llength $boxes] shapes"
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= [$die yMax] - $dbu} {
      set edge north; set along $x
    } elseif {$y <= [$die yMin] + $dbu} {
      set edge south; set along $x
    } elseif {$x <= [$die xMin] + $dbu} {
      set edge west; set along $y
    } elseif {$x >= [$die xMax] - $dbu} {
      set edge east; set along $y
    } else {
      error "pin $name lies on no edge"
    }
    dict lappend pins [list $interface $edge $layer] $along
  }
  foreach key [lsort [dict keys $pins]] {
    set along [lsort -integer [dict get $pins $key]]
    puts $out [format "pins {%s} %s %s count %d span %s %s" {*}$key [llength $along] \
      [um [lindex $along 0]] [um [lindex $along end]]]
  }

  # Straps on M8 and M9: width, count, pitch, first centre and extent
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M8 M9}} continue
        set width [expr {min([$box getDX], [$box getDY])}]
        if {$layer eq "M8"} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          set from [$box xMin]; set to [$box xMax]
        } else {
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
          set from [$box yMin]; set to [$box yMax]
        }
        dict lappend straps "$layer $width" [list $centre $from $to]
      }
    }
    foreach key [lsort [dict keys $straps]] {
      lassign $key layer width
      set list [lsort -integer -index 0 [dict get $straps $key]]
      set centres [lsort -unique -integer [lmap strap $list { lindex $strap 0 }]]
      set pitch ""
      if {[llength $centres] > 1} {
        set pitch [um [expr {[lindex $centres 1] - [lindex $centres 0]}]]
      }
      set from [tcl::mathfunc::min {*}[lmap strap $list { lindex $strap 1 }]]
      set to [tcl::mathfunc::max {*}[lmap strap $list { lindex $strap 2 }]]
      puts $out [format "straps %s %s width %s count %d pitch %s first %s last %s extent %s %s" \
        $net_name $layer [um $width] [llength $centres] $pitch [um [lindex $centres 0]] \
        [um [lindex $centres end]] [um $from] [um $to]]
    }
  }
}
close $out
utl::info FLW 946 "Figures written to $::env(LDC_FIGURES_OUT)."
