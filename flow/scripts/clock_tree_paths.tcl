# CLOCK TREE PATHS OF A TIMING VIEW
# Plain Tcl, read by the hand-off's view sessions and by its check in tclsh.

# The min_clock_tree_path and max_clock_tree_path groups of a Liberty text, as
# a list of dicts: pin, sense, bound (min or max), the group's first and last
# character, and for each edge (rise, fall) its values and their input
# transitions (index), empty where the group has no table for that edge. A
# scalar, as write_timing_model writes it, holds at every transition and is
# given at 0.
proc clock_tree_groups {text} {
  set groups {}
  foreach match [regexp -all -inline -indices {timing_type : (?:min|max)_clock_tree_path;} $text] {
    set start [string last "timing() \{" $text [lindex $match 0]]
    if {$start < 0} {
      error "clock tree path group without a timing group at character [lindex $match 0]"
    }
    set end [group_end $text $start]
    set body [string range $text $start $end]
    set pin_at [string last "pin(\"" $text $start]
    if {$pin_at < 0 || ![regexp {^pin\("([^"]+)"\)} [string range $text $pin_at [expr {$pin_at + 200}]] -> pin]} {
      error "clock tree path group at character $start is in no pin"
    }
    if {![regexp {timing_sense : (positive_unate|negative_unate);} $body -> sense]} {
      error "clock tree path group of pin $pin has no unate sense"
    }
    regexp {timing_type : (min|max)_clock_tree_path;} $body -> bound
    set group [dict create pin $pin sense $sense bound $bound start $start end $end]
    foreach edge {rise fall} {
      dict set group $edge {}
      dict set group ${edge}_index {}
      set at [string first "cell_$edge\(" $body]
      if {$at < 0} continue
      set table [string range $body $at [group_end $body $at]]
      if {![regexp {values\("([^"]+)"\);} $table -> values]} {
        error "cell_$edge of the $bound clock tree path of pin $pin has no values"
      }
      set values [split [string map {" " ""} $values] ","]
      set index 0
      if {[regexp {index_1\("([^"]+)"\);} $table -> index]} {
        set index [split [string map {" " ""} $index] ","]
      }
      foreach value [concat $values $index] {
        if {![string is double -strict $value]} {
          error "cell_$edge of the $bound clock tree path of pin $pin has an unparsed value '$value'"
        }
      }
      if {[llength $values] != [llength $index]} {
        error "cell_$edge of the $bound clock tree path of pin $pin has [llength $values] values for [llength $index] transitions"
      }
      dict set group $edge $values
      dict set group ${edge}_index $index
    }
    if {[dict get $group rise] eq "" && [dict get $group fall] eq ""} {
      error "$bound clock tree path of pin $pin has no value"
    }
    lappend groups $group
  }
  return $groups
}

# The last character of the group that opens at the first brace after start.
proc group_end {text start} {
  set depth 0
  for {set at $start} {$at < [string length $text]} {incr at} {
    set char [string index $text $at]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return $at
      }
    }
  }
  error "unterminated group at character $start"
}

# The edge at the clock source whose arrival a group's table gives: the same
# edge for a positive unate group, the other one for a negative unate group.
proc source_edge {sense edge} {
  if {$sense eq "positive_unate"} {
    return $edge
  }
  return [dict get {rise fall fall rise} $edge]
}

# The figures of report_clock_latency, as a dict from {clock source_edge
# sink_edge} to a dict of min, max, min_pin and max_pin. Any line that is not
# understood is an error, and so is a report without figures.
proc clock_latencies {report} {
  set found {}
  set clock ""
  set key ""
  foreach line [split $report "\n"] {
    set line [string trimright $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^\s+min\s+max$} $line]} continue
    if {[regexp {^Clock (\S+)$} $line -> clock]} continue
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> source sink]} {
      if {$clock eq ""} {
        error "report_clock_latency: edges before a clock: $line"
      }
      set key [list $clock $source $sink]
      continue
    }
    if {$key eq ""} {
      error "report_clock_latency: line before an edge: $line"
    }
    set number {(-?[0-9]+\.[0-9]+)}
    if {[regexp "^\\s*$number\\s+$number source latency$" $line]} continue
    if {[regexp "^\\s*$number\\s+$number internal clock latency$" $line]} continue
    # The min and max columns are 7 characters wide, and a network latency
    # line fills one of them.
    if {[regexp {^(.{7}) (.{7}) network latency (\S+)$} $line -> low high pin]} {
      if {[string is double -strict [string trim $low]] && [string trim $high] eq ""} {
        dict set found $key min_pin $pin
      } elseif {[string trim $low] eq "" && [string is double -strict [string trim $high]]} {
        dict set found $key max_pin $pin
      } else {
        error "report_clock_latency: unparsed line: $line"
      }
      continue
    }
    if {[regexp "^\\s*$number\\s+$number latency$" $line -> low high]} {
      dict set found $key min $low
      dict set found $key max $high
      continue
    }
    if {[regexp "^\\s*$number skew$" $line]} continue
    error "report_clock_latency: unparsed line: $line"
  }
  if {[dict size $found] == 0} {
    error "report_clock_latency: no latency reported"
  }
  dict for {key figures} $found {
    foreach field {min max min_pin max_pin} {
      if {![dict exists $figures $field]} {
        error "report_clock_latency: no $field for $key"
      }
    }
  }
  return $found
}
