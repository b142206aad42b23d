source [file dirname [info script]]/libraries.tcl

set stage $::env(ROUTE_STAGE)
set input [dict get {global 4_cts detail 5_1_grt} $stage]
if {[info exists ::env(ROUTE_INPUT)]} {
  set input $::env(ROUTE_INPUT)
}
set output [dict get {global 5_1_grt detail 5_2_route} $stage]

read_db $::env(OUT_DIR)/$input.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_max_transition $::env(CLOCK_SLEW) -clock_path [all_clocks]
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach cell $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells */$cell]
}

# HOLD CELLS
# Hold repair may use the kit's hold buffers HB1xp67 to HB4xp67, which the
# platform's dont-use list bars with every *xp* cell. One of them gives the
# delay of two or three BUFx2 on a short-path input, for less setup on the
# same path at SS (slice-route-6: three BUFx2 hold buffers on the beat-bus
# inputs cost 180 ps at SS, and those inputs missed setup by 8.1 ps).
proc repair_hold {args} {
  set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  unset_dont_use $hold_cells
  set failed [catch {repair_timing -hold {*}$args} message]
  set_dont_use $hold_cells
  if {$failed} { error $message }
}
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)

switch $stage {
  global {
    # GLOBAL ROUTE
    # M2 carries the pin access of every row, so it keeps more room free.
    set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
    set_global_routing_layer_adjustment M2 $::env(M2_ADJUSTMENT)
    pin_access
    global_route -congestion_iterations 50 -verbose \
      -congestion_report_file $::env(OUT_DIR)/5_1_grt.congestion.rpt

    # REPAIR ON GLOBAL ROUTES
    estimate_parasitics -global_routing
    report_tns
    report_wns
    report_worst_slack -min
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
    repair_hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
      -max_buffer_percent 20
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/5_1_grt.congestion_repair.rpt
    global_connect
  }
  detail {
    # DETAILED ROUTE
    detailed_route -output_drc $::env(OUT_DIR)/5_2_route.drc.rpt \
      -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
    if {![design_is_routed]} {
      error "unrouted nets remain"
    }

    # FILL
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
  }
}

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $::env(OUT_DIR)/$output.odb

# TIMING
# After detailed routing the reports are timed with the extracted SPEF, read
# back, since extraction does not annotate the timer (the reports of
# top-route-2 and earlier came from placement estimates).
if {$stage eq "detail"} {
  source [file dirname [info script]]/via_rc.tcl
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OUT_DIR)/5_2_route.spef
  read_spef $::env(OUT_DIR)/5_2_route.spef
} else {
  estimate_parasitics -global_routing
}
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
  > $::env(OUT_DIR)/$output.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(OUT_DIR)/$output.hold.rpt
report_design_area
