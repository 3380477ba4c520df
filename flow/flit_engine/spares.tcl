# ============================================================================
# spares.tcl : spare gate groups beside the sequence tracker
# ============================================================================

# Two groups are placed west and east of the tracker's cells. Every input is
# tied low. Gates are dont_touch so that repair leaves them alone, which also
# keeps global_connect away, so their supplies are joined here. Flops are
# not, because a dont_touch flop stops the clock tree builder, and they sit
# on the root clock so that the tree reaches them.

set block [ord::get_db_block]
set db [ord::get_db]

# Tracker cells and their extent
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match *tracker* [$inst getName]] && [$inst isPlaced]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
if {![llength $xs]} {
  utl::error FLW 731 "spares: no placed cell belongs to the sequence tracker"
}
set west [tcl::mathfunc::min {*}$xs]
set east [tcl::mathfunc::max {*}$xs]
set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

set clock_net [[$block findBTerm link_clk] getNet]
set power [$block findNet VDD]
set ground [$block findNet VSS]
set gates {AND2x2 OR2x2 NAND2x1 NOR2x1 INVx1 AO22x1}
set flops {SDFHx1 SDFHx1}
set step [ord::microns_to_dbu 1.5]

foreach group {0 1} column [list [expr {$west - $step}] [expr {$east + $step}]] {
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare${group}_tie]
  set low [odb::dbNet_create $block spare${group}_low]
  [$tie findITerm L] connect $low
  [$tie findITerm VDD] connect $power
  [$tie findITerm VSS] connect $ground
  $tie setLocation $column $middle_y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1

  set row 1
  foreach kind [concat $gates $flops] {
    set master [$db findMaster ${kind}_ASAP7_75t_L]
    set name spare${group}_[string tolower [regsub {x\d+$} $kind ""]]
    if {[$block findInst $name] ne "NULL"} {
      append name _b
    }
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm VDD] connect $power
    [$inst findITerm VSS] connect $ground
    foreach term [$inst getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      if {[[$term getMTerm] getName] eq "CLK"} {
        $term connect $clock_net
      } else {
        $term connect $low
      }
    }
    $inst setLocation $column [expr {$middle_y + $row * [ord::microns_to_dbu 0.27]}]
    $inst setPlacementStatus PLACED
    if {$kind ni $flops} {
      $inst setDoNotTouch 1
    }
    incr row
  }
}
utl::info FLW 732 "spares: two groups beside the tracker"
