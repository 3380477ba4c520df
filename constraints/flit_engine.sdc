# ============================================================================
# flit_engine.sdc : flit engine clock, port budgets and test pins
# ============================================================================

# The flow reads this file alone, so scan_en and test_mode stay free and
# the shift paths get hold repair. The mode files set sdc_mode first.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# ----------------------------------------------------------------------------
# link_clk
# ----------------------------------------------------------------------------

set link_period [expr {$sdc_mode eq "shift" ? 10000 : 1000}]
create_clock -name link_clk -period $link_period [get_ports link_clk]
set_clock_uncertainty -setup 30 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# OCV derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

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
set outside [at_mean_arrival link_clk]

# Beat in, merge slot, configuration, reset and scan in
set inputs [get_ports {in_* out_ready cfg_* link_rst_n scan_in*}]
set_input_delay {*}$outside -max 600 $inputs
set_input_delay {*}$outside -min 50  $inputs

# Scan enable and test mode are held by case analysis in both modes. In the
# flow they are free but static, so they take the whole period instead of
# a data budget that would size a shift-speed tree for 1 GHz.
set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]

# Beat out, release, transmit layer, status and scan out
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]
