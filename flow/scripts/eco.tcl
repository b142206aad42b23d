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
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "ECO before"
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# Fill comes out first, so that new buffers find room, and goes back after.
# Cells already placed are locked, so that only new and resized cells move.
remove_fillers
set placed {}
set before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
  -max_buffer_percent 10
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
foreach inst $placed {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $placed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets on a new, resized, moved or removed cell lose their wires.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq $now} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
dict for {name state} $before {
  if {[$block findInst $name] ne "NULL"} continue
  foreach net [lindex $state 2] {
    dict set touched $net 1
  }
}
set cleared 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO [dict size $touched] nets touched, $cleared wires cleared"

# The routed wires fill the global router's grid, so a few edges read as
# congested; the detailed router settles them.
global_route -end_incremental -allow_congestion

# REROUTE
# Nets whose pins moved or changed lose their wires, and the router starts
# from the guides of the incremental global route.
detailed_route -output_drc $::env(OUT_DIR)/5_3_eco.drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "unrouted nets remain"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(OUT_DIR)/5_3_eco.odb

# TIMING AFTER
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "ECO after"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
