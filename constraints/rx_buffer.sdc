# ============================================================================
# rx_buffer.sdc : receive buffer clocks, crossings and port budgets
# ============================================================================

# The flow reads this file alone, so scan_en and test_mode stay free and
# the shift paths get hold repair. The mode files set sdc_mode first.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set link_period   [expr {$sdc_mode eq "shift" ? 10000 : 1000}]
set fabric_period [expr {$sdc_mode eq "shift" ? 10000 : 909}]
create_clock -name link_clk   -period $link_period   [get_ports link_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks {link_clk fabric_clk}]
set_clock_uncertainty -hold 8   [get_clocks {link_clk fabric_clk}]

# OCV derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register files have typical views only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

if {$sdc_mode eq "func"} {
  # Functional mode holds scan shift and test mode off
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode holds scan shift and test mode on
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set link_outside   [at_mean_arrival link_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Link side: merged beat, release, status, reset and link chains
set link_inputs [get_ports {merge_* release_* status_event* link_rst_n scan_in[0] scan_in[1] scan_in[2]
  scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$link_outside -max 600 $link_inputs
set_input_delay {*}$link_outside -min 50  $link_inputs

# Link side: credit release, static configuration and link chains
set link_outputs [get_ports {tx_credit_* cfg_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$link_outside -max 600 $link_outputs
set_output_delay {*}$link_outside -min 0   $link_outputs

# Fabric side: crossbar port, reset and fabric chains
set fabric_inputs [get_ports {xbar_credit_* fabric_rst_n scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$fabric_outside -max 470 $fabric_inputs
set_input_delay {*}$fabric_outside -min 50  $fabric_inputs
set fabric_outputs [get_ports {xbar_slot_* xbar_flush* scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$fabric_outside -max 470 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0   $fabric_outputs

# Fabric side: AHB-Lite
set_input_delay  {*}$fabric_outside -max 515 [get_ports {ahb_h*} -filter "direction == input"]
set_input_delay  {*}$fabric_outside -min 50  [get_ports {ahb_h*} -filter "direction == input"]
set_output_delay {*}$fabric_outside -max 515 [get_ports {ahb_h*} -filter "direction == output"]
set_output_delay {*}$fabric_outside -min 0   [get_ports {ahb_h*} -filter "direction == output"]

# Test control reaches both clocks. Scan enable and test mode are held by
# case analysis in both modes. In the flow they are free but static, so
# they take the whole period instead of a data budget.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$link_outside   -max 0 $test_inputs
set_input_delay {*}$link_outside   -min 0 $test_inputs
set_input_delay {*}$fabric_outside -max 0 $test_inputs -add_delay
set_input_delay {*}$fabric_outside -min 0 $test_inputs -add_delay

if {$sdc_mode eq "flow"} {
  # Each test input is timed against the clock of the register that it
  # reaches. Its delay on the other clock is no path, because both clocks
  # carry the one scan clock in shift mode.
  set_false_path -from [get_clocks link_clk] -through $test_inputs -to [get_clocks fabric_clk]
  set_false_path -from [get_clocks fabric_clk] -through $test_inputs -to [get_clocks link_clk]
}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Only the Gray write and read counts, the link-reset and flush status and
# the counter handshake cross, each into a two-flop synchronizer, and the
# width, queue split and threshold, which change only while the link domain
# is held in reset. Each must arrive within the shorter of the two periods,
# 909 ps both ways: a fabric-clock count can step every 909 ps, so a longer
# bound into link_clk would let two steps be in flight. Hold has no meaning
# between asynchronous clocks. The bounds name the clocks because the scan
# swap after floorplan replaces every register cell.
set_max_delay 909 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks fabric_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks link_clk]
