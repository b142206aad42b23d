read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set failures 0

proc result {ok text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts "[expr {$ok ? {PASS} : {FAIL}}] $text"
}

# CELL COUNTS
# Taps and fill are no cells here. A hardened block counts once for each copy.
proc count {block} {
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create cells 0 slvt 0 cell_area 0.0 macro_area 0.0 blocks {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
      dict lappend counts blocks $name
      continue
    }
    if {[string match TAPCELL* $name] || [string match FILLER* $name]} continue
    dict incr counts cells
    dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
  }
  return $counts
}

# SLICE
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $::env(SLICE_DB)
set slice [[$slice_db getChip] getBlock]
set slice_counts [count $slice]
set core [$slice getCoreArea]
set dbu [$slice getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ([dict get $slice_counts cell_area] + [dict get $slice_counts macro_area]) / $core_area}]
puts [format "slice: %d cells, %.1f um2 of cells, %.1f um2 of macros, core %.1f um2, utilization %.1f%%" \
  [dict get $slice_counts cells] [dict get $slice_counts cell_area] [dict get $slice_counts macro_area] \
  $core_area $utilization]
result [expr {abs($utilization - $::env(UTILIZATION)) <= $::env(UTILIZATION_TOLERANCE)}] \
  [format "slice utilization %.1f%% within %s points of the specification's %s%%" $utilization \
    $::env(UTILIZATION_TOLERANCE) $::env(UTILIZATION)]

# TOP
read_db $::env(TOP_DB)
set top [ord::get_db_block]
set top_counts [count $top]
set copies [llength [dict get $top_counts blocks]]
if {$copies == 0} {
  result 0 "no hardened blocks in the top"
}

# SLVT SHARE
set cells [expr {[dict get $top_counts cells] + $copies * [dict get $slice_counts cells]}]
set slvt [expr {[dict get $top_counts slvt] + $copies * [dict get $slice_counts slvt]}]
foreach {name part_slvt part_cells} [list slice [dict get $slice_counts slvt] [dict get $slice_counts cells] \
    top [dict get $top_counts slvt] [dict get $top_counts cells] \
    "whole design ($copies slices)" $slvt $cells] {
  set share [expr {100.0 * $part_slvt / $part_cells}]
  result [expr {$share <= $::env(SLVT_MAX)}] \
    [format "SLVT share of the %s %.1f%% (%d of %d cells), limit %s%%" $name $share $part_slvt $part_cells $::env(SLVT_MAX)]
}

# CHANNELS
# A channel is the gap between two slices that face each other across it, or
# between a slice and the die edge it faces. The spine and the west strip
# hold logic and are no channels.
set die [$top getDieArea]
set dbu [$top getDbUnitsPerMicron]
set boxes {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set widest 0.0
foreach a $boxes {
  lassign $a ax0 ay0 ax1 ay1
  set east [expr {[$die xMax] - $ax1}]
  set north [expr {[$die yMax] - $ay1}]
  set south [expr {$ay0 - [$die yMin]}]
  foreach b $boxes {
    lassign $b bx0 by0 bx1 by1
    if {$bx0 >= $ax1 && $by0 < $ay1 && $by1 > $ay0} {
      set east [expr {min($east, $bx0 - $ax1)}]
    }
    if {$by0 >= $ay1 && $bx0 < $ax1 && $bx1 > $ax0} {
      set north [expr {min($north, $by0 - $ay1)}]
    }
    if {$by1 <= $ay0 && $bx0 < $ax1 && $bx1 > $ax0} {
      set south [expr {min($south, $ay0 - $by1)}]
    }
  }
  # The spine lies between the rows, so a slice's own spine side is left out.
  set spine_side [expr {$ay0 > ([$die yMax] + [$die yMin]) / 2 ? "south" : "north"}]
  foreach side {east north south} {
    if {$side eq $spine_side} continue
    set width [expr {double([set $side]) / $dbu}]
    set widest [expr {max($widest, $width)}]
  }
}
result [expr {$widest <= $::env(CHANNEL_MAX)}] \
  [format "widest top channel %.2f um, limit %s um" $widest $::env(CHANNEL_MAX)]

if {$failures} {
  puts "TARGETS FAIL $failures"
  exit 1
}
puts "TARGETS PASS"
