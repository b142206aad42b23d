# TRUNK BALANCE
# Sourced by cts.tcl at the top, once the tree below clk_top is built. The
# trunk's branches have the same number of buffers but not the same length:
# the buffers of the early columns are made smaller until the slices' clk
# pins arrive together. Then the top's registers are delayed, by buffers
# beside the tap and as strong as it, to the slices' pins plus the slice's
# own mean latency (SLICE_LATENCY_FILE, written with the slice's SS view), so
# that both levels' registers share one mean arrival.
#
# The trunk runs on M6 and M7 at double width, so its arrivals are read with
# that wire (TRUNK_WIRE_RES, TRUNK_WIRE_CAP); the tree below clk_top with the
# clock wire that it was built with.

# LEAF BUFFERS
# For sparse sinks, such as the TAP's registers, the tree builder leaves a
# leaf buffer at its branch point, up to 110 um from its registers, and the
# routed leaf wire gave 147.5 ps of clock slew at TT (run record
# top-route-1). A leaf buffer that stands more than LEAF_MOVE um from the
# centre of its sinks moves onto it; legalizing follows in cts.tcl.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[$iterm isInputSignal]} {
      if {[string match BUF* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
        set leaf 0
      }
      lappend sinks $iterm
    }
  }
  if {!$leaf || $driver eq "" || [llength $sinks] == 0 || [$driver isDoNotTouch]} continue
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set cx [expr {round($sum_x / [llength $sinks])}]
  set cy [expr {round($sum_y / [llength $sinks])}]
  lassign [$driver getLocation] x y
  set distance [expr {double(abs($x - $cx) + abs($y - $cy)) / $dbu}]
  if {$distance > $::env(LEAF_MOVE)} {
    $driver setLocation $cx $cy
    incr moved
    puts [format "CTS leaf %s moved %.1f um onto its %d sinks" [$driver getName] $distance [llength $sinks]]
  }
}
puts "CTS $moved leaf buffers moved"
estimate_parasitics -placement

set fh [open $::env(SLICE_LATENCY_FILE)]
set slice_latency [lindex [string trim [read $fh]] 0]
close $fh

proc clock_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no clk arrival at [get_full_name $pin]"
  }
  return $value
}

# Slice clk pins by column.
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rga_slice"} continue
  set net [[$inst findITerm clk] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  if {![regexp {^clkbuf_column(\d+)_} $driver -> column]} {
    error "[$inst getName]/clk is not on a trunk column ($driver)"
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[string match */clk [get_full_name $pin]]} {
      dict lappend slice_pins $column $pin
    }
  }
}
proc column_arrivals {} {
  global slice_pins
  set arrivals {}
  dict for {column pins} $slice_pins {
    set worst ""
    foreach pin $pins {
      set value [clock_arrival $pin]
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
    dict set arrivals $column $worst
  }
  return $arrivals
}
proc spread {arrivals} {
  set values [dict values $arrivals]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc trunk_swap {inst master} {
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch 1
}

set_wire_rc -clock -resistance $::env(TRUNK_WIRE_RES) -capacitance $::env(TRUNK_WIRE_CAP)
estimate_parasitics -placement

# BRANCHES
set ladder $::env(TRUNK_LADDER)
set arrivals [column_arrivals]
puts [format "CTS trunk before balance: %s, spread %.1f ps" $arrivals [spread $arrivals]]
set spent {}
for {set round 0} {$round < 60} {incr round} {
  set spread_now [spread $arrivals]
  if {$spread_now < 2.0} break
  # The earliest column gives up drive on its largest inner buffer; the
  # first (at the junction) and the last (at the pins) keep theirs. A step
  # that widens the spread is taken back, and that buffer is left alone.
  set early [lindex [lsort -real -stride 2 -index 1 $arrivals] 0]
  set inner {}
  set last 0
  foreach inst [$block getInsts] {
    if {![regexp "^clkbuf_column${early}_(\\d+)\$" [$inst getName] -> k]} continue
    lappend inner [list $k $inst]
    set last [expr {max($last, $k)}]
  }
  set candidate ""
  set candidate_rank -1
  foreach entry $inner {
    lassign $entry k inst
    if {$k == 0 || $k == $last || [$inst getName] in $spent} continue
    set rank [lsearch $ladder [[$inst getMaster] getName]]
    if {$rank >= 0 && $rank < [llength $ladder] - 1 && ($candidate eq "" || $rank < $candidate_rank)} {
      set candidate $inst
      set candidate_rank $rank
    }
  }
  if {$candidate eq ""} break
  set old_master [$candidate getMaster]
  trunk_swap $candidate [[ord::get_db] findMaster [lindex $ladder [expr {$candidate_rank + 1}]]]
  estimate_parasitics -placement
  set trial [column_arrivals]
  if {[spread $trial] >= $spread_now} {
    trunk_swap $candidate $old_master
    estimate_parasitics -placement
    lappend spent [$candidate getName]
    continue
  }
  set arrivals $trial
  puts [format "CTS trunk %s now %s, spread %.1f ps" [$candidate getName] \
    [[$candidate getMaster] getName] [spread $arrivals]]
}
set pin_mean 0.0
foreach value [dict values $arrivals] {
  set pin_mean [expr {$pin_mean + $value / [dict size $arrivals]}]
}
set tap [$block findInst clkbuf_top_tap]
set tap_input [get_pins clkbuf_top_tap/A]
set tap_arrival [clock_arrival $tap_input]
puts [format "CTS trunk slice pins %s, mean %.1f ps, spread %.1f ps; top tap input %.1f ps" \
  $arrivals $pin_mean [spread $arrivals] $tap_arrival]

# TOP REGISTERS
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
estimate_parasitics -placement
set top_pins {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "rga_slice" || [get_property $cell is_memory]} continue
  lappend top_pins $pin
}

# LATE LEAVES
# The tree builder reaches a sparse cluster of the top's registers far from
# its taps through a long wire and a repair buffer: in top-route-5 the
# sixteen mbist_fail_bits[32..47] registers, in the channel between slices 4
# and 5, hung on a leaf 114 um from the repair buffer that fed it, and
# arrived 33 ps after every other top register (flat timing at SS). That
# alone set the flat skew of 109.0 ps, and the routed trim could not mend it,
# since a new connection there is not in the routed parasitics.
# Here, on estimated wires that do count a new connection, the buffer below
# the tree buffer that feeds the latest register is fed from that tree
# buffer's input instead, one level up, as long as the spread of the top's
# registers narrows and the moved buffer's input keeps the clock slew limit;
# where that fails for a leaf, the leaf gets a driver of its own (below).
# On top-route-6's tree database, the second step took the top's spread from
# 96.3 to 53.8 ps.
proc top_spread {} {
  global top_pins
  set low ""
  set high ""
  set latest ""
  foreach pin $top_pins {
    set value [clock_arrival $pin]
    if {$low eq "" || $value < $low} { set low $value }
    if {$high eq "" || $value > $high} {
      set high $value
      set latest $pin
    }
  }
  return [list [expr {$high - $low}] $latest $low $high]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc input_slew {inst} {
  set pin [get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/A"]
  return [get_property $pin slew_max]
}
set late_state [top_spread]
puts [format "CTS top registers before late leaves: %.1f to %.1f ps, spread %.1f ps" \
  [lindex $late_state 2] [lindex $late_state 3] [lindex $late_state 0]]
set lifted 0
for {set round 0} {$round < 12} {incr round} {
  set latest [lindex $late_state 1]
  set name [get_full_name [get_cells -of_objects $latest]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "CTS no instance $name"
  }
  set net [[$inst findITerm CLK] getNet]
  set below ""
  set tree ""
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    if {[regexp {^clkbuf_(\d+)_} [$driver getName]]} {
      set tree $driver
      break
    }
    set below $driver
    set net [[$driver findITerm A] getNet]
  }
  # The tree's root buffer is fed by the delay chain: nothing moves above it.
  if {$tree eq "" || $below eq "" || [regexp {^clkbuf_0_} [$tree getName]]} break
  set up_net [[$tree findITerm A] getNet]
  set old_net [[$below findITerm A] getNet]
  [$below findITerm A] disconnect
  [$below findITerm A] connect $up_net
  estimate_parasitics -placement
  set trial [top_spread]
  set slew [input_slew $below]
  if {[lindex $trial 0] < [lindex $late_state 0] - 0.5 && $slew <= $::env(CLOCK_SLEW)} {
    set late_state $trial
    incr lifted
    puts [format "CTS %s now fed ahead of %s: top registers %.1f to %.1f ps, spread %.1f ps, input slew %.1f ps" \
      [$below getName] [$tree getName] [lindex $late_state 2] [lindex $late_state 3] [lindex $late_state 0] $slew]
    continue
  }
  [$below findITerm A] disconnect
  [$below findITerm A] connect $old_net
  estimate_parasitics -placement
  puts [format "CTS %s kept below %s (spread %.1f ps, input slew %.1f ps)" \
    [$below getName] [$tree getName] [lindex $trial 0] $slew]
  # A leaf far from the tree buffer that feeds it gets a driver of its own,
  # a buffer like the tree buffer, fed from that buffer's input and placed
  # along the way to the leaf: in top-route-6's tree, two leaves 140 um from
  # their tree buffer saw 166 ps of clock slew and arrived 45 ps after every
  # other top register. The leaf's neighbours within 30 um on the same net
  # move with it. Places from the tree buffer to three quarters of the way
  # are timed, and the narrowest spread is kept if it narrows the spread, the
  # new buffer's input keeps the clock slew limit and no leaf's input slew
  # grows beyond it.
  if {![string match clkbuf_leaf_* [$below getName]] || $old_net ne [[$tree findITerm Y] getNet]} break
  lassign [$below getLocation] leaf_x leaf_y
  set group {}
  foreach iterm [$old_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set other [$iterm getInst]
    if {![string match clkbuf_leaf_* [$other getName]]} continue
    lassign [$other getLocation] x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) <= 30 * $dbu} {
      lappend group [list $other [input_slew $other]]
    }
  }
  lassign [$tree getLocation] tree_x tree_y
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $group {
    lassign [[lindex $entry 0] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set group_x [expr {$sum_x / [llength $group]}]
  set group_y [expr {$sum_y / [llength $group]}]
  set index [llength [lsearch -all -glob [lmap i [$block getInsts] {$i getName}] clkbuf_late_*]]
  set driver [odb::dbInst_create $block [$tree getMaster] clkbuf_late_$index]
  set driver_net [odb::dbNet_create $block clknet_late_$index]
  $driver_net setSigType CLOCK
  [$driver findITerm A] connect $up_net
  [$driver findITerm Y] connect $driver_net
  foreach entry $group {
    [[lindex $entry 0] findITerm A] disconnect
    [[lindex $entry 0] findITerm A] connect $driver_net
  }
  set best ""
  foreach fraction {0.0 0.25 0.5 0.75} {
    set x [expr {round($tree_x + $fraction * ($group_x - $tree_x))}]
    set y [expr {round($tree_y + $fraction * ($group_y - $tree_y))}]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    estimate_parasitics -placement
    set trial [top_spread]
    set ok [expr {[input_slew $driver] <= $::env(CLOCK_SLEW)}]
    set worst_leaf 0.0
    foreach entry $group {
      lassign $entry leaf old_slew
      set new_slew [input_slew $leaf]
      set worst_leaf [expr {max($worst_leaf, $new_slew)}]
      if {$new_slew > max($::env(CLOCK_SLEW), $old_slew)} {
        set ok 0
      }
    }
    puts [format "CTS trial clkbuf_late_%d at %.2f of the way: spread %.1f ps, input slew %.1f ps, leaves' input slew up to %.1f ps" \
      $index $fraction [lindex $trial 0] [input_slew $driver] $worst_leaf]
    if {$ok && [lindex $trial 0] < [lindex $late_state 0] - 0.5 && ($best eq "" || [lindex $trial 0] < [lindex $best 1])} {
      set best [list $fraction [lindex $trial 0] $x $y]
    }
  }
  if {$best eq ""} {
    foreach entry $group {
      [[lindex $entry 0] findITerm A] disconnect
      [[lindex $entry 0] findITerm A] connect $old_net
    }
    [$driver findITerm A] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $driver_net
    estimate_parasitics -placement
    puts "CTS no driver of its own narrows the spread for [$below getName]"
    break
  }
  lassign $best fraction spread x y
  $driver setLocation $x $y
  estimate_parasitics -placement
  set late_state [top_spread]
  incr lifted
  puts [format "CTS clkbuf_late_%d drives %d leaves from %.2f of the way: top registers %.1f to %.1f ps, spread %.1f ps" \
    $index [llength $group] $fraction [lindex $late_state 2] [lindex $late_state 3] [lindex $late_state 0]]
}
puts "CTS $lifted late leaves fed a tree level up or given a driver of their own"

proc top_mean {} {
  global top_pins tap_input tap_arrival
  set total 0.0
  foreach pin $top_pins {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  return [expr {$tap_arrival + $total / [llength $top_pins] - [clock_arrival $tap_input]}]
}
set target [expr {$pin_mean + $slice_latency}]
set delay_master [[ord::get_db] findMaster $::env(TRUNK_DELAY_BUFFER)]
set mean [top_mean]
puts [format "CTS top registers: %d, mean %.1f ps, target %.1f ps (slice latency %.1f ps)" \
  [llength $top_pins] $mean $target $slice_latency]
set step 10.0
for {set index 0} {$index < 40} {incr index} {
  set deficit [expr {$target - $mean}]
  if {$deficit <= $step / 2.0} break
  lassign [$tap getLocation] x y
  set buffer [odb::dbInst_create $block $delay_master clkbuf_top_delay_$index]
  set net [odb::dbNet_create $block clknet_top_delay_$index]
  $net setSigType CLOCK
  set output [[$tap findITerm Y] getNet]
  $tap setDoNotTouch 0
  [$tap findITerm Y] disconnect
  [$tap findITerm Y] connect $net
  $tap setDoNotTouch 1
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x [expr {$y + round(3.0 * $dbu)}]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  set previous $mean
  set mean [top_mean]
  set step [expr {$mean - $previous}]
}
puts [format "CTS top registers delayed by %d buffers: mean %.1f ps, target %.1f ps" $index $mean $target]
