source [file dirname [info script]]/../flow/scripts/clock_tree_paths.tcl

set corner $::env(CORNER)
set model $::env(MODEL)
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
if {$mode ni {func shift}} {
  error "PATHS unknown mode $mode"
}

# BLOCK
# The block as its timing view of the corner, or flat: its netlist with the
# slice's, each with its SPEF.
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
if {$model ne "flat"} {
  read_liberty $::env(VIEW_LIB)
} else {
  read_verilog $::env(TOP_NETLIST)
  read_verilog $::env(SLICE_NETLIST)
}
read_verilog $::env(WRAPPER)
link_design [file rootname [file tail $::env(WRAPPER)]]
set_cmd_units -time ps -capacitance fF
if {$model eq "flat"} {
  read_spef -path u_block $::env(TOP_SPEF)
  set slices [get_cells -hierarchical -filter "ref_name == rga_slice"]
  if {[llength $slices] == 0} {
    error "PATHS no slice copies linked in u_block"
  }
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }

  # OpenSTA keys a net's parasitics to its driver, which for an input port of
  # the block is the SoC's register outside, so the SPEF of those nets is not
  # annotated and the register would see the pins alone. Their wire goes on as
  # a lumped load, as the view holds it in the pin's capacitance.
  if {[exec grep -m 1 -F "*C_UNIT" $::env(TOP_SPEF)] ne "*C_UNIT 1 PF"} {
    error "PATHS $::env(TOP_SPEF) is not in pF"
  }
  set driven {s_axis_tvalid tdi}
  if {$mode eq "shift"} {
    set driven scan_en
    for {set bit 0} {$bit < 28} {incr bit} {
      lappend driven scan_in\[$bit\]
    }
  }
  foreach port $driven {
    # The SPEF may escape a bus bit's brackets.
    set name [string map {\[ {\\?\[} \] {\\?\]}} $port]
    set entry [exec grep -m 1 -E "^\\*\[0-9\]+ $name\$" $::env(TOP_SPEF)]
    set wire [exec grep -m 1 -F "*D_NET [lindex $entry 0] " $::env(TOP_SPEF)]
    if {[llength $wire] != 3 || ![string is double -strict [lindex $wire 2]]} {
      error "PATHS no wire capacitance of $port in $::env(TOP_SPEF)"
    }
    set_load [expr {[lindex $wire 2] * 1000.0}] [get_nets $port]
  }
}

# SOC CLOCKS
# The SoC's registers are clocked as an integrator would balance them to the
# block: their clock arrives midway between the min and max clock tree path
# that the view gives for the rising edge of the block's clock pin at a
# sharp edge. The view
# and the flat block take the same arrival, from the view. With ideal clocks
# (model ideal) every register is clocked at the edge, and OpenSTA takes the
# view's clock tree paths off its arcs.
set channel [open $::env(VIEW_LIB)]
set groups [clock_tree_groups [read $channel]]
close $channel
set insertion {}
foreach group $groups {
  if {[dict get $group sense] ne "positive_unate"} continue
  dict set insertion [dict get $group pin] [dict get $group bound] [lindex [dict get $group rise] 0]
}
foreach pin {clk tck} {
  if {![dict exists $insertion $pin min] || ![dict exists $insertion $pin max]} {
    error "PATHS no rising clock tree path of $pin in $::env(VIEW_LIB)"
  }
  dict set insertion $pin mid [expr {([dict get $insertion $pin min] + [dict get $insertion $pin max]) / 2}]
}

# Scan shift runs clk at 100 MHz.
set period [dict get {func 1000 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
create_clock -name soc_clk -period $period [get_ports soc_clk]
create_clock -name tck -period 20000 [get_ports tck]
create_clock -name soc_tck -period 20000 [get_ports soc_tck]
if {$model ne "ideal"} {
  set_clock_latency -source [dict get $insertion clk mid] [get_clocks soc_clk]
  set_clock_latency -source [dict get $insertion tck mid] [get_clocks soc_tck]
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The block's own SDC derates every cell and net by 0.95 early and 1.05
# late, and the SoC does the same to the view, which holds nominal delays.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift mode holds test_mode at 1 and leaves scan_en free, as the block's SDC
# does, and the SoC's registers drive scan_en and every scan_in bit.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set ports {ingress s_axis_tvalid readout m_axis_tvalid jtag_in tdi jtag_out tdo}
} else {
  set_case_analysis 1 [get_ports test_mode]
  set ports {scan_en scan_en}
  for {set bit 0} {$bit < 28} {incr bit} {
    lappend ports scan_in scan_in\[$bit\]
  }
}
set_load 10 [all_outputs]

# PATHS
set channel [open $::env(PATHS_OUT) w]
puts $channel [format "# %s %s %s: SoC clock arrival %.1f ps (clk), %.1f ps (tck)" $model $mode $corner \
  [dict get $insertion clk mid] [dict get $insertion tck mid]]
foreach {label pin} $ports {
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -through [get_pins u_block/$pin] -path_delay $side]
    if {[llength $paths] != 1} {
      error "PATHS no $check path through u_block/$pin"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "PATHS $check path through u_block/$pin has no slack"
    }
    set line [format "%s %s %s %.2f %s %s" $label $pin $check $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $channel $line
    puts "PATHS $model $corner $line"
  }
}
close $channel
