# TRUNK TRIM
# Sourced by eco.tcl at the top, with the routed parasitics read (vias
# included) and both corners loaded; arrivals are the late ones. The tree
# stage balances the trunk on estimated wires; routed, one column's slice
# pins arrived 30 ps after the others and the slices' registers 51 ps after
# the top's on average at SS (run record top-route-2, flat timing). Here the
# branches are balanced again, and the top's delay chain is trimmed:
#
# - Branches: the latest column's inner buffers grow along TRUNK_LADDER where
#   the larger cell fits its place without overlap, and otherwise the
#   earliest column's inner buffers shrink. A step that does not narrow the
#   spread is taken back.
# - Delay chain: buffers like the tap are added after it, or taken out, one
#   at a time while that narrows the spread of clock arrivals over both
#   levels' registers: the top's as timed here, the slices' as their pins'
#   arrivals plus the slice's earliest and latest latency (SLICE_LATENCY_FILE,
#   written with the slice's SS view: mean, earliest, latest). An arrival
#   beyond TRIM_INSERTION counts ten times against the spread; between equal
#   spreads, the closer means win.
#
# New cells are placed beside the tap; the ECO legalizes them and routes
# every net again.

set fh [open $::env(SLICE_LATENCY_FILE)]
lassign [string trim [read $fh]] trim_latency trim_latency_low trim_latency_high
close $fh
set trim_dbu [$block getDbUnitsPerMicron]
set trim_ladder $::env(TRUNK_LADDER)

proc trim_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "TRIM no clk arrival at [get_full_name $pin]"
  }
  return $value
}

# Slice clk pins by trunk column.
set trim_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rga_slice"} continue
  set driver ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  if {![regexp {^clkbuf_column(\d+)_} $driver -> column]} {
    error "TRIM [$inst getName]/clk is not on a trunk column ($driver)"
  }
  dict lappend trim_pins $column [get_pins "[$inst getName]/clk"]
}
proc trim_columns {} {
  global trim_pins
  set arrivals {}
  dict for {column pins} $trim_pins {
    set worst ""
    foreach pin $pins {
      set value [trim_arrival $pin]
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
    dict set arrivals $column $worst
  }
  return $arrivals
}
proc trim_spread {arrivals} {
  set values [dict values $arrivals]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
proc trim_inner {column} {
  global block
  set inner {}
  set last 0
  foreach inst [$block getInsts] {
    if {![regexp "^clkbuf_column${column}_(\\d+)\$" [$inst getName] -> k]} continue
    lappend inner [list $k $inst]
    set last [expr {max($last, $k)}]
  }
  set result {}
  foreach entry $inner {
    lassign $entry k inst
    if {$k != 0 && $k != $last} {
      lappend result $inst
    }
  }
  return $result
}
# Whether inst, with master in place of its own, overlaps another cell.
proc trim_fits {inst master} {
  global block
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [expr {$x0 + [$master getWidth]}]
  set y1 [expr {$y0 + [$master getHeight]}]
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    if {[$other getPlacementStatus] in {NONE UNPLACED}} continue
    if {[string match FILLER* [[$other getMaster] getName]]} continue
    set obox [$other getBBox]
    if {[$obox xMin] < $x1 && [$obox xMax] > $x0 && [$obox yMin] < $y1 && [$obox yMax] > $y0} {
      return 0
    }
  }
  return 1
}
proc trim_swap {inst master} {
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch 1
}

# BRANCHES
set arrivals [trim_columns]
puts [format "TRIM columns as routed: %s, spread %.1f ps" $arrivals [trim_spread $arrivals]]
set spent {}
for {set round 0} {$round < 40} {incr round} {
  set spread_now [trim_spread $arrivals]
  if {$spread_now < 3.0} break
  set order [lsort -real -stride 2 -index 1 $arrivals]
  set early [lindex $order 0]
  set late [lindex $order end-1]
  set candidate ""
  # A larger cell on the latest column, where it fits.
  foreach inst [trim_inner $late] {
    if {"[$inst getName]+" in $spent} continue
    set rank [lsearch $trim_ladder [[$inst getMaster] getName]]
    if {$rank <= 0} continue
    set master [[ord::get_db] findMaster [lindex $trim_ladder [expr {$rank - 1}]]]
    if {[trim_fits $inst $master]} {
      set candidate $inst
      set tag "[$inst getName]+"
      break
    }
  }
  # Otherwise a smaller cell on the earliest column.
  if {$candidate eq ""} {
    foreach inst [trim_inner $early] {
      if {"[$inst getName]-" in $spent} continue
      set rank [lsearch $trim_ladder [[$inst getMaster] getName]]
      if {$rank < 0 || $rank >= [llength $trim_ladder] - 1} continue
      set master [[ord::get_db] findMaster [lindex $trim_ladder [expr {$rank + 1}]]]
      set candidate $inst
      set tag "[$inst getName]-"
      break
    }
  }
  if {$candidate eq ""} break
  set old_master [$candidate getMaster]
  trim_swap $candidate $master
  set trial [trim_columns]
  if {[trim_spread $trial] >= $spread_now} {
    trim_swap $candidate $old_master
    lappend spent $tag
    continue
  }
  set arrivals $trial
  puts [format "TRIM %s now %s, spread %.1f ps" [$candidate getName] [$master getName] [trim_spread $arrivals]]
}
set pin_mean 0.0
foreach value [dict values $arrivals] {
  set pin_mean [expr {$pin_mean + $value / [dict size $arrivals]}]
}
puts [format "TRIM columns balanced: %s, mean %.1f ps, spread %.1f ps" $arrivals $pin_mean [trim_spread $arrivals]]

# TOP REGISTERS
set trim_top {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "rga_slice" || [get_property $cell is_memory]} continue
  lappend trim_top $pin
}
if {[llength $trim_top] == 0} {
  error "TRIM no top registers on clk"
}
set tap [$block findInst clkbuf_top_tap]
if {$tap eq "NULL"} {
  error "TRIM no clkbuf_top_tap"
}
set delay_master [[ord::get_db] findMaster $::env(TRUNK_DELAY_BUFFER)]
set trim_pin_low [tcl::mathfunc::min {*}[dict values $arrivals]]
set trim_pin_high [tcl::mathfunc::max {*}[dict values $arrivals]]
set slice_low [expr {$trim_pin_low + $trim_latency_low}]
set slice_high [expr {$trim_pin_high + $trim_latency_high}]
set slice_mean [expr {$pin_mean + $trim_latency}]

# Spread, cost and description of the present delay chain.
proc trim_state {} {
  global trim_top slice_low slice_high slice_mean
  set total 0.0
  set low ""
  set high ""
  foreach pin $trim_top {
    set value [trim_arrival $pin]
    set total [expr {$total + $value}]
    if {$low eq "" || $value < $low} { set low $value }
    if {$high eq "" || $value > $high} { set high $value }
  }
  set mean [expr {$total / [llength $trim_top]}]
  set all_low [expr {min($low, $slice_low)}]
  set all_high [expr {max($high, $slice_high)}]
  set spread [expr {$all_high - $all_low}]
  set cost [expr {$spread + 10.0 * max(0.0, $all_high - $::env(TRIM_INSERTION))}]
  return [list $cost [expr {abs($mean - $slice_mean)}] \
    [format "top %.1f to %.1f ps (mean %.1f), slices %.1f to %.1f ps (mean %.1f), spread %.1f ps" \
      $low $high $mean $slice_low $slice_high $slice_mean $spread]]
}
proc trim_better {a b} {
  lassign $a cost_a gap_a
  lassign $b cost_b gap_b
  return [expr {$cost_a < $cost_b - 0.5 || (abs($cost_a - $cost_b) <= 0.5 && $gap_a < $gap_b - 0.5)}]
}

# The delay buffer next to the tap is the one that the tap drives.
proc trim_first_delay {} {
  global tap
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clkbuf_top_*delay_* [$inst getName]]} {
      return $inst
    }
  }
  return ""
}
set trim_index 0
proc trim_add {} {
  global block tap delay_master trim_dbu trim_index
  lassign [$tap getLocation] x y
  set buffer [odb::dbInst_create $block $delay_master clkbuf_top_trim_delay_$trim_index]
  set net [odb::dbNet_create $block clknet_top_trim_$trim_index]
  incr trim_index
  $net setSigType CLOCK
  set output [[$tap findITerm Y] getNet]
  $tap setDoNotTouch 0
  [$tap findITerm Y] disconnect
  [$tap findITerm Y] connect $net
  $tap setDoNotTouch 1
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x [expr {$y + round(3.0 * $trim_dbu)}]
  $buffer setPlacementStatus PLACED
  # Left free of dont_touch, so that the ECO's global_connect joins its
  # supplies: in top-route-3 two such buffers kept none.
}
proc trim_remove {} {
  global tap
  set first [trim_first_delay]
  if {$first eq ""} {
    return 0
  }
  set in_net [[$tap findITerm Y] getNet]
  set out_net [[$first findITerm Y] getNet]
  $first setDoNotTouch 0
  $tap setDoNotTouch 0
  [$first findITerm A] disconnect
  [$first findITerm Y] disconnect
  [$tap findITerm Y] disconnect
  [$tap findITerm Y] connect $out_net
  $tap setDoNotTouch 1
  odb::dbInst_destroy $first
  $in_net setDoNotTouch 0
  odb::dbNet_destroy $in_net
  return 1
}

# LATE LEAVES
# A cluster of the top's registers far from the tree (such as status
# registers in a far channel) hangs on a leaf buffer that stands on them,
# fed through repair buffers from a tree buffer at the branch point: routed,
# its registers were 86 ps later than the top's mean (run record
# top-route-2). The first of those repair buffers is fed from the net ahead
# of that tree buffer instead, one tree level less, as long as the spread
# narrows. The ECO routes the changed nets again.
proc trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set state [trim_state]
set skipped 0
for {set round 0} {$round < 10} {incr round} {
  # The latest top register, and the chain of buffers above it up to the
  # first buffer of the tree builder's own (clkbuf_N_...).
  set latest ""
  foreach pin $trim_top {
    set value [trim_arrival $pin]
    if {$latest eq "" || $value > $latest_value} {
      set latest $pin
      set latest_value $value
    }
  }
  set name [get_full_name [get_cells -of_objects $latest]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "TRIM no instance $name"
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  set below ""
  set tree ""
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [trim_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    if {[regexp {^clkbuf_\d+_} [$driver getName]]} {
      set tree $driver
      break
    }
    set below $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$tree eq "" || $below eq "" || [string match clkbuf_leaf_* [$below getName]]} break
  # The new connection's wire is not in the routed parasitics: only a
  # buffer within 40 um of the tree buffer that it bypasses is moved.
  lassign [$tree getLocation] tree_x tree_y
  lassign [$below getLocation] below_x below_y
  if {abs($tree_x - $below_x) + abs($tree_y - $below_y) > 40 * $trim_dbu} break
  set up_net [[$tree findITerm A] getNet]
  set old_net [[$below findITerm A] getNet]
  [$below findITerm A] disconnect
  [$below findITerm A] connect $up_net
  set trial [trim_state]
  if {![trim_better $trial $state]} {
    [$below findITerm A] disconnect
    [$below findITerm A] connect $old_net
    break
  }
  set state $trial
  incr skipped
  puts "TRIM [$below getName] now fed ahead of [$tree getName]: [lindex $state 2]"
}
puts "TRIM $skipped late leaves moved up a tree level"

puts "TRIM delay chain as routed: [lindex $state 2]"
set added 0
set removed 0
# Add while that helps; if the first addition does not, take out while that helps.
while {$added < 10} {
  trim_add
  set trial [trim_state]
  if {![trim_better $trial $state]} {
    trim_remove
    break
  }
  set state $trial
  incr added
}
while {$added == 0 && $removed < 10} {
  set first [trim_first_delay]
  if {$first eq ""} break
  set master [$first getMaster]
  trim_remove
  set trial [trim_state]
  if {![trim_better $trial $state]} {
    trim_add
    break
  }
  set state $trial
  incr removed
}
puts "TRIM delay chain: $added buffers added, $removed taken out; [lindex $state 2]"
