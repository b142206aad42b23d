source [file dirname [info script]]/libraries.tcl

read_db $::env(OUT_DIR)/$::env(CTS_INPUT).odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach cell $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells */$cell]
}

# HOLD CELLS
# Hold repair may use the kit's hold buffers HB1xp67 to HB4xp67, which the
# platform's dont-use list bars with every *xp* cell. One of them gives the
# delay of two or three BUFx2 on a short-path input, for less setup on the
# same path at SS (slice-route-6: three BUFx2 hold buffers on the beat-bus
# inputs cost 180 ps at SS, and those inputs missed setup by 8.1 ps).
proc repair_hold {args} {
  set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  unset_dont_use $hold_cells
  set failed [catch {repair_timing -hold {*}$args} message]
  set_dont_use $hold_cells
  if {$failed} { error $message }
}

# The platform's clock wire (51 ohm/um) is far above the M5 that the tree
# runs on, and would make the tree builder over-buffer.
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own, clocked well
# ahead of the flops around them, which costs hundreds of hold buffers. Their
# clock pins come off the net now and join the nearest register leaf after.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![string match $::env(CTS_HELD_MACROS) [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "CTS [llength $macro_clocks] macro clock pins held off the tree"

# CLOCK TREE
# Clock pins may see at most 60 ps of slew at TT, which is about 75 ps at SS.
set_max_transition $::env(CLOCK_SLEW) -clock_path [all_clocks]
# Where the floorplan built a trunk of its own, the tree builder gets only
# the nets below it, or it would buffer the trunk again.
set clock_nets {}
if {[info exists ::env(CTS_CLOCK_NETS)]} {
  set clock_nets [list -clk_nets $::env(CTS_CLOCK_NETS)]
}
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets {*}$clock_nets

# LEAF BUFFERS FOR THE MACROS
# Each macro gets a buffer of its own beside its clock pins, a twin of the
# nearest leaf buffer of the tree that its own clock net grew into and fed
# from the same net, so that the macro sees about the flops' latency behind
# the same clock gate. Hung straight on a leaf net, a macro's clock pin
# loaded that leaf past the clock slew limit (run record slice-route-2).
proc tree_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match *BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$net getName]
    }
    set net [$input getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver ne "" && $flops > 0 && [string match *BUF* [[$driver getMaster] getName]]} {
    lappend leaves [list $driver {*}[$driver getLocation] [tree_root $net]]
  }
}
set macro_buffers {}
foreach macro_clock $macro_clocks {
  lassign $macro_clock iterm old_net
  set inst [$iterm getInst]
  set key [list [$inst getName] $old_net]
  if {![dict exists $macro_buffers $key]} {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf driver leaf_x leaf_y root
      if {$root ne $old_net} continue
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf of $old_net for [$inst getName]"
    }
    set index [dict size $macro_buffers]
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    dict set macro_buffers $key $net
    puts [format "CTS %s beside %s, twin of %s %.1f um away" [$buffer getName] [$inst getName] \
      [$best getName] [expr {double($best_distance) / $dbu}]]
  }
  $iterm connect [dict get $macro_buffers $key]
}
global_connect

# TIMING WITH THE TREE
# Port budgets count from the tree's mean arrival, so the SDC is read again
# once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_max_transition $::env(CLOCK_SLEW) -clock_path [all_clocks]
estimate_parasitics -placement
report_clock_skew

if {[info exists ::env(SLICE_LATENCY_FILE)]} {
  source [file dirname [info script]]/trunk_balance.tcl
}

set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement
estimate_parasitics -placement

# REPAIR
# Hold keeps a margin for the flat timing, where a block's hold reads a few
# ps worse than alone.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
repair_hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
  -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_clock_skew
report_check_types -max_slew -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
  > $::env(OUT_DIR)/4_cts.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(OUT_DIR)/4_cts.hold.rpt
report_design_area

write_db $::env(OUT_DIR)/4_cts.odb
