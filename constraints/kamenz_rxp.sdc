# ============================================================================
# kamenz_rxp.sdc : receive port clocks, crossings and port budgets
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

# The partitions' views set no slew limit at their inputs, so the resizer
# left long nets into them unrepeated (scan_in[75] reached the receive
# buffer's pin at a 4.8 ns slew). The library's 320 ps limit now holds at
# every pin of the top.
set_max_transition 320 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set link_outside   [at_mean_arrival link_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# PHY lanes
set_input_delay {*}$link_outside -max 350 [get_ports {phy_*}]
set_input_delay {*}$link_outside -min 0   [get_ports {phy_*}]

# Transmit layer
set_output_delay {*}$link_outside -max 400 [get_ports {tx_*}]
set_output_delay {*}$link_outside -min 0   [get_ports {tx_*}]

# Crossbar port
set_input_delay  {*}$fabric_outside -max 410 [get_ports {xbar_*} -filter "direction == input"]
set_input_delay  {*}$fabric_outside -min 0   [get_ports {xbar_*} -filter "direction == input"]
set_output_delay {*}$fabric_outside -max 410 [get_ports {xbar_*} -filter "direction == output"]
set_output_delay {*}$fabric_outside -min 0   [get_ports {xbar_*} -filter "direction == output"]

# Lane i carries bank i, whose link is fixed by the width, so lanes 0 and 1
# always carry link 0 and lanes 2 and 3 link 0 or 1. The receive buffer ties
# those six link bits to 0, and its Liberty view has no arc for a tied pin,
# which would leave their crossbar ports without a launch. The case analysis
# gives the view's pins the value of the ties. A netlist of the receive
# buffer shows the ties itself.
if {![get_property [get_cells u_rx_buffer] is_hierarchical]} {
  set_case_analysis 0 [get_pins {u_rx_buffer/xbar_slot_link[0] u_rx_buffer/xbar_slot_link[1]
    u_rx_buffer/xbar_slot_link[2] u_rx_buffer/xbar_slot_link[3] u_rx_buffer/xbar_slot_link[5]
    u_rx_buffer/xbar_slot_link[7]}]
}

# AHB-Lite
set_input_delay  {*}$fabric_outside -max 455 [get_ports {ahb_*} -filter "direction == input"]
set_input_delay  {*}$fabric_outside -min 0   [get_ports {ahb_*} -filter "direction == input"]
set_output_delay {*}$fabric_outside -max 455 [get_ports {ahb_*} -filter "direction == output"]
set_output_delay {*}$fabric_outside -min 0   [get_ports {ahb_*} -filter "direction == output"]

# Scan chains: engines 0 to 63, receive buffer 64 to 79 and top level 80
# to 91, each group with its fabric-clock chains last
set fabric_chains {76 77 78 79 91}
set link_scan_in {}
set link_scan_out {}
set fabric_scan_in {}
set fabric_scan_out {}
for {set bit 0} {$bit < 92} {incr bit} {
  set domain [expr {$bit in $fabric_chains ? "fabric" : "link"}]
  lappend ${domain}_scan_in "scan_in\[$bit\]"
  lappend ${domain}_scan_out "scan_out\[$bit\]"
}
set_input_delay  {*}$link_outside   -max 600 [get_ports $link_scan_in]
set_input_delay  {*}$link_outside   -min 0   [get_ports $link_scan_in]
set_output_delay {*}$link_outside   -max 600 [get_ports $link_scan_out]
set_output_delay {*}$link_outside   -min 0   [get_ports $link_scan_out]
set_input_delay  {*}$fabric_outside -max 545 [get_ports $fabric_scan_in]
set_input_delay  {*}$fabric_outside -min 0   [get_ports $fabric_scan_in]
set_output_delay {*}$fabric_outside -max 545 [get_ports $fabric_scan_out]
set_output_delay {*}$fabric_outside -min 0   [get_ports $fabric_scan_out]

# Scan ports carry data only while scan_en is 1, at the 10 ns scan clock
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
if {$sdc_mode eq "func"} {
  # scan_en is 0 here by case analysis, so every scan flop takes its D input,
  # no value at a scan_in port is captured, and a scan_out port is read only
  # while shifting. Setup at these ports is cut in this mode and timed in the
  # shift mode. Hold stays, so every clocked port keeps its hold check. The
  # floorplan check holds each scan_in port to its chain's first scan input
  # alone and every scan flop's SE to scan_en.
  set_false_path -setup -from $scan_inputs
  set_false_path -setup -to $scan_outputs
} elseif {$sdc_mode eq "flow"} {
  # scan_en is free here, so the chains' ports are timed as in the shift
  # mode: setup over ten periods (10 ns), hold at the launch edge
  set_multicycle_path 10 -setup -from $scan_inputs
  set_multicycle_path 9  -hold  -from $scan_inputs
  set_multicycle_path 10 -setup -to $scan_outputs
  set_multicycle_path 9  -hold  -to $scan_outputs
}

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

  # Both modes hold scan_en and test_mode constant, so their paths exist only
  # in this view. They may change no faster than the scan clock, so setup is
  # checked over ten periods (10 ns, the shift period) and hold at the launch
  # edge as before.
  set_multicycle_path 10 -setup -from $test_inputs
  set_multicycle_path 9  -hold  -from $test_inputs
}

# ----------------------------------------------------------------------------
# Resets and crossings
# ----------------------------------------------------------------------------

# The reset pins are asynchronous and enter two-flop reset synchronizers.
# One period of their clock bounds them, and hold has no meaning there.
# Each is given to its own clock at the pin, so that the bound has a launch.
set_input_delay 0 -clock link_clk   [get_ports link_rst_n]
set_input_delay 0 -clock fabric_clk [get_ports fabric_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports link_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# The software enable and the width and threshold fields are fabric-clock
# registers that change only while the link domain is held in reset. They
# reach link registers, the link reset synchronizer among them, as static
# signals, bounded as the specification's table of crossings (section 11)
# and its configuration lock (section 12.3) give: 909 ps, the shorter
# period, as every other crossing of the receive buffer. Hold has no
# meaning between the clocks.
set configuration [get_pins {u_rx_buffer/cfg_*}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks fabric_clk] -through $configuration -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks fabric_clk] -through $configuration -to [get_clocks link_clk]

# The receive buffer's own crossings are bounded by clock pair, as in its
# own constraints: each must arrive within 909 ps, the shorter period,
# because a fabric-clock count can step every 909 ps, and hold has no
# meaning between the asynchronous clocks. Only flat timing sees the
# partition's registers. With its placed view no path between the clocks
# starts or ends inside it, and the bounds would match nothing.
if {[get_property [get_cells u_rx_buffer] is_hierarchical]} {
  set_max_delay 909 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks fabric_clk]
  set_false_path -hold -from [get_clocks link_clk] -to [get_clocks fabric_clk]
  set_max_delay 909 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks link_clk]
  set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks link_clk]
}
