# ============================================================================
# pins.tcl : place port rows along the die edges
# ============================================================================

# Ports of a bus, lowest bit first
proc bus_ports {pattern} {
  set ports [get_ports $pattern]
  if {![llength $ports]} {
    utl::error FLW 701 "pin plan: no port matches $pattern"
  }
  set named {}
  foreach port $ports {
    set name [get_full_name $port]
    set bit 0
    regexp {\[(\d+)\]$} $name -> bit
    lappend named [list $bit $name]
  }
  return [lmap entry [lsort -integer -index 0 $named] {lindex $entry 1}]
}

# Spread pins between two points of one edge, first name at from.
# Positions snap to the layer's tracks, and two pins never share a track.
proc place_pin_row {names edge layer from to} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [expr {[ord::dbu_to_microns [$tech_layer getWidth]]}]
  set area [$tech_layer getArea]
  set depth [expr {max(4 * $width, $area / $width + 0.01)}]
  set grid [$block findTrackGrid $tech_layer]
  set vertical [expr {$edge in {north south}}]
  if {$vertical} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set origin [ord::dbu_to_microns $origin]
  set step [ord::dbu_to_microns $step]

  set die [$block getDieArea]
  set die_x [ord::dbu_to_microns [$die xMax]]
  set die_y [ord::dbu_to_microns [$die yMax]]
  set pins [llength $names]
  set span [expr {$pins > 1 ? ($to - $from) / double($pins - 1) : 0.0}]
  if {$pins > 1 && abs($span) < $step} {
    utl::error FLW 702 "pin plan: $pins pins do not fit on $layer between $from and $to"
  }

  set index 0
  set last ""
  foreach name $names {
    set along [expr {$from + $index * $span}]
    set track [expr {round(($along - $origin) / $step)}]
    if {$last ne "" && $track == $last} {
      set track [expr {$track + ($span > 0 ? 1 : -1)}]
    }
    set last $track
    set along [expr {$origin + $track * $step}]
    switch $edge {
      south { set location [list $along 0] ; set size [list $width $depth] }
      north { set location [list $along $die_y] ; set size [list $width $depth] }
      west  { set location [list 0 $along] ; set size [list $depth $width] }
      east  { set location [list $die_x $along] ; set size [list $depth $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Every port must have its place after the plan
proc check_all_pins_placed {} {
  set loose {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
      lappend loose [$bterm getName]
    }
  }
  if {[llength $loose]} {
    utl::error FLW 703 "pin plan leaves [llength $loose] ports unplaced: [lrange $loose 0 9]"
  }
}
