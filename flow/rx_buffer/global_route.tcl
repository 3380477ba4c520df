# ============================================================================
# global_route.tcl : receive buffer port nets and layer adjustments ahead
#                    of global routing
# ============================================================================

# ----------------------------------------------------------------------------
# Legalization with the level's displacement
# ----------------------------------------------------------------------------

# The flow's repairs after global routing legalize with detailed_placement
# and no arguments. Repair of the long nets over the macro rows then left
# 25 wire buffers without a site within the default reach (DPL-0036, run
# rx_buffer_route_8), as placement did before DETAIL_PLACEMENT_ARGS was set
# (run rx_buffer_place_8). The flow erases that variable ahead of this
# stage, so every legalization of the stage is given the same reach here,
# the -max_displacement of DETAIL_PLACEMENT_ARGS in config.mk.
set ::rx_buffer_displacement {500 300}
if {[info commands ::flow_detailed_placement] eq ""} {
  rename ::detailed_placement ::flow_detailed_placement
  proc ::detailed_placement {args} {
    if {[lsearch -exact $args -max_displacement] < 0} {
      lappend args -max_displacement $::rx_buffer_displacement
    }
    ::flow_detailed_placement {*}$args
  }
}

# ----------------------------------------------------------------------------
# Repair passes
# ----------------------------------------------------------------------------

# The flow's repair passes after global routing end with an incremental
# route of the nets that legalization moved, which did not end within 67
# minutes on this level (run rx_buffer_route_9). They are skipped here and
# global_route_repair.tcl runs after the flow's route instead: the repairs
# on its parasitics, then a second full route. Both settings are made here
# because route.mk is an input of the clock tree stage.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
set ::env(POST_GLOBAL_ROUTE_TCL) flow/rx_buffer/global_route_repair.tcl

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
  utl::info FLW 811 "grt: net $name renamed [$net getName], since port $name lies on [[$port getNet] getName]"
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
  utl::info FLW 812 "grt: buffer on [$bterm getName] at [port_point $bterm $core $micron]"
}
if {$buffered > 0} {
  detailed_placement
  check_placement
}

# ----------------------------------------------------------------------------
# Layer adjustments
# ----------------------------------------------------------------------------

# The platform derates M2 to M6 by 25% alike. Over the macro rows only M5
# and M6 are free, they carry every net between the macros' pins and the
# band, and no cell pin is reached on them, so they are offered more. M2
# keeps a little more back for pin access in the band. On the placement
# of run rx_buffer_place_8, five extra iterations left 2,908 overflow with
# these values against 11,201 with the stock ones.
#
# The router counts only about half of M5's tracks in a tile over a macro
# (5 of 11.9 at 0.10), though the register files block nothing above M4.
# At the rows' band ends, where every net of a pair climbs to its pin, that
# left 979 tracks of vertical overflow after 20 iterations (run
# rx_buffer_route_4). M5 is therefore not derated at all, which still
# leaves the detailed router half of M5 over the macros. With M3 at 0.20,
# 15 iterations on that tree's database left 262, most of it in the pin
# channels, which hold no cells and need M3 only for routing, so M3 gives
# up 0.15.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.00
#
# M6 is not derated either. It reaches no cell or macro pin, so all its
# tracks carry long straight wires, as M5's do, and over the window row it
# is the only horizontal layer. With 0.10 the global route of run
# rx_buffer_route_16 came down to 2 tracks of overflow after 50 extra
# iterations but not to zero, and the tiles left over were horizontal ones
# over the window row's west half and in the band just below it, where the
# window read data and the merged beat's write data detour over the macros.
set_global_routing_layer_adjustment M6 0.00

# ----------------------------------------------------------------------------
# Cell padding over the classifier and crossbar column
# ----------------------------------------------------------------------------

# The repairs of this stage keep the free sites that placement left there
source flow/rx_buffer/column_gaps.tcl
