# ============================================================================
# handoff_sdc.tcl : stand-alone SDC of one mode at one corner
# ============================================================================

# Routed database at one corner
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LDC_SOURCE)
read_spef $::env(LDC_SPEF)

# Sign-off constraints
unset -nocomplain ::env(LDC_FLOW)
set ::clock_tree_built 1
set source_sdc $::env(LDC_ROOT)/constraints/$::env(DESIGN_NAME)_$::env(LDC_MODE).sdc
read_sdc $source_sdc
set_propagated_clock [all_clocks]

# Read again, because set_load reaches annotated port nets only on a new read
read_spef $::env(LDC_SPEF)

# ----------------------------------------------------------------------------
# Port slack with the project's constraints
# ----------------------------------------------------------------------------
# Kept in the work folder for the read-back check
proc worst_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set clocks [lmap clock [all_clocks] { get_property $clock full_name }]
set data_inputs [get_ports -quiet [lmap port [all_inputs] {
  set name [get_property $port full_name]
  if {$name in $clocks} continue
  set name
}]]
set ports [open $::env(LDC_PORTS_OUT) w]
puts $ports "setup_from_inputs [worst_slack max -from $data_inputs]"
puts $ports "hold_from_inputs  [worst_slack min -from $data_inputs]"
puts $ports "setup_to_outputs  [worst_slack max -to [all_outputs]]"
puts $ports "hold_to_outputs   [worst_slack min -to [all_outputs]]"
close $ports

# ----------------------------------------------------------------------------
# Port budgets as numbers
# ----------------------------------------------------------------------------
# Port delays with -reference_pin count from a register's clock pin, whose
# arrival depends on the tree and the corner. Each is rewritten to count from
# the ideal clock edge. The timer moves the external edge by the pin's late
# arrival for -max and its early arrival for -min, on the launch side of an
# input and the capture side of an output, so that arrival is added to an
# input delay and subtracted from an output delay.
set written $::env(LDC_SDC_OUT).written
write_sdc -no_timestamp $written
set file [open $written]
set text [read $file]
close $file
file delete $written
regsub -all {\\\n\s*} $text " " text

set lines {}
set references {}
foreach line [split $text "\n"] {
  if {![regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} \
          $line -> command delay options pin_name targets]} {
    lappend lines $line
    continue
  }
  set edge [expr {[string match "*-clock_fall*" $options] ? "fall" : "rise"}]
  set pin [get_pins $pin_name]
  set bounds {}
  foreach bound {max min} {
    if {[regexp -- "-$bound\\M" $options]} { lappend bounds $bound }
  }
  if {![llength $bounds]} {
    set bounds {max min}
  }
  foreach bound $bounds {
    set arrival [get_property $pin arrival_${bound}_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      error "no $bound clock arrival at $pin_name"
    }
    dict set references $pin_name $bound $arrival
    set rest [regsub -- {-(max|min)\M} $options ""]
    set rest [string trim [regsub -all {\s+} $rest " "]]
    if {$command eq "set_input_delay"} {
      set value [expr {$delay + $arrival}]
    } else {
      set value [expr {$delay - $arrival}]
    }
    lappend lines [format "%s %.4f %s -%s%s" $command $value $rest $bound $targets]
  }
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
set name [file tail $::env(LDC_SDC_OUT)]
set rule [string repeat "#" 79]
set out [open $::env(LDC_SDC_OUT) w]
puts $out $rule
puts $out "# $name : $::env(DESIGN_NAME), mode $::env(LDC_MODE), corner $::env(LDC_CORNER)"
puts $out $rule
puts $out "# Written by flow/handoff_sdc.tcl from [file tail $source_sdc] on the routed"
puts $out "# database. Times in ps. Clocks are propagated, and port delays count"
puts $out "# from the clock's ideal edge: they hold the clock arrival at the pin below."
dict for {pin_name arrivals} $references {
  set figures [lmap {bound arrival} $arrivals {
    format "%s %.2f ps" [dict get {max late min early} $bound] $arrival
  }]
  puts $out "#   $pin_name: [join $figures {, }]"
}
puts $out [join $lines "\n"]
close $out
puts "wrote $::env(LDC_SDC_OUT)"
