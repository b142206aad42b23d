# TOP STAGE OPTIONS
# The top's route and ECO stages run this file, which sources the stage's own
# script (TOP_STAGE_SCRIPT, in this folder) with three tool commands wrapped.
# The slice's stages run their scripts directly and never read this file.
#
# GLOBAL ROUTING
# The global router's layer assignment takes the lowest layer with room, and
# took the beat bus east on M2 and M3: 52.6% of its guides and 49.1% of its
# detailed wires lay there (46 and 36 ohm/um in the platform's RC), 1.2% of
# its guides on M6 (11.9 ohm/um). One 102 um hop between two placement
# buffers ran 160 um, 111 um of them on M2 and M3, and the top's worst path
# missed setup there (run record top-route-7). Every global route of the
# stage (the first one, the incremental ones after repair, those of the ECO)
# runs with GLOBAL_ROUTE_ARGS: the share of timing-critical nets, routed
# first, and resistance-aware layer assignment for them.
#
# PARASITICS OF EVERY CORNER
# The stages that repair hold load the fast corner beside the slow one, and
# read_spef without -corner annotated the slow one alone: timed so, the top's
# clock reached u_readout.queue_word[422]_reg at 365.2 ps at FF, against
# 379.9 ps with the SPEF read for each corner and in a session of the fast
# corner alone, as sign-off times it (top-route-7's signoff database); the
# worst hold slack read 11.8 ps for 7.9 ps. A read_spef without -corner
# therefore reads the file for every corner of the session.
#
# SLEW MARGIN
# repair_design runs with REPAIR_DESIGN_ARGS, such as a slew margin: after
# the second ECO round's route one slice pin of the beat bus read 102.4 ps of
# transition in sign-off against the view's limit of 100 ps (top-route-7).
proc top_stage_args {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
rename global_route top_stage_global_route
proc global_route {args} {
  # The critical nets are ranked by their slack, which the first global
  # route of a stage takes from placement parasitics, as in the session
  # that measured the options.
  if {[lsearch -exact $args -start_incremental] < 0 && [lsearch -exact $args -end_incremental] < 0} {
    estimate_parasitics -placement
  }
  set extra [top_stage_args GLOBAL_ROUTE_ARGS]
  puts "TOP STAGE global_route $args $extra"
  top_stage_global_route {*}$args {*}$extra
}
rename repair_design top_stage_repair_design
proc repair_design {args} {
  set extra [top_stage_args REPAIR_DESIGN_ARGS]
  puts "TOP STAGE repair_design $args $extra"
  top_stage_repair_design {*}$args {*}$extra
}
rename read_spef top_stage_read_spef
proc read_spef {args} {
  set scenes [sta::scenes]
  if {[lsearch -exact $args -corner] >= 0 || [llength $scenes] < 2} {
    return [top_stage_read_spef {*}$args]
  }
  foreach scene $scenes {
    puts "TOP STAGE read_spef -corner $scene $args"
    top_stage_read_spef -corner $scene {*}$args
  }
}
source [file join [file dirname [info script]] $::env(TOP_STAGE_SCRIPT)]
