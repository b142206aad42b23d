set corner $::env(CORNER)
set top_dir $::env(TOP_SIGNOFF)
set slice_dir $::env(SLICE_SIGNOFF)
set report_dir $::env(REPORT_DIR)
set latency_max $::env(LATENCY_MAX)
set skew_max $::env(SKEW_MAX)
set failures 0

proc result {ok text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts "[expr {$ok ? {PASS} : {FAIL}}] $text"
}

proc finish {} {
  global failures corner
  puts "flat timing $corner: [expr {$failures ? {FAIL} : {PASS}}] ($failures failed)"
  exit [expr {$failures > 0}]
}

# INPUTS
set libraries [concat $::env(LIB_FILES) $::env(MACRO_LIBS)]
set top_netlist $top_dir/layout/final.v
set slice_netlist $slice_dir/layout/final.v
set top_spef $top_dir/parasitics/$corner.spef
set slice_spef $slice_dir/parasitics/$corner.spef
set sdc $::env(SDC_FILE)
foreach file [concat $libraries $top_netlist $slice_netlist $top_spef $slice_spef $sdc] {
  if {![file readable $file]} {
    result 0 "missing input $file"
  }
}
if {$failures} {
  finish
}
file mkdir $report_dir

# LINK
# The slice's own Liberty is left out, so that every slice instance links to
# the slice's netlist module and is timed flat.
foreach lib $libraries {
  read_liberty $lib
}
read_verilog $top_netlist
read_verilog $slice_netlist
link_design rga_top
set_cmd_units -time ps -capacitance fF

# Physical-only cells have no Liberty view and link as empty black boxes.
# Any other cell without a view is a link error.
set physical_only $::env(PHYSICAL_CELLS)
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  if {[get_property $cell liberty_cell] ni {"" NULL}} continue
  set master [get_property $cell ref_name]
  set physical 0
  foreach pattern $physical_only {
    if {[string match $pattern $master]} {
      set physical 1
    }
  }
  if {!$physical} {
    lappend black_boxes "[get_full_name $cell] ($master)"
  }
}
result [expr {[llength $black_boxes] == 0}] \
  "link: [llength $black_boxes] cells without a timing view [lrange $black_boxes 0 4]"

set slices [get_cells -filter "ref_name == rga_slice"]
set slice_names {}
foreach slice $slices {
  if {![get_property $slice is_hierarchical]} {
    result 0 "link: [get_full_name $slice] is not resolved to the slice netlist"
    continue
  }
  lappend slice_names [get_full_name $slice]
}
result [expr {[llength $slice_names] == $::env(SLICES)}] \
  "link: [llength $slice_names] slices linked flat, $::env(SLICES) expected"

# PORT REFERENCE
# The top's SDC counts port delays from the register nearest the mean clock
# arrival, which with the slices linked flat would take in the slices'
# registers as well. The session takes instead the reference pin that the
# top's sign-off chose at this corner in function mode, from the constraints
# that sign-off wrote out, and hands it to the SDC (PORT_REFERENCE_<clock>).
set effective_sdc $top_dir/timing/func/$corner/effective.sdc
if {![file readable $effective_sdc]} {
  result 0 "port reference: missing $effective_sdc"
  finish
}
set references [dict create]
set handle [open $effective_sdc]
foreach line [split [read $handle] "\n"] {
  if {![string match set_input_delay* $line] && ![string match set_output_delay* $line]} continue
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $line -> clock]} continue
  # The resets' zero input delays start at the clock's source and name no pin.
  if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    dict lappend references $clock $pin
  }
}
close $handle
foreach clock {clk tck} {
  set pins [lsort -unique [expr {[dict exists $references $clock] ? [dict get $references $clock] : {}}]]
  if {[llength $pins] != 1} {
    result 0 "port reference: [llength $pins] reference pins for $clock in $effective_sdc, one expected $pins"
    continue
  }
  set ::env(PORT_REFERENCE_$clock) [lindex $pins 0]
  puts "  port delays of $clock count from [lindex $pins 0] (top sign-off, func, $corner)"
}
if {$failures} {
  finish
}

# CONSTRAINTS AND PARASITICS
# The SDC is read before the SPEF, because a load set after read_spef is not
# seen until the parasitics are read again.
set ::env(SIGNOFF_MODE) func
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $top_spef
foreach name $slice_names {
  read_spef -path $name $slice_spef
}

# ANNOTATION
# A driver with no net (a clock tree's dummy load) has nothing to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated {}
set partial {}
set floating 0
set counts {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set counts $section $count
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  if {$section eq ""} {
    result 0 "annotation: unparsed line '$line'"
    continue
  }
  if {$section eq "partially unannotated"} {
    lappend partial $name
    continue
  }
  set pin [get_pins -quiet $name]
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $pin] == 1 && ($net eq "" || $net eq "NULL")} {
    incr floating
  } else {
    lappend unannotated $name
  }
}
if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
  result 0 "annotation: report_parasitic_annotation gave no counts"
} elseif {[dict get $counts unannotated] != [llength $unannotated] + $floating
    || [dict get $counts "partially unannotated"] != [llength $partial]} {
  result 0 "annotation: driver lists do not match their counts"
}
result [expr {[llength $unannotated] == 0 && [llength $partial] == 0}] \
  [format "annotation: %d drivers unannotated, %d partly (%d without a net left out) %s" \
    [llength $unannotated] [llength $partial] $floating [lrange [concat $unannotated $partial] 0 4]]

# SLACK
# Both checks are judged at both corners. The main figures are setup at SS
# and hold at FF.
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
result [expr {$setup_wns >= 0}] [format "setup at %s: WNS %.1f ps, TNS %.1f ps" $corner $setup_wns $setup_tns]
result [expr {$hold_wns >= 0}] [format "hold at %s: WNS %.1f ps, TNS %.1f ps" $corner $hold_wns $hold_tns]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $report_dir/hold.rpt

# CLOCK INSERTION DELAY
# Latency is the late arrival of the rising edge of clk at each clock pin, as
# report_clock_latency counts it: from the clk port with the SDC's driving
# cell, and with the SDC's derates. Clock gates are part of the tree and are
# not sinks.
set falling [all_registers -fall_clock clk -clock_pins]
result [expr {[llength $falling] == 0}] "latency: [llength $falling] registers on the falling edge of clk, which this check does not time"

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

set groups [dict create top {} slice {} sram {}]
foreach pin [all_registers -rise_clock clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_memory]} continue
  set group [expr {[string match {g_slice*} [get_full_name $pin]] ? "slice" : "top"}]
  dict lappend groups $group $pin
}
set memories 0
set unclocked {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_memory]} continue
  incr memories
  set clock_pins 0
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      dict lappend groups sram $pin
      incr clock_pins
    }
  }
  if {$clock_pins == 0} {
    lappend unclocked [get_full_name $cell]
  }
}
result [expr {$memories > 0 && [llength $unclocked] == 0}] \
  "latency: $memories SRAM macros, [llength $unclocked] without a clock pin in their Liberty [lrange $unclocked 0 4]"

# Each group keeps its pins' latencies as {value pin} pairs, sorted.
set table [open $report_dir/latency.csv w]
puts $table "group,pin,latency_ps"
set missing {}
set latencies [dict create]
foreach group {top slice sram} {
  set pairs {}
  foreach pin [dict get $groups $group] {
    set value [arrival $pin]
    if {$value eq ""} {
      lappend missing [get_full_name $pin]
      continue
    }
    puts $table [format "%s,%s,%.1f" $group [get_full_name $pin] $value]
    lappend pairs [list $value [get_full_name $pin]]
  }
  if {[llength $pairs] == 0} {
    result 0 "latency: no $group clock pins with a clk arrival"
    continue
  }
  set pairs [lsort -real -index 0 $pairs]
  dict set latencies $group $pairs
  puts [format "  %-5s %6d clock pins, latency %.1f to %.1f ps (%s to %s)" $group [llength $pairs] \
    [lindex $pairs 0 0] [lindex $pairs end 0] [lindex $pairs 0 1] [lindex $pairs end 1]]
}
close $table
result [expr {[llength $missing] == 0}] "latency: [llength $missing] clock pins without a clk arrival [lrange $missing 0 4]"

# Both limits bind on the registers of both levels together. SRAM clock pins
# are listed apart and held to the latency limit.
if {[dict exists $latencies top] && [dict exists $latencies slice]} {
  set registers [lsort -real -index 0 [concat [dict get $latencies top] [dict get $latencies slice]]]
  set low [lindex $registers 0]
  set high [lindex $registers end]
  set skew [expr {[lindex $high 0] - [lindex $low 0]}]
  result [expr {[lindex $high 0] <= $latency_max}] \
    [format "insertion delay at %s: %.1f ps at %s, limit %s ps" $corner [lindex $high 0] [lindex $high 1] $latency_max]
  result [expr {$skew <= $skew_max}] \
    [format "skew at %s: %.1f ps (%.1f to %.1f ps over %d registers), limit %s ps" $corner $skew \
      [lindex $low 0] [lindex $high 0] [llength $registers] $skew_max]
}
if {[dict exists $latencies sram]} {
  set high [lindex [dict get $latencies sram] end]
  result [expr {[lindex $high 0] <= $latency_max}] \
    [format "SRAM insertion delay at %s: %.1f ps at %s, limit %s ps" $corner [lindex $high 0] [lindex $high 1] $latency_max]
}

finish
