source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/clock_tree_paths.tcl

# SESSION OF THE VIEW
# The database, SDC and SPEF that the view's own session timed, with the
# blocks' hand-off views of the same corner.
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
set_cmd_units -time ps -capacitance fF

# write_timing_model times the model without the SDC's derates: a view written
# with and without set_timing_derate comes out the same, arcs and clock tree
# paths alike. Its clock tree paths are taken here without them too.
unset_timing_derate

set channel [open $::env(VIEW_IN)]
set text [read $channel]
close $channel
if {![regexp {time_unit\s*: "1ps";} $text]} {
  error "VIEWS $::env(VIEW_IN) is not in ps"
}
set groups [clock_tree_groups $text]
if {[llength $groups] == 0} {
  error "VIEWS no clock tree paths in $::env(VIEW_IN)"
}

# Each clock pin of the view and its clock.
set clock_of {}
foreach group $groups {
  set pin [dict get $group pin]
  set clocks {}
  foreach candidate [all_clocks] {
    if {$pin in [get_full_name [get_property $candidate sources]]} {
      lappend clocks [get_name $candidate]
    }
  }
  if {[llength $clocks] != 1} {
    error "VIEWS pin $pin of the view carries [llength $clocks] clocks"
  }
  dict set clock_of $pin [lindex $clocks 0]
}

# CLOCK TREE PATHS
# write_timing_model takes the earliest and latest clock sink by its latency,
# which at a block's clock pin adds the block's own clock tree path, and then
# writes that sink's network latency alone. At the top the latest sink is a
# slice's clk pin, so the max path lost the slice's own tree and fell below
# the min path (v1.0 at SS: 262.3 ps against 403.5 ps rising). Each figure is
# written again as the latency that report_clock_latency gives with the
# internal latency counted, which is the sum that chose the sink.
#
# The model holds a scalar, found at the sharp edge that the session puts on
# the clock pin, while the next level drives that pin through its own tree:
# the slice's latest sink comes 6.5 ps later at SS for a 40 ps edge. The figures are
# written as tables over the input transition at the clock pins, which the
# next level's report_clock_latency reads at the edge it delivers.
set slews $::env(CLOCK_TREE_SLEWS)
if {[lindex $slews 0] != 0} {
  error "VIEWS the first transition of CLOCK_TREE_SLEWS must be 0"
}
set latencies {}
foreach slew $slews {
  set_input_transition $slew [get_ports [dict keys $clock_of]]
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 3
  dict set latencies $slew [clock_latencies [sta::redirect_string_end]]
}

set used {}
set lines {}
foreach group [lreverse $groups] {
  set pin [dict get $group pin]
  set bound [dict get $group bound]
  set body [string range $text [dict get $group start] [dict get $group end]]
  foreach edge {rise fall} {
    set old [dict get $group $edge]
    if {$old eq ""} continue
    set key [list [dict get $clock_of $pin] [source_edge [dict get $group sense] $edge] $edge]
    set values {}
    foreach slew $slews {
      if {![dict exists $latencies $slew $key]} {
        error "VIEWS no latency of $key at $slew ps for the $bound clock tree path of $pin"
      }
      lappend values [format %.3f [dict get $latencies $slew $key $bound]]
    }
    lappend used $key
    set at [string first "cell_$edge\(" $body]
    set table [format "cell_%s(clock_tree_slew) \{\n          index_1(\"%s\");\n          values(\"%s\");\n        \}" \
      $edge [join $slews ", "] [join $values ", "]]
    set body [string replace $body $at [group_end $body $at] $table]
    set zero [dict get $latencies 0 $key]
    lappend lines [format "VIEWS %s %s %s_clock_tree_path %s: %.2f ps written, %.2f ps at %s, %.2f ps at %s ps" \
      $::env(CORNER) $pin $bound [join [lrange $key 1 2] " to "] [lindex $old 0] [lindex $values 0] \
      [dict get $zero ${bound}_pin] [lindex $values end] [lindex $slews end]]
  }
  set text [string replace $text [dict get $group start] [dict get $group end] $body]
}
puts [join [lreverse $lines] "\n"]

# Every latency that the report gives must have found its group.
dict for {key figures} [dict get $latencies 0] {
  if {$key ni $used} {
    error "VIEWS latency of $key has no clock tree path in $::env(VIEW_IN)"
  }
}

# The tables' template goes before the cell.
set at [string first "\n  cell (" $text]
if {$at < 0} {
  error "VIEWS no cell in $::env(VIEW_IN)"
}
set template "\n  lu_table_template(clock_tree_slew) \{\n    variable_1 : input_net_transition;\n    index_1(\"[join $slews {, }]\");\n  \}\n"
set text [string replace $text $at $at "$template\n"]

set channel [open $::env(VIEW_OUT) w]
puts -nonewline $channel $text
close $channel
puts "VIEWS $::env(VIEW_OUT): [llength $groups] clock tree path groups written again at [llength $slews] input transitions"
