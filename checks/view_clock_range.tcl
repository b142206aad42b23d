source [file dirname [info script]]/../flow/scripts/clock_tree_paths.tcl

set corner $::env(CORNER)
set design $::env(DESIGN)

# INPUTS
# The slice alone, or the top with every slice copy linked to the slice's
# netlist and its SPEF read at the copy's path, as flat timing links them.
set libraries [concat $::env(LIB_FILES) $::env(MACRO_LIBS)]
set netlists $::env(SLICE_NETLIST)
set spefs [list $::env(SLICE_SPEF)]
if {$design eq "rga_top"} {
  set netlists [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST)]
  lappend spefs $::env(TOP_SPEF)
}
foreach file [concat $libraries $netlists $spefs $::env(SDC_FILE)] {
  if {![file readable $file]} {
    error "RANGE missing input $file"
  }
}
foreach lib $libraries {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $design
set_cmd_units -time ps -capacitance fF

# The SDC is read as the views' sessions read it, in flow mode and without
# the driving cell (TIMING_VIEW).
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$design eq "rga_top"} {
  read_spef $::env(TOP_SPEF)
  set slices [get_cells -filter "ref_name == rga_slice"]
  if {[llength $slices] == 0} {
    error "RANGE no slice copies in $::env(TOP_NETLIST)"
  }
  foreach slice $slices {
    if {![get_property $slice is_hierarchical]} {
      error "RANGE [get_full_name $slice] is not linked to the slice netlist"
    }
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
} else {
  read_spef $::env(SLICE_SPEF)
}

# ANNOTATION
# Every driver must be annotated but a clock tree's dummy loads, which have
# no net.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
set counted 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (?:unannotated|partially unannotated) drivers\.$} $line -> count]} {
    incr counted
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $pin] != 1 || ($net ne "" && $net ne "NULL")} {
    lappend missing $name
  }
}
if {$counted != 2 || [llength $missing] > 0} {
  error "RANGE parasitics: [llength $missing] drivers without parasitics [lrange $missing 0 4]"
}

# CLOCK ARRIVALS
# Earliest and latest arrival of each clock edge at the clock sinks, as
# report_clock_latency finds them: every register and SRAM clock pin, which
# are the sinks that write_timing_model ranges over. The views are timed
# without derates and hold their figures at each input transition of
# CLOCK_TREE_SLEWS at the clock pins, so the range is found the same way.
# The derated range at a sharp edge is listed beside it.
proc latencies {} {
  sta::redirect_string_begin
  report_clock_latency -digits 3
  return [clock_latencies [sta::redirect_string_end]]
}
set derated [latencies]
unset_timing_derate
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set nominal {}
foreach slew $::env(CLOCK_TREE_SLEWS) {
  set_input_transition $slew [get_ports $clock_ports]
  dict set nominal $slew [latencies]
}

set channel [open $::env(RANGE_OUT) w]
puts $channel "# $design $corner: input transition at the clock pins (ps), clock, source edge, sink edge,"
puts $channel "# earliest and latest arrival (ps), their pins"
set rows [list derated 0 $derated]
dict for {slew figures} $nominal {
  lappend rows nominal $slew $figures
}
foreach {label slew figures} $rows {
  dict for {key range} $figures {
    puts $channel [format "%s %s %s %.3f %.3f %s %s" $label $slew $key [dict get $range min] [dict get $range max] \
      [dict get $range min_pin] [dict get $range max_pin]]
    puts [format "RANGE %s %s %s at %s ps %s: %.1f to %.1f ps (%s to %s)" $design $corner $label $slew $key \
      [dict get $range min] [dict get $range max] [dict get $range min_pin] [dict get $range max_pin]]
  }
}
close $channel
