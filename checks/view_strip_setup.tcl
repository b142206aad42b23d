source [file dirname [info script]]/../flow/scripts/clock_tree_paths.tcl

# A copy of a timing view without the setup checks of the pins that match a
# pattern, as write_timing_model leaves them when their setup is false-pathed.
if {[llength $argv] != 3} {
  puts "usage: view_strip_setup.tcl PATTERN VIEW COPY"
  exit 2
}
lassign $argv pattern view copy

set channel [open $view]
set text [read $channel]
close $channel

# GROUPS TO DROP
set drops {}
foreach {match name_at} [regexp -all -inline -indices {pin\("([^"]+)"\) *\{} $text] {
  if {![string match $pattern [string range $text {*}$name_at]]} continue
  set start [lindex $match 0]
  set end [group_end $text $start]
  set at $start
  while {[regexp -start $at -indices {timing\(\) *\{} $text group] && [lindex $group 0] < $end} {
    set group_start [lindex $group 0]
    set group_stop [group_end $text $group_start]
    if {[regexp {timing_type : setup_(rising|falling);} [string range $text $group_start $group_stop]]} {
      lappend drops [list $group_start $group_stop]
    }
    set at $group_stop
  }
}
if {[llength $drops] == 0} {
  error "no setup check on a pin matching $pattern in $view"
}

# From the last group back, so that earlier positions hold.
foreach drop [lreverse $drops] {
  lassign $drop group_start group_stop
  set line_start [expr {[string last "\n" $text $group_start] + 1}]
  set text [string replace $text $line_start [expr {$group_stop + 1}]]
}
set channel [open $copy w]
puts -nonewline $channel $text
close $channel
puts "VIEWS [llength $drops] setup checks of $pattern removed in $copy"
