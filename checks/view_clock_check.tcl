source [file dirname [info script]]/../flow/scripts/clock_tree_paths.tcl

set failures 0
proc result {ok text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts "[expr {$ok ? {PASS} : {FAIL}}] $text"
}

proc read_file {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

# ARGUMENTS
# The tolerance in ps, then pairs of a timing view and the flat range of its
# level and corner (view_clock_range.tcl).
set arguments $argv
set tolerance [lindex $arguments 0]
set pairs [lrange $arguments 1 end]
if {![string is double -strict $tolerance] || [llength $pairs] == 0 || [llength $pairs] % 2} {
  puts "usage: view_clock_check.tcl TOLERANCE VIEW RANGE \[VIEW RANGE ...\]"
  exit 2
}

foreach {view range_file} $pairs {
  set name [file tail $view]
  if {[catch {
    set groups [clock_tree_groups [read_file $view]]
    set ranges {}
    foreach line [split [read_file $range_file] "\n"] {
      if {$line eq "" || [string index $line 0] eq "#"} continue
      lassign $line label slew clock source sink low high
      if {[llength $line] != 9 || ![string is double -strict $slew] || ![string is double -strict $low]
          || ![string is double -strict $high]} {
        error "unparsed line in $range_file: $line"
      }
      if {$label eq "nominal"} {
        dict set ranges [list $clock $source $sink] [expr {double($slew)}] [list $low $high]
      }
    }
  } message]} {
    result 0 "$name: $message"
    continue
  }
  if {[llength $groups] == 0} {
    result 0 "$name: no clock tree paths"
    continue
  }
  if {[dict size $ranges] == 0} {
    result 0 "$name: no flat range in $range_file"
    continue
  }

  # Each edge's figures: {clock source sink} -> bound -> {transition value}.
  # A clock pin of the view is named after its clock in both SDCs.
  set figures {}
  foreach group $groups {
    foreach edge {rise fall} {
      set key [list [dict get $group pin] [source_edge [dict get $group sense] $edge] $edge]
      foreach slew [dict get $group ${edge}_index] value [dict get $group $edge] {
        dict set figures $key [dict get $group bound] [expr {double($slew)}] $value
      }
    }
  }

  dict for {key bounds} $figures {
    set label "$name [lindex $key 0] [lindex $key 1] to [lindex $key 2]"
    if {![dict exists $bounds min] || ![dict exists $bounds max]} {
      result 0 "$label: only a [dict keys $bounds] clock tree path"
      continue
    }
    if {[lsort -real [dict keys [dict get $bounds min]]] ne [lsort -real [dict keys [dict get $bounds max]]]} {
      result 0 "$label: min and max clock tree paths at other input transitions"
      continue
    }
    dict for {slew min} [dict get $bounds min] {
      set max [dict get $bounds max $slew]
      set at "$label at [format %g $slew] ps"
      if {![dict exists $ranges $key $slew]} {
        result 0 "$at: no flat range for this edge and transition in $range_file"
        continue
      }
      lassign [dict get $ranges $key $slew] earliest latest
      set text [format "min %.1f, max %.1f ps; flat %.1f to %.1f ps" $min $max $earliest $latest]
      result [expr {$min <= $max}] "$at: min not above max ($text)"
      result [expr {$min >= $earliest - $tolerance && $min <= $latest + $tolerance
                    && $max >= $earliest - $tolerance && $max <= $latest + $tolerance}] \
        "$at: min and max within the flat range +/- $tolerance ps ($text)"
      result [expr {abs($min - $earliest) <= $tolerance && abs($max - $latest) <= $tolerance}] \
        [format "%s: min and max within %s ps of the earliest and latest flat arrival (%+.1f, %+.1f ps)" \
          $at $tolerance [expr {$min - $earliest}] [expr {$max - $latest}]]
    }
  }
  dict for {key range} $ranges {
    if {![dict exists $figures $key]} {
      result 0 "$name [join $key { }]: flat arrivals but no clock tree path in the view"
    }
  }
}

puts "view clock check: [expr {$failures ? {FAIL} : {PASS}}] ($failures failed)"
exit [expr {$failures > 0}]
