# ============================================================================
# pins.tcl : receive buffer pin plan
# ============================================================================

source flow/scripts/pins.tcl

set die [[ord::get_db_block] getDieArea]
set height [ord::dbu_to_microns [$die yMax]]
set margin 1.0

# Split a bus into its even and odd bits
proc even_bits {names} {
  return [lmap {even odd} $names {set even}]
}
proc odd_bits {names} {
  return [lmap {even odd} $names {set odd}]
}

# Merged beat, tags, release, status, configuration and credit release
# They meet the top's north band, which faces the upper 59.4 um of the west
# edge, so they spread over 55 um of it. The pins below the window row enter
# the logic band directly, and those beside it escape through the strip at
# the row's west end. Even beat bits take M4 and odd bits M6.
set band_south [expr {$height - 56.0}]
set beat [bus_ports {merge_beat[*]}]
set link_side [concat merge_valid merge_last merge_good [bus_ports {merge_link[*]}] [bus_ports {merge_seq[*]}] \
  [bus_ports {merge_action[*]}] [bus_ports {release_valid[*]}] [bus_ports {release_seq[*]}] \
  [bus_ports {status_event[*]}] cfg_link_enable [bus_ports {cfg_width[*]}] [bus_ports {cfg_replay_threshold[*]}] \
  [bus_ports {tx_credit_valid[*]}] [bus_ports {tx_credit_count[*]}]]
place_pin_row [concat [even_bits $beat] $link_side] west M4 [expr {$height - $margin}] $band_south
place_pin_row [odd_bits $beat] west M6 [expr {$height - $margin}] $band_south

# Link clock and reset below the beat, still within the top's band
place_pin_row {link_clk link_rst_n} west M4 [expr {$band_south - 1.5}] [expr {$band_south - 2.0}]

# Scan
set test [concat scan_en test_mode [bus_ports {scan_in[*]}] [bus_ports {scan_out[*]}]]
place_pin_row $test west M4 10.0 $margin

# Crossbar slot data on the east edge, beside the credit row
set slots [bus_ports {xbar_slot_data[*]}]
set slots_north [expr {$height * 0.65}]
place_pin_row [even_bits $slots] east M4 $margin $slots_north
place_pin_row [odd_bits $slots]  east M6 $margin $slots_north

# Crossbar tags and credits, AHB-Lite, fabric clock and reset
set fabric_side [concat [bus_ports {xbar_slot_valid[*]}] [bus_ports {xbar_slot_link[*]}] \
  [bus_ports {xbar_slot_class[*]}] [bus_ports {xbar_flush[*]}] [bus_ports {xbar_credit_valid[*]}] \
  [bus_ports {xbar_credit_count[*]}] fabric_clk fabric_rst_n ahb_hsel [bus_ports {ahb_haddr[*]}] \
  [bus_ports {ahb_htrans[*]}] ahb_hwrite [bus_ports {ahb_hsize[*]}] [bus_ports {ahb_hwdata[*]}] ahb_hready \
  [bus_ports {ahb_hrdata[*]}] ahb_hreadyout ahb_hresp]
place_pin_row $fabric_side east M4 [expr {$slots_north + 1.0}] [expr {$height - $margin}]

check_all_pins_placed
