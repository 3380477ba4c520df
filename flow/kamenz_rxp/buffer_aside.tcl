# ============================================================================
# buffer_aside.tcl : receive buffer set aside for repairs
# ============================================================================

# The receive buffer's placed view has no clock tree, so paths through its
# pins are nanoseconds off in a way that no top cell can mend, and hold
# repair would pad them with thousands of delay cells. While the top reads
# that view (BUFFER_ASIDE = 1, route.mk), its arcs and checks are set aside
# for the repairs, and buffer_restore.tcl restores them before the
# constraints are written. With views written after the receive buffer's
# tree they are repaired like the engines' pins: set aside, the
# configuration bound from the receive buffer to engine 3's merge slice was
# never repaired and read -893.2 ps in run kamenz_rxp_route_9.
set ::receive_buffer [get_cells -filter "ref_name == rx_buffer" *]
if {![llength $::receive_buffer]} {
  utl::error FLW 805 "repairs: no receive buffer instance"
}
if {$::env(BUFFER_ASIDE)} {
  set_disable_timing $::receive_buffer
  set_false_path -to $::receive_buffer
  utl::info FLW 806 "repairs: [get_full_name $::receive_buffer] set aside"
} else {
  utl::info FLW 806 "repairs: [get_full_name $::receive_buffer] timed, from views written after its tree"
}

# The same port-net steps as the receive buffer's global-route hook: the
# restitch at the tree leaves a moved scan_out port's name on the old
# chain-end net, and a chain end or start may lack a port buffer.
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Port names on other nets
# ----------------------------------------------------------------------------

# The scan restitch at the tree moves a scan_out port to the new chain end
# and leaves the port's name on its old net, which the written netlist then
# joins to the port: two drivers on one port (the engine's sign-off run of
# flit_engine_eco_2). Such nets are renamed, so that each port name stays on
# its own net.
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port eq "NULL" || [$port getNet] eq $net} {
    continue
  }
  set name [$net getName]
  $net rename "${name}_chain"
  utl::info FLW 811 "top grt: net $name renamed [$net getName], since port $name lies on [[$port getNet] getName]"
}

# ----------------------------------------------------------------------------
# Scan port buffers
# ----------------------------------------------------------------------------

# Every port that switches needs a buffer of its own at its pin. The
# restitch joins a scan_in port straight to a chain's first flop and ends a
# chain on a flop whose output may also feed logic, so such ports get one
# inside the core edge, the same cell as the engine's ECO uses.
proc port_point {bterm core micron} {
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($micron)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($micron)}]
  list $x $y
}

set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> side bit]} {
    continue
  }
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$side eq "in"} {
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
      -location [port_point $bterm $core $micron] \
      -buffer_name scan_in_buffer_$bit -net_name scan_in_buffered_$bit
  } else {
    if {$driver ne "" && [llength $loads] == 0 && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports [$bterm getName]] \
      -location [port_point $bterm $core $micron] -buffer_name scan_out_buffer_$bit
  }
  incr buffered
  utl::info FLW 812 "top grt: buffer on [$bterm getName] at [port_point $bterm $core $micron]"
}
if {$buffered > 0} {
  detailed_placement
  check_placement
}
