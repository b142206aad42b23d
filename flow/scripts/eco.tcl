source [file dirname [info script]]/libraries.tcl

read_db $::env(OUT_DIR)/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_max_transition $::env(CLOCK_SLEW) -clock_path [all_clocks]
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach cell $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells */$cell]
}
set block [ord::get_db_block]

# TIMING AS ROUTED
# Extraction in this session would drop the router's pin-access patches from
# the database, which the incremental detailed route then reads as broken
# nets. The routed parasitics come from the SPEF that the route stage wrote
# in a session of its own; the kit has one set of extraction rules, so it
# serves both corners.
read_spef $::env(OUT_DIR)/5_2_route.spef
puts "ECO before"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# REPAIR
# Fill comes out first, so that new buffers find room, and goes back after.
# Cells already placed are locked, so that only new and resized cells move.
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [[$inst getMaster] getName]
  }
}
global_route -start_incremental
# At the top, the clock trunk's branches and the delay of the top's own
# registers are balanced again on the routed parasitics (trunk_trim.tcl).
if {[info exists ::env(TRUNK_TRIM)]} {
  source $::env(TRUNK_TRIM)
}

# REGISTERS ON BRANCH NETS
# The tree builder leaves the odd register on a net between tree levels, far
# from its driver: one such pin read 78.5 ps of clock slew at TT in sign-off
# against 60 (run record slice-route-3). Each goes to the leaf net of the
# same tree whose driver stands nearest, if its own driver is more than
# 15 um away. A branch net is one that also feeds the tree's own buffers.
proc eco_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc eco_root {net} {
  while 1 {
    set driver [eco_driver $net]
    if {$driver eq "" || ![eco_is_buffer $driver]} {
      return [$net getName]
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      return [$net getName]
    }
    set net $input
  }
}
set eco_leaves {}
set eco_strays {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [eco_driver $net]
  if {$driver eq "" || ![eco_is_buffer $driver] || [string match clkbuf_macro_* [$driver getName]]} continue
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ([eco_is_buffer $inst] && [regexp {^(clkbuf|delaybuf)_} [$inst getName]])} {
      incr buffers
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] == 0} continue
  if {$buffers == 0} {
    lappend eco_leaves [list $net $driver [eco_root $net]]
  } else {
    foreach iterm $registers {
      lappend eco_strays [list $iterm $net [eco_root $net]]
    }
  }
}
set eco_moved 0
foreach stray $eco_strays {
  lassign $stray iterm old_net root
  lassign [[$iterm getInst] getLocation] x y
  lassign [[eco_driver $old_net] getLocation] old_x old_y
  if {abs($old_x - $x) + abs($old_y - $y) <= 15 * [$block getDbUnitsPerMicron]} continue
  set best ""
  foreach leaf $eco_leaves {
    lassign $leaf net driver leaf_root
    if {$leaf_root ne $root} continue
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} continue
  $iterm disconnect
  $iterm connect $best
  incr eco_moved
  puts [format "ECO clock sink %s moved from %s to leaf %s, driver %.1f um away" \
    [[$iterm getInst] getName] [$old_net getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
puts "ECO $eco_moved registers moved off branch nets"
repair_design
# The margins are wider than the earlier stages': every wire is routed again
# below, and on the slice that cost up to 26 ps of setup and 12 ps of hold
# against the repaired figures (+11.0 to -15.7 ps, +10.0 to -2.6 ps, with
# margins of 10 ps; run record slice-route-4).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
  -max_buffer_percent 10
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
# A cell that repair resized stays free as well: locked, one grown buffer
# kept its overlap with a new neighbour, and the legality check failed after
# the route (slice, with the ECO margins of slice-route-4).
set locked {}
dict for {name master} $placed {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO [llength $locked] cells locked, [expr {[dict size $placed] - [llength $locked]}] resized or removed"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# Should the locked cells still leave an overlap, every cell is legalized
# again; the incremental global route follows the moved cells, and every
# net is routed again below.
# The check judges legality alone, without the placer's padding.
set_placement_padding -global -left 0 -right 0
if {[catch {check_placement -verbose} message]} {
  puts "ECO legalizing with every cell free: $message"
  set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  check_placement -verbose
}
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
global_route -end_incremental -allow_congestion

# REROUTE
# Every signal net loses its detailed wires and keeps its global-route
# guides, which the incremental global route brought up to date for the
# changed nets. Rerouting only the changed nets left broken nets and a crash
# in the router (run record slice-route-2); a whole detailed route from the
# guides costs about as much as the first.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO $cleared signal wires cleared"
detailed_route -output_drc $::env(OUT_DIR)/5_3_eco.drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
if {![design_is_routed]} {
  error "unrouted nets remain"
}
filler_placement $::env(FILL_CELLS)
global_connect
# The padding is the placer's room for pin access; with the design routed,
# the check judges legality alone. At the top, one new cell stood closer to
# a fixed neighbour than the padding, and the check failed after routing.
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $::env(OUT_DIR)/5_3_eco.odb

# TIMING AFTER
source [file dirname [info script]]/via_rc.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_DIR)/5_3_eco.spef
read_spef $::env(OUT_DIR)/5_3_eco.spef
puts "ECO after"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
  > $::env(OUT_DIR)/5_3_eco.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(OUT_DIR)/5_3_eco.hold.rpt
report_design_area
