# MODE
# SIGNOFF_MODE selects func or shift. Times are in ps and capacitances in fF.
# The flow reads it with no mode, which times the function clock with scan
# and test mode free, so that repair also sees the shift paths for hold.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [dict get {flow 1000 func 1000 shift 10000} $mode]
set tck_period 20000

# CLOCKS
create_clock -name clk -period $period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks {clk tck}]
set_clock_uncertainty -hold 8 [get_clocks {clk tck}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The slice's timing views are written by write_timing_model from a session
# with the slice's own derates, so their delay arcs (clock to output) hold
# late-derated delays: at FF the view gives 214.4 ps from clk to
# read_data[38], where flat timing reads 194.6 ps early, 204.8 ps without
# derates (top-route-7 on slice-route-8). Derated again at the top by 0.95
# early, the view's hold was 10% optimistic against flat timing, so the
# views' arcs take 0.95 / 1.05 early, which gives them the same early derate
# as the slice's own cells. Late they keep the top's 1.05, which counts the
# derate twice (5% pessimistic at SS): sign-off's sdc check wants a late
# derate of at least 5% on every cell, the views included (it failed a late
# 1.0 on the views). Their setup and hold checks are not derated.
set slice_views [get_lib_cells -quiet */rga_slice]
if {[llength $slice_views]} {
  set_timing_derate -early [expr {0.95 / 1.05}] -cell_delay $slice_views
}

# The macros have only a typical view. They are seen only when the slices are
# read flat, so the derate is set where they are present.
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_128x64}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# MODES
# Function mode holds scan_en at 0. Shift mode leaves it free, so that its
# change between shift and capture, to the top's scan flops and the slices'
# scan_en pins, is timed at the shift period against the test pins' budget
# below.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# test_mode is static in each mode: off in function mode, on in shift mode.
if {$mode ne "flow"} {
  set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports test_mode]
}

# DRIVERS AND LOADS
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT REFERENCE
# The port delays count from the clock pin of the top's register whose
# arrival is nearest the mean over the top's registers (at_mean_arrival).
# With the slices linked flat, that mean would take in the slices' registers
# too: at FF it fell 78 ps before the top's ingress registers, and flat timing
# read hold misses on s_axis_tdata that the top's sign-off, with the same
# SDC, did not (run record top-route-7). A flat session therefore names the
# top sign-off's own reference pin for a clock in PORT_REFERENCE_<clock>,
# so that both sessions time the ports against the same register.
source /opt/signoff/sdc.tcl
proc port_reference {clock} {
  set name PORT_REFERENCE_$clock
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set pin [get_pins -quiet $::env($name)]
    if {[llength $pin] != 1} {
      error "$name names no single pin: $::env($name)"
    }
    return [list -clock $clock -reference_pin $pin]
  }
  return [at_mean_arrival $clock]
}
set clk_edge [port_reference clk]
set tck_edge [port_reference tck]

# Every port takes 40% of its clock in shift mode.
set shift_budget [expr {0.4 * $period}]

# INGRESS STREAM
set ingress [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$clk_edge -max [expr {$mode ne "shift" ? 400 : $shift_budget}] $ingress
set_input_delay {*}$clk_edge -min 0 $ingress
set_output_delay {*}$clk_edge -max [expr {$mode ne "shift" ? 450 : $shift_budget}] [get_ports s_axis_tready]
set_output_delay {*}$clk_edge -min 0 [get_ports s_axis_tready]

# READOUT STREAM
set readout [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$clk_edge -max [expr {$mode ne "shift" ? 500 : $shift_budget}] $readout
set_output_delay {*}$clk_edge -min 0 $readout
set_input_delay {*}$clk_edge -max [expr {$mode ne "shift" ? 450 : $shift_budget}] [get_ports m_axis_tready]
set_input_delay {*}$clk_edge -min 0 [get_ports m_axis_tready]

# JTAG
# tdo is launched on the falling edge of tck, so its path inside the block has
# half a period less than the others.
set jtag_budget [expr {0.4 * $tck_period}]
set_input_delay {*}$tck_edge -max $jtag_budget [get_ports {tms tdi}]
set_input_delay {*}$tck_edge -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_edge -max $jtag_budget [get_ports tdo]
set_output_delay {*}$tck_edge -min 0 [get_ports tdo]

# SCAN
set test_budget [expr {0.4 * $period}]
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$clk_edge -max $test_budget $scan_inputs
set_input_delay {*}$clk_edge -min 0 $scan_inputs
set_output_delay {*}$clk_edge -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {scan_out[*]}]

# Function mode holds scan_en at 0, so no scan flop selects its scan input and
# scan_out carries no data that is sampled. The slices' chains reach the west
# edge across half the die, which a 1 ns cycle can't cover, so their setup is
# timed in shift mode alone. Hold stays checked in both modes. A timing view
# keeps the setup of scan_in, since write_timing_model drops the setup arc of
# an input whose setup is false-pathed and the next level times shift mode
# from the view.
if {$mode ne "shift"} {
  if {![info exists ::env(TIMING_VIEW)]} {
    set_false_path -setup -from [get_ports {scan_in[*]}]
  }
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# The flow times both modes in one, where scan_en and test_mode are free.
# scan_en changes only between shift and capture at the shift clock, and
# test_mode only between tests, so the flow drops their setup at the
# function clock and keeps their hold. A timing view keeps the setup arc of
# scan_en, which the next level times in shift mode.
if {$mode eq "flow"} {
  set static_inputs [get_ports {scan_en test_mode}]
  if {[info exists ::env(TIMING_VIEW)]} {
    set static_inputs [get_ports test_mode]
  }
  set_false_path -setup -from $static_inputs
}

# RESETS
# rst_n and trst_n are asynchronous to both clocks. rst_n enters through the
# two-flop reset synchronizer and in test mode straight to the reset logic;
# trst_n clears the TAP. Each is bounded by one core clock period from the pin,
# and has no hold check, because no clock edge relates it to the registers.
# The zero input delays only start the bounded paths, at the clock's source
# and not at its mean arrival, which would count the tree into the bound.
set resets [get_ports {rst_n trst_n}]
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock tck 0 [get_ports trst_n]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# TAP CROSSINGS
# The MBIST run level and the STATUS request pass two-flop synchronizers into
# clk, and done and ready pass them into tck. The fail bits and the counter
# snapshot are loaded as done or ready rises and cleared only once the TAP's
# own run level or request has fallen, and the TAP reads them only while that
# level and the synchronized done or ready are both high, so they are static
# whenever they are read. No clock relation holds between tck and clk, so each
# crossing keeps a one-period wire bound and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
