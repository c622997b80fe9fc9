# ============================================================================
# pins.tcl : top ports by interface and edge
# ============================================================================

source $::env(LDC_BUILD)/floorplan/pins.tcl

# Ports matching any of the patterns
proc top_ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Clock and reset at the north end of the spine
set_io_pin_constraint -pin_names [top_ports clk rst_n] -region $clock_north

# AXI on the north edge, over the spine
set_io_pin_constraint -pin_names [top_ports m_axi_*] -region $spine_north

# Gaze, APB and its clock through the channel between lanes 0 and 2
set_io_pin_constraint -pin_names [top_ports gaze* apb_* pclk presetn] -region $west_channel

# Pixel streams and scan on the south edge, under the spine
set_io_pin_constraint -pin_names [top_ports pix* scan_*] -region $spine_south
