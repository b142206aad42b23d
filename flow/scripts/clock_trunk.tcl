# CLOCK TRUNK
# Sourced by floorplan_top.tcl once the slices, pins, taps and supply nets
# stand. The
# trunk is built here, ahead of placement, with fixed SLVT buffers on a route
# of its own: from the clock pin at the southwest corner east along the edge
# channel below the south row, north through the channel between the first
# and second columns into the spine, then east and west along the spine to a
# driver at each column, which feeds the north and south slices' clk pins at
# the middle of their spine-facing edges. Every column's branch has the same
# number of buffers. The top's own registers move to the net clk_top, fed
# from a tap buffer beside the spine junction; the clock tree stage builds
# their tree and delays it to the slices' flops (cts.tcl).
#
# The trunk's buffers stand in a band that global placement keeps free of
# other cells: the spine band along the spine's centre line between the
# outer columns, and a keep-out around each buffer elsewhere.

set trunk_master [$db findMaster $::env(TRUNK_BUFFER)]
if {$trunk_master eq "NULL"} {
  error "trunk buffer $::env(TRUNK_BUFFER) not found"
}
set step $::env(TRUNK_STEP)
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# Rows by their lower edge, to snap a buffer to a row and take its
# orientation.
set trunk_rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set trunk_rows $row_y $row
}

# Cells already placed (taps, end caps, trunk buffers) that a buffer must not
# overlap.
proc trunk_overlaps {x0 y0 x1 y1} {
  global block
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

set trunk_insts {}
proc trunk_buffer {name x y} {
  global block dbu trunk_master trunk_rows site_width row_height trunk_insts
  # Snap to the row whose lower edge is nearest, then to the site grid, and
  # step east past any fixed cell.
  set best ""
  foreach row_y [dict keys $trunk_rows] {
    set distance [expr {abs($row_y - $y * $dbu)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row_y
      set best_distance $distance
    }
  }
  set row [dict get $trunk_rows $best]
  lassign [$row getOrigin] row_x row_y
  set site [expr {round($site_width * $dbu)}]
  set ix [expr {$row_x + round(($x * $dbu - $row_x) / $site) * $site}]
  set width [$trunk_master getWidth]
  set height [$trunk_master getHeight]
  # Two sites either side stay free, for the placer's padding.
  while {[trunk_overlaps [expr {$ix - 2 * $site}] $row_y [expr {$ix + $width + 2 * $site}] [expr {$row_y + $height}]]} {
    incr ix $site
  }
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $ix $row_y
  $inst setPlacementStatus FIRM
  lappend trunk_insts $inst
  return $inst
}

proc trunk_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Chains buffers through the given points from the net in_net; returns the
# last buffer's output net.
proc trunk_chain {prefix points in_net {last_net ""}} {
  set net $in_net
  set count [llength $points]
  set index 0
  foreach point $points {
    lassign $point x y
    set inst [trunk_buffer ${prefix}_$index $x $y]
    [$inst findITerm A] connect $net
    incr index
    if {$index == $count && $last_net ne ""} {
      set net $last_net
    } else {
      set net [trunk_net clknet_${prefix}_$index]
    }
    [$inst findITerm Y] connect $net
  }
  return $net
}

# GEOMETRY
set clk_net [$block findNet clk]
set clk_bterm [$block findBTerm clk]
set clk_box [$clk_bterm getBBox]
set port_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2.0 / $dbu}]
set bottom_y [expr {$margin + $row_height}]
set junction_x [expr {$west + $slice_width + $channel / 2.0}]
set south_top [expr {$edge + $slice_height}]
set spine_y [expr {$south_top + ($north_y - $south_top) / 2.0}]

# Columns: the slices' clk pins, north and south, by column.
set columns_x {}
set column_pins {}
foreach entry $slices {
  lassign $entry index name
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set column [expr {$index % $columns}]
  dict set columns_x $column [expr {double($x) / $dbu}]
  dict lappend column_pins $column $iterm
}

# Sinks: every other pin on clk moves to clk_top.
set top_sinks {}
foreach iterm [$clk_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "rga_slice"} {
    $iterm disconnect
  } else {
    lappend top_sinks $iterm
  }
}

# TRUNK: east along the edge channel, then north to the spine junction.
set points {}
set x [expr {$port_x + 2.0}]
while {$x < $junction_x - $step / 2.0} {
  lappend points [list $x $bottom_y]
  set x [expr {$x + $step}]
}
lappend points [list $junction_x $bottom_y]
set rise [expr {$spine_y - $bottom_y}]
set hops [expr {max(1, int(ceil($rise / $step)))}]
for {set hop 1} {$hop <= $hops} {incr hop} {
  lappend points [list $junction_x [expr {$bottom_y + $rise * $hop / $hops}]]
}
set junction_net [trunk_chain clkbuf_trunk $points $clk_net]

# BRANCHES: the same number of buffers to every column, the first beside the
# junction and the last at the column's pins.
set longest 0.0
dict for {column x} $columns_x {
  set longest [expr {max($longest, abs($x - $junction_x))}]
}
set depth [expr {max(2, int(ceil($longest / $step)) + 1)}]
dict for {column x} $columns_x {
  set sign [expr {$x < $junction_x ? -1.0 : 1.0}]
  set points [list [list [expr {$junction_x + $sign * 2.0}] $spine_y]]
  for {set k 1} {$k < $depth} {incr k} {
    lappend points [list [expr {$junction_x + ($x - $junction_x) * $k / ($depth - 1)}] $spine_y]
  }
  set column_net [trunk_chain clkbuf_column${column} $points $junction_net]
  foreach iterm [dict get $column_pins $column] {
    $iterm connect $column_net
  }
}

# TAP FOR THE TOP'S REGISTERS
set top_net [trunk_net clk_top]
set tap [trunk_buffer clkbuf_top_tap [expr {$junction_x - 4.0}] [expr {$spine_y + $row_height}]]
[$tap findITerm A] connect $junction_net
[$tap findITerm Y] connect $top_net
foreach iterm $top_sinks {
  $iterm disconnect
  $iterm connect $top_net
}

# The trunk keeps its cells and nets through the repairs ahead of the tree;
# clk_top stays free for the tree builder. Supplies are joined first, since
# global_connect passes over cells that are not to be touched.
global_connect
foreach inst $trunk_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getName] ne "clk_top"} {
      $net setDoNotTouch 1
    }
  }
  $inst setDoNotTouch 1
}

# RESERVED BAND
set band [expr {round($::env(TRUNK_BAND) / 2.0 * $dbu)}]
set keep [expr {round($::env(TRUNK_KEEPOUT) * $dbu)}]
set band_x0 [expr {round(([dict get $columns_x 0] - 4.0) * $dbu)}]
set band_x1 [expr {round(([dict get $columns_x [expr {$columns - 1}]] + 4.0) * $dbu)}]
set spine_dbu [expr {round($spine_y * $dbu)}]
# Soft blockages: global placement leaves them to the trunk, and legalizing
# may still put a cell there. Hard ones take their rows away, and the legality
# check then finds the taps and the trunk's own buffers outside any row.
[odb::dbBlockage_create $block $band_x0 [expr {$spine_dbu - $band}] $band_x1 [expr {$spine_dbu + $band}]] setSoft
foreach inst $trunk_insts {
  set box [$inst getBBox]
  [odb::dbBlockage_create $block [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
    [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]] setSoft
}
puts [format "FLOORPLAN clock trunk: %d buffers, junction at (%.2f, %.2f) um, %d buffers a branch, %d top sinks on clk_top" \
  [llength $trunk_insts] $junction_x $spine_y $depth [llength $top_sinks]]
