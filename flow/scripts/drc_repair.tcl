source [file dirname [info script]]/libraries.tcl

# ROUTE REPAIR
# The ECO's incremental route counts a design as routed once no net is open,
# and the top's second ECO round ended so with 362 violations (126 cut
# spacing, 75 end-of-line keep-out, 65 shorts, 36 metal spacing among them),
# unchanged from its fourth to its 64th iteration, all in the spine's west
# half (top-route-8). Wires that the round kept stood against new ones, and
# the router moves only the nets it routes. This stage reads the route's
# violation report (REPAIR_REPORT), clears the wires of every net that a
# violation names and of every net of a cell within REPAIR_REACH um of a
# violation, and routes them again, up to REPAIR_ROUNDS times. It stops with
# an error if violations remain.
set repair_in $::env(REPAIR_IN)
set repair_out $::env(REPAIR_OUT)
read_db $::env(OUT_DIR)/$repair_in.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A violation is {nets {x0 y0 x1 y1}} in um. An entry that does not parse,
# or a report without entries that is not empty, stops the stage.
proc repair_violations {report} {
  if {![file readable $report]} {
    error "REPAIR no violation report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set violations {}
  set nets {}
  set entries 0
  foreach line [split $text "\n"] {
    if {[regexp {^violation type: } $line]} {
      incr entries
      set nets {}
    } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources] " "] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
    } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer} $line -> x0 y0 x1 y1]} {
      lappend violations [list $nets [list $x0 $y0 $x1 $y1]]
    } elseif {[string trim $line] ne ""} {
      error "REPAIR unparsed line in $report: $line"
    }
  }
  if {$entries != [llength $violations]} {
    error "REPAIR $entries violations in $report, [llength $violations] with a box"
  }
  return $violations
}

proc repair_clear {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

set report $::env(OUT_DIR)/$::env(REPAIR_REPORT)
set reach [expr {$::env(REPAIR_REACH) * $dbu}]
for {set round 1} {$round <= $::env(REPAIR_ROUNDS)} {incr round} {
  set violations [repair_violations $report]
  puts "REPAIR round $round: [llength $violations] violations in $report"
  if {[llength $violations] == 0} {
    break
  }
  set cleared 0
  set boxes {}
  foreach violation $violations {
    lassign $violation nets box
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "REPAIR no net $name in the database"
      }
      incr cleared [repair_clear $net]
    }
    lassign $box x0 y0 x1 y1
    lappend boxes [list [expr {$x0 * $dbu - $reach}] [expr {$y0 * $dbu - $reach}] \
      [expr {$x1 * $dbu + $reach}] [expr {$y1 * $dbu + $reach}]]
  }
  # The boxes go into buckets of 10 um, so that each cell is compared with
  # the boxes near it alone; fill and tap cells have no signal pins.
  set bucket [expr {10 * $dbu}]
  array unset buckets
  set index 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set i [expr {int(floor($x0 / $bucket))}]} {$i <= int(floor($x1 / $bucket))} {incr i} {
      for {set j [expr {int(floor($y0 / $bucket))}]} {$j <= int(floor($y1 / $bucket))} {incr j} {
        lappend buckets($i,$j) $index
      }
    }
    incr index
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set ibox [$inst getBBox]
    set near {}
    for {set i [expr {int(floor([$ibox xMin] / $bucket))}]} {$i <= int(floor([$ibox xMax] / $bucket))} {incr i} {
      for {set j [expr {int(floor([$ibox yMin] / $bucket))}]} {$j <= int(floor([$ibox yMax] / $bucket))} {incr j} {
        if {[info exists buckets($i,$j)]} {
          lappend near {*}$buckets($i,$j)
        }
      }
    }
    foreach k $near {
      lassign [lindex $boxes $k] x0 y0 x1 y1
      if {[$ibox xMax] < $x0 || [$ibox xMin] > $x1 || [$ibox yMax] < $y0 || [$ibox yMin] > $y1} continue
      foreach iterm [$inst getITerms] {
        incr cleared [repair_clear [$iterm getNet]]
      }
      break
    }
  }
  puts "REPAIR round $round: $cleared signal wires cleared"
  set report $::env(OUT_DIR)/$repair_out.drc.rpt
  detailed_route -output_drc $report -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
  if {![design_is_routed]} {
    error "REPAIR unrouted nets remain after round $round"
  }
}
set remaining [repair_violations $report]
if {[llength $remaining] > 0} {
  error "REPAIR [llength $remaining] violations remain after $::env(REPAIR_ROUNDS) rounds"
}
puts "REPAIR no violations in $report"
global_connect
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $::env(OUT_DIR)/$repair_out.odb

# TIMING AFTER
# With both corners loaded, the SPEF is read for each.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/via_rc.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_DIR)/$repair_out.spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(OUT_DIR)/$repair_out.spef
}
puts "REPAIR after $repair_out"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
  > $::env(OUT_DIR)/$repair_out.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(OUT_DIR)/$repair_out.hold.rpt
report_design_area
