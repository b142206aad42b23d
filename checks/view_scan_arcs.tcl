source [file dirname [info script]]/../flow/scripts/clock_tree_paths.tcl

set failures 0
proc result {ok text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts "[expr {$ok ? {PASS} : {FAIL}}] $text"
}

# The timing types of each pin group of a Liberty text whose name matches
# pattern, as a dict from the pin to its list of related_pin/timing_type.
proc pin_arcs {text pattern} {
  set found {}
  foreach {match name_at} [regexp -all -inline -indices {pin\("([^"]+)"\) *\{} $text] {
    set name [string range $text {*}$name_at]
    if {![string match $pattern $name]} continue
    set start [lindex $match 0]
    set body [string range $text $start [group_end $text $start]]
    set arcs {}
    foreach group [regexp -all -inline -indices {timing\(\) *\{} $body] {
      set at [lindex $group 0]
      set timing [string range $body $at [group_end $body $at]]
      if {![regexp {related_pin : "([^"]+)";} $timing -> related]
          || ![regexp {timing_type : (\w+);} $timing -> type]} {
        error "timing group of pin $name without related_pin or timing_type"
      }
      lappend arcs $related/$type
    }
    dict set found $name $arcs
  }
  return $found
}

# ARGUMENTS
# The top's timing views. Every scan_in pin and scan_en must carry a setup and
# a hold check against clk, which the SoC times in shift mode, and every
# scan_out pin its delay from clk.
if {[llength $argv] == 0} {
  puts "usage: view_scan_arcs.tcl VIEW \[VIEW ...\]"
  exit 2
}

set wanted {
  {scan_in\[*\]} {clk/setup_rising clk/hold_rising} 28
  scan_en {clk/setup_rising clk/hold_rising} 1
  {scan_out\[*\]} {clk/rising_edge} 28
}
foreach view $argv {
  set name [file tail $view]
  if {[catch {
    set channel [open $view]
    set text [read $channel]
    close $channel
    foreach {pattern arcs count} $wanted {
      set pins [pin_arcs $text $pattern]
      set label [string map {\\ ""} $pattern]
      result [expr {[dict size $pins] == $count}] "$name $label: [dict size $pins] pins of $count"
      foreach arc $arcs {
        set missing {}
        dict for {pin found} $pins {
          if {$arc ni $found} {
            lappend missing $pin
          }
        }
        set shown [lrange $missing 0 3]
        if {[llength $missing] > 4} {
          lappend shown ...
        }
        result [expr {[llength $missing] == 0}] \
          "$name $label $arc: [expr {[dict size $pins] - [llength $missing]}] of [dict size $pins] pins[expr {[llength $missing] ? ", missing on [join $shown " "]" : ""}]"
      }
    }
  } message]} {
    result 0 "$name: $message"
  }
}

puts "view scan arcs: [expr {$failures ? {FAIL} : {PASS}}]"
exit [expr {$failures ? 1 : 0}]
