set top_dir $::env(TOP_SIGNOFF)
set slice_dir $::env(SLICE_SIGNOFF)
set report_dir $::env(REPORT_DIR)
set supply $::env(SUPPLY_V)
set limit_mv $::env(CLOCK_IR_MAX_MV)
set failures 0

proc result {ok text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts "[expr {$ok ? {PASS} : {FAIL}}] $text"
}

proc finish {} {
  global failures
  puts "clock IR: [expr {$failures ? {FAIL} : {PASS}}] ($failures failed)"
  exit [expr {$failures > 0}]
}

# INPUTS
set libraries [concat $::env(LIB_FILES) $::env(MACRO_LIBS)]
set top_netlist $top_dir/layout/final.v
set slice_netlist $slice_dir/layout/final.v
set sdc $::env(SDC_FILE)
set voltage_files {}
foreach level {top slice} dir [list $top_dir $slice_dir] {
  foreach net {VDD VSS} {
    dict set voltage_files $level $net $dir/ir/$net.voltage.csv
  }
}
foreach file [concat $libraries $top_netlist $slice_netlist $sdc [dict values [dict get $voltage_files top]] \
    [dict values [dict get $voltage_files slice]]] {
  if {![file readable $file]} {
    result 0 "missing input $file"
  }
}
if {$failures} {
  finish
}
file mkdir $report_dir

# VOLTAGES
# Each row is one supply pin of one instance. Names are kept as written
# there, with the escapes of the layout database removed. The drop at an
# instance is its worst pin: the lowest VDD and the highest VSS.
set header "Instance,Terminal,Layer,X location,Y location,Voltage"
proc read_voltages {file net} {
  global header supply
  set channel [open $file r]
  set first [gets $channel]
  if {$first ne $header} {
    close $channel
    result 0 "$file: unexpected header '$first'"
    return {}
  }
  set worst [dict create]
  set number 1
  set bad 0
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line ","]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      if {$bad < 5} {
        result 0 "$file line $number: unparsed '$line'"
      }
      incr bad
      continue
    }
    set name [string map {\\ {}} [lindex $fields 0]]
    set volts [lindex $fields 5]
    if {$net eq "VDD"} {
      set drop [expr {$supply - $volts}]
    } else {
      set drop $volts
    }
    if {$drop < 0 || $drop > 0.5 * $supply} {
      if {$bad < 5} {
        result 0 "$file line $number: $volts V is not a $net voltage of a $supply V supply"
      }
      incr bad
      continue
    }
    if {![dict exists $worst $name] || $drop > [dict get $worst $name]} {
      dict set worst $name $drop
    }
  }
  close $channel
  if {$bad} {
    result 0 "$file: $bad rows not read"
  }
  if {[dict size $worst] == 0} {
    result 0 "$file: no rows"
  }
  puts [format "  %s: %d rows, %d instances" $file [expr {$number - 1}] [dict size $worst]]
  return $worst
}

set drops [dict create]
foreach level {top slice} {
  foreach net {VDD VSS} {
    dict set drops $level $net [read_voltages [dict get $voltage_files $level $net] $net]
  }
}
if {$failures} {
  finish
}

# CLOCK CELLS
# The slices are linked flat so that the clock network is traced through
# them. A clock cell drives a clock net, or is a clock gate.
foreach lib $libraries {
  read_liberty $lib
}
read_verilog $top_netlist
read_verilog $slice_netlist
link_design rga_top
set_cmd_units -time ps -capacitance fF
set ::env(SIGNOFF_MODE) func
read_sdc $sdc

set slices {}
foreach slice [get_cells -filter "ref_name == rga_slice"] {
  if {[get_property $slice is_hierarchical]} {
    lappend slices [get_full_name $slice]
  }
}
result [expr {[llength $slices] == $::env(SLICES)}] "link: [llength $slices] slices linked flat, $::env(SLICES) expected"

set clock_cells {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell is_memory]} continue
  set clock [get_property $cell is_clock_gate]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
      set clock 1
    }
  }
  if {$clock} {
    lappend clock_cells [list [get_full_name $cell] [get_property $cell ref_name] [get_property $cell is_clock_gate]]
  }
}

# DROP AT EACH SLICE COPY
# The top's drop at a slice copy is taken at its worst supply pin, for each
# supply net on its own.
set copy_drops [dict create]
foreach slice $slices {
  set missing {}
  foreach net {VDD VSS} {
    if {![dict exists $drops top $net $slice]} {
      lappend missing $net
      continue
    }
    dict set copy_drops $slice $net [dict get $drops top $net $slice]
  }
  if {[llength $missing]} {
    result 0 "$slice has no $missing pins in the top's voltages"
    dict unset copy_drops $slice
    continue
  }
  puts [format "  %s: %.2f mV on VDD and %.2f mV on VSS from the top" $slice \
    [expr {1000 * [dict get $copy_drops $slice VDD]}] [expr {1000 * [dict get $copy_drops $slice VSS]}]]
}

# DROP AT EACH CLOCK CELL
# The limit holds on each supply net, as signoff's ir_drop_pct does (static
# drop on each supply net): the VDD drop of the cell's own level plus the
# top's VDD drop at its slice copy, and the same for the rise on VSS. The
# sum of both nets is written to the table and the log, and is not judged.
set table [open $report_dir/clock_cells.csv w]
puts $table "cell,master,net,level_drop_mv,top_drop_mv,total_mv"
set missing {}
set worst [dict create VDD {0 {} {} 0 0} VSS {0 {} {} 0 0}]
set worst_both {0 {}}
set counts [dict create top 0 slice 0 gates 0]
foreach entry $clock_cells {
  lassign $entry name master gate
  if {[regexp {^([^/]+)/(.+)$} $name -> slice local]} {
    if {![dict exists $copy_drops $slice]} {
      lappend missing $name
      continue
    }
    set level slice
  } else {
    set local $name
    set level top
  }
  if {![dict exists $drops $level VDD $local] || ![dict exists $drops $level VSS $local]} {
    lappend missing $name
    continue
  }
  dict incr counts $level
  if {$gate} {
    dict incr counts gates
  }
  set both 0.0
  foreach net {VDD VSS} {
    set own [dict get $drops $level $net $local]
    set above [expr {$level eq "slice" ? [dict get $copy_drops $slice $net] : 0.0}]
    set total [expr {$own + $above}]
    set both [expr {$both + $total}]
    puts $table [format "%s,%s,%s,%.3f,%.3f,%.3f" $name $master $net [expr {1000 * $own}] [expr {1000 * $above}] [expr {1000 * $total}]]
    if {$total > [lindex [dict get $worst $net] 0]} {
      dict set worst $net [list $total $name $master $own $above]
    }
  }
  if {$both > [lindex $worst_both 0]} {
    set worst_both [list $both $name]
  }
}
close $table

result [expr {[dict get $counts slice] > 0 && [dict get $counts top] > 0 && [dict get $counts gates] > 0}] \
  [format "clock cells: %d in the top, %d in the slices, %d clock gates among them" \
    [dict get $counts top] [dict get $counts slice] [dict get $counts gates]]
result [expr {[llength $missing] == 0}] "[llength $missing] clock cells without voltages [lrange $missing 0 4]"
foreach net {VDD VSS} {
  lassign [dict get $worst $net] total name master own above
  result [expr {$name ne {} && 1000 * $total <= $limit_mv}] \
    [format "worst clock cell on %s %s (%s): %.2f mV, %.2f mV in its level and %.2f mV from the top, limit %s mV" \
      $net $name $master [expr {1000 * $total}] [expr {1000 * $own}] [expr {1000 * $above}] $limit_mv]
}
lassign $worst_both both name
puts [format "  not judged: VDD drop and VSS rise together, worst %.2f mV at %s" [expr {1000 * $both}] $name]

finish
