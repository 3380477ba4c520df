#!/bin/sh
# ============================================================================
# slvt_share.tcl : SLVT share of the port's cells
# ============================================================================
# \
exec env TARGET_INPUT="$*" openroad -no_init -no_splash -exit "$0"

# Usage: scripts/targets/slvt_share.tcl TOP.odb [PARTITION.odb ...]

# Each partition database given counts once for every instance of it in the
# top, so that the figure covers the whole port.

set databases $::env(TARGET_INPUT)
if {![llength $databases]} {
  puts "ERROR: no database given"
  exit 2
}
set limit_percent 28

# ----------------------------------------------------------------------------
# Threshold voltage of each cell
# ----------------------------------------------------------------------------

# Cells per flavour of one block, physical cells left out
proc count_flavours {block} {
  set counts {L 0 R 0 SL 0 SRAM 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour]} {
      puts "ERROR: no threshold voltage in cell name [$master getName] ([$inst getName])"
      exit 2
    }
    dict incr counts $flavour
  }
  return $counts
}

set levels {}
set top ""
foreach database $databases {
  if {![file readable $database]} {
    puts "ERROR: cannot read $database"
    exit 2
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "ERROR: $database holds no block"
    exit 2
  }
  set block [$chip getBlock]
  set name [$block getName]
  dict set levels $name counts [count_flavours $block]
  dict set levels $name database [file tail $database]
  if {$top eq ""} {
    set top $name
    set top_block $block
  }
}

# ----------------------------------------------------------------------------
# Port total
# ----------------------------------------------------------------------------

# Instances of each partition in the top. Every block but a register-file
# or RAM macro is a partition, and its database must be given.
set instances {}
foreach inst [$top_block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || [regexp {^fake(ram|regfile)} $master]} {
    continue
  }
  if {![dict exists $levels $master]} {
    puts "ERROR: no database given for $master ([$inst getName])"
    exit 2
  }
  dict incr instances $master
}
dict for {name level} $levels {
  if {$name ne $top && ![dict exists $instances $name]} {
    puts "ERROR: $top holds no instance of $name"
    exit 2
  }
}

set total 0
set slvt 0
dict for {name level} $levels {
  set copies [expr {$name eq $top ? 1 : [dict get $instances $name]}]
  set counts [dict get $level counts]
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
  puts [format "%-12s %2d x %7d cells  LVT %7d  RVT %7d  SLVT %7d (%.2f%%)  in %s" $name $copies $cells \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share [dict get $level database]]
  incr total [expr {$copies * $cells}]
  incr slvt [expr {$copies * [dict get $counts SL]}]
}
if {$total == 0} {
  puts "ERROR: no standard cells found"
  exit 2
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set percent [expr {100.0 * $slvt / $total}]
set verdict [expr {$percent <= $limit_percent ? "PASS" : "FAIL"}]
puts [format "%s %s_slvt_share %.2f%% (%d of %d cells) against at most %d%%" $verdict $top $percent $slvt $total $limit_percent]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
