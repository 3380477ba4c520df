# ============================================================================
# pins.tcl : flit engine pin plan
# ============================================================================

source flow/scripts/pins.tcl

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set middle [expr {$width / 2}]
set margin 1.0

# Beat in along the south edge
# Bit 0 sits at the east end, under lane 0 of the engine's lane group.
place_pin_row [bus_ports {in_beat[*]}] south M5 [expr {$width - $margin}] $margin
place_pin_row {in_valid in_last link_rst_n} south M3 [expr {$middle + 2}] [expr {$middle + 1}]
place_pin_row {link_clk} south M3 $middle $middle

# Beat out along the north edge
place_pin_row [bus_ports {out_beat[*]}] north M5 [expr {$width - $margin}] $margin

# Beat tags, release, transmit layer and status
set tags [concat out_valid out_last out_good out_ready [bus_ports {out_action[*]}] [bus_ports {out_seq[*]}] \
  release_valid [bus_ports {release_seq[*]}]]
set transmit [concat tx_ack_valid [bus_ports {tx_ack_seq[*]}] tx_nak_valid [bus_ports {tx_nak_seq[*]}] \
  tx_replay_valid [bus_ports {tx_replay_seq[*]}] tx_rx_credit_valid [bus_ports {tx_rx_credit[*]}] \
  [bus_ports {status_event[*]}]]
place_pin_row $tags north M3 [expr {$width - $margin}] [expr {$middle + 8}]
place_pin_row $transmit north M3 [expr {$middle + 6}] [expr {$middle - 8}]

# Configuration and scan
set test [concat [bus_ports {cfg_width[*]}] [bus_ports {cfg_replay_threshold[*]}] scan_en test_mode \
  [bus_ports {scan_in[*]}] [bus_ports {scan_out[*]}]]
place_pin_row $test north M3 [expr {$middle - 10}] $margin

check_all_pins_placed
