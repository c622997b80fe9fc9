# ============================================================================
# ldc_top_shift.sdc : top constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is held high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The staging buffers and the calibration table have a typical view only, so
# they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
# The two clocks are asynchronous. Every path between them ends in a
# two-stage synchronizer, or is handshake data held stable until its request
# has been synchronized, so it is bounded by one core period instead of being
# timed against the other clock, and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold                     -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold                     -from [get_clocks pclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n and presetn assert without a clock and are released through
# ldc_reset_sync, so their paths are bounded by one core period and have no
# hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold                     -from [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# AXI4 read master, clk
set axi_inputs  [get_ports {m_axi_arready m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arvalid m_axi_rready}]
set_input_delay  {*}$core -max 410 $axi_inputs
set_input_delay  {*}$core -min 0   $axi_inputs
set_output_delay {*}$core -max 410 $axi_outputs
set_output_delay {*}$core -min 0   $axi_outputs

# Gaze ports, clk
set_input_delay  {*}$core -max 320 [get_ports {gaze*_valid gaze*_data*}]
set_input_delay  {*}$core -min 0   [get_ports {gaze*_valid gaze*_data*}]
set_output_delay {*}$core -max 320 [get_ports gaze*_ready]
set_output_delay {*}$core -min 0   [get_ports gaze*_ready]

# Pixel streams, clk
set_input_delay  {*}$core -max 500 [get_ports pix*_ready]
set_input_delay  {*}$core -min 0   [get_ports pix*_ready]
set_output_delay {*}$core -max 500 [get_ports {pix*_valid pix*_data* pix*_sof pix*_eol}]
set_output_delay {*}$core -min 0   [get_ports {pix*_valid pix*_data* pix*_sof pix*_eol}]

# APB slave, pclk
set_input_delay  {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay  {*}$apb -min 0    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0    [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan ports (chains 0 to 7 on clk, chain 8 on pclk) keep their functional
# budgets.
set scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 450  $scan_inputs
set_input_delay  {*}$core -min 0    $scan_inputs
set_output_delay {*}$core -max 450  $scan_outputs
set_output_delay {*}$core -min 0    $scan_outputs
set_input_delay  {*}$apb  -max 4000 [get_ports {scan_in[8]}]
set_input_delay  {*}$apb  -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$apb  -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb  -min 0    [get_ports {scan_out[8]}]
