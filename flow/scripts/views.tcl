source [file dirname [info script]]/libraries.tcl

read_db $::env(OUT_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
# The kit has one set of extraction rules, so every corner's SPEF is the same.
# Extraction does not annotate the timer: the SPEF is written and read back,
# and the view and latency below are timed with it. Written without the read,
# the views of slice-route-3 and earlier were timed without wires (a mean
# clock latency of 169.8 ps at SS for 222.2 with them).
source [file dirname [info script]]/via_rc.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_DIR)/$::env(DESIGN)_$::env(CORNER).spef
read_spef $::env(OUT_DIR)/$::env(DESIGN)_$::env(CORNER).spef
report_parasitic_annotation

# TIMING VIEW
# One corner a session: with several loaded, every view gets the slow
# clock-to-output. The SDC is read without its driving cell, which the timing
# model would count into every arc.
#
# INPUT TRANSITION
# The model's input constraints are single values, timed at the input slew
# that the session gives. Timed at none, as up to slice-route-7, they held
# only for a sharp edge: the top drove each beat_data bit as one 133 fF net
# to all six slices, 1,130.9 ps of transition reached the far slices' pins,
# and flat timing read -134.8 ps where the top, timed by the view, read
# +53.9 ps (run record top-route-5). With VIEW_INPUT_SLEW (ps), the data
# inputs' setup is timed at that slew and their hold at none, and each data
# input pin of the view carries it as max_transition, so that the top's
# repair, its ECO and sign-off's electrical check hold its nets to it.
set view_slew ""
if {[info exists ::env(VIEW_INPUT_SLEW)] && $::env(VIEW_INPUT_SLEW) ne ""} {
  set view_slew $::env(VIEW_INPUT_SLEW)
  set data_inputs [all_inputs -no_clocks]
  set_input_transition -max $view_slew $data_inputs
  set_input_transition -min 0 $data_inputs
}
report_clock_skew
set view_file $::env(OUT_DIR)/$::env(DESIGN)_$::env(CORNER).lib
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) $view_file
if {$view_slew ne ""} {
  set fh [open $view_file]
  set text [read $fh]
  close $fh
  set limited 0
  foreach port $data_inputs {
    set name [get_full_name $port]
    set pattern "pin(\"$name\") \{\n      direction : input;\n"
    set at [string first $pattern $text]
    if {$at < 0} {
      error "VIEWS no input pin $name in $view_file"
    }
    set end [expr {$at + [string length $pattern]}]
    set text "[string range $text 0 [expr {$end - 1}]]      max_transition : $view_slew;\n[string range $text $end end]"
    incr limited
  }
  set fh [open $view_file w]
  puts -nonewline $fh $text
  close $fh
  puts "VIEWS $limited data input pins timed at $view_slew ps of transition and limited to it"
}

# CLOCK LATENCY
# The mean, earliest and latest late arrival of the rising clk edge at the
# registers' clock pins, counted from the clk pin. The top's tree delays its
# own registers to the mean beyond the slices' clk pins, and the ECO trims
# that delay against the earliest and latest.
set total 0.0
set count 0
set low ""
set high ""
foreach pin [all_registers -rise_clock clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_memory]} continue
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no clk arrival at [get_full_name $pin]"
  }
  set total [expr {$total + $value}]
  incr count
  if {$low eq "" || $value < $low} { set low $value }
  if {$high eq "" || $value > $high} { set high $value }
}
if {$count == 0} {
  error "no register clock pins on clk"
}
set latency [open $::env(OUT_DIR)/$::env(DESIGN)_$::env(CORNER).latency w]
puts $latency [format "%.1f %.1f %.1f" [expr {$total / $count}] $low $high]
close $latency
puts [format "VIEWS clock latency at %s: mean %.1f ps, %.1f to %.1f ps over %d registers" \
  $::env(CORNER) [expr {$total / $count}] $low $high $count]
