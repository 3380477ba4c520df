# ============================================================================
# pins.tcl : receive port pin plan
# ============================================================================

source flow/scripts/pins.tcl

set die [[ord::get_db_block] getDieArea]
set width  [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set margin 1.0

proc even_bits {names} {
  return [lmap {even odd} $names {set even}]
}
proc odd_bits {names} {
  return [lmap {even odd} $names {set odd}]
}

# PHY lanes at the PHY's pitch along the south edge, lane 0 at the east end
set lane_pitch [expr {$width / 16.0}]
for {set lane 0} {$lane < 16} {incr lane} {
  set east [expr {$width - $lane * $lane_pitch - 0.1 * $lane_pitch}]
  set west [expr {$width - ($lane + 1) * $lane_pitch + 0.1 * $lane_pitch}]
  set names {}
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names "phy_rx_data\[[expr {64 * $lane + $bit}]\]"
  }
  lappend names "phy_rx_valid\[$lane\]" "phy_rx_flit_start\[$lane\]"
  place_pin_row $names south M5 $east $west
}

# Link clock between engines 1 and 2, where the tree is balanced from
set engine [[ord::get_db] findMaster flit_engine]
set engine_width [ord::dbu_to_microns [$engine getWidth]]
set clock_x [expr {5.616 + 2 * $engine_width + 1.5 * 5.4}]
place_pin_row {link_clk} south M3 $clock_x $clock_x

# Transmit layer, each link above its engine
for {set link 0} {$link < 4} {incr link} {
  set names {}
  foreach {bus width_bits} {ack_valid 1 ack_seq 10 nak_valid 1 nak_seq 10 replay_valid 1 replay_seq 10
                           credit_valid 1 credit_count 12 rx_credit_valid 1 rx_credit 16} {
    for {set bit 0} {$bit < $width_bits} {incr bit} {
      lappend names "tx_$bus\[[expr {$link * $width_bits + $bit}]\]"
    }
  }
  set engine_west [expr {5.616 + (3 - $link) * ($engine_width + 5.4)}]
  place_pin_row $names north M5 [expr {$engine_west + 10.0}] [expr {$engine_west + $engine_width - 10.0}]
}

# Crossbar and AHB-Lite on the east edge, level with the receive buffer's pins
set buffer_south 37.8
set buffer [[ord::get_db] findMaster rx_buffer]
set buffer_height [ord::dbu_to_microns [$buffer getHeight]]
set slots [bus_ports {xbar_slot_data[*]}]
set slots_south [expr {$buffer_south + 1.0}]
set slots_north [expr {$buffer_south + 0.65 * $buffer_height}]
place_pin_row [even_bits $slots] east M4 $slots_south $slots_north
place_pin_row [odd_bits $slots]  east M6 $slots_south $slots_north
set fabric_side [concat [bus_ports {xbar_slot_valid[*]}] [bus_ports {xbar_slot_link[*]}] \
  [bus_ports {xbar_slot_class[*]}] [bus_ports {xbar_flush[*]}] [bus_ports {xbar_credit_valid[*]}] \
  [bus_ports {xbar_credit_count[*]}] fabric_clk fabric_rst_n {scan_in[91]} {scan_out[91]} ahb_hsel [bus_ports {ahb_haddr[*]}] \
  [bus_ports {ahb_htrans[*]}] ahb_hwrite [bus_ports {ahb_hsize[*]}] [bus_ports {ahb_hwdata[*]}] ahb_hready \
  [bus_ports {ahb_hrdata[*]}] ahb_hreadyout ahb_hresp]
place_pin_row $fabric_side east M4 [expr {$slots_north + 1.0}] [expr {$height - $margin}]

# Link reset and scan on the west edge. The fabric reset and the top's
# fabric-clock chain (91) enter on the east edge with the fabric clock,
# beside the fabric reset synchronizer.
set scan_in_ports [lsearch -all -inline -not -exact [bus_ports {scan_in[*]}] {scan_in[91]}]
set scan_out_ports [lsearch -all -inline -not -exact [bus_ports {scan_out[*]}] {scan_out[91]}]
set test [concat link_rst_n scan_en test_mode $scan_in_ports $scan_out_ports]
place_pin_row $test west M4 [expr {$height - $margin}] $margin

check_all_pins_placed
