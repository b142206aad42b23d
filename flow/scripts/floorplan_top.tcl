source [file dirname [info script]]/libraries.tcl

read_verilog $::env(OUT_DIR)/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# Two rows of slices either side of the spine, the west strip for the top's
# own logic, and narrow channels between slices and to the die edge. The
# slice count comes from the netlist and the slice's size from its placed
# abstract.
set slice [$db findMaster rga_slice]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rga_slice"} {
    regexp {g_slice\\?\[(\d+)} [$inst getName] -> index
    lappend slices [list $index [$inst getName]]
  }
}
set slice_count [llength $slices]
if {$slice_count < 6 || $slice_count > 8 || $slice_count % 2 != 0} {
  error "$slice_count slices found, 6 or 8 expected"
}
set columns [expr {$slice_count / 2}]

set west $::env(WEST_STRIP)
set spine $::env(SPINE)
set channel $::env(CHANNEL)
set edge $::env(EDGE_CHANNEL)

set die_width [expr {$west + $columns * $slice_width + ($columns - 1) * $channel + $edge}]
set die_height [expr {2 * $edge + 2 * $slice_height + $spine}]
set die_width [expr {ceil($die_width / 1.08) * 1.08}]
set die_height [expr {ceil($die_height / 1.08) * 1.08}]
set margin $::env(CORE_MARGIN)
puts [format "FLOORPLAN die %.2f x %.2f um (%.2f:1), %d slices of %.2f x %.2f um in two rows" \
  $die_width $die_height [expr {$die_width / $die_height}] $slice_count $slice_width $slice_height]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(TRACKS_TCL)

# SLICES
# The lower half of the slice indices forms the north row in R0 and the upper
# half the south row in MX, so that every slice's ports face the spine
# between the rows.
set north_y [expr {$die_height - $edge - $slice_height}]
foreach entry [lsort -integer -index 0 $slices] {
  lassign $entry index name
  set column [expr {$index % $columns}]
  set x [expr {$west + $column * ($slice_width + $channel)}]
  if {$index < $columns} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $edge] -orientation MX
  }
  [$block findInst $name] setPlacementStatus FIRM
}

# KEEP-OUTS
# The channels carry scan and BIST status and no cells, so each slice is
# covered by a blockage that reaches halfway into its channels.
set halo [expr {round($::env(SLICE_HALO) * $dbu)}]
foreach entry $slices {
  set box [[$block findInst [lindex $entry 1]] getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# PINS
# Both streams, JTAG, reset and scan enter on the west edge beside the west
# strip. The clock enters at the southwest corner, next to the clock
# generator.
set corner $::env(CLOCK_PIN_OFFSET)
set_io_pin_constraint -pin_names clk -region [format "bottom:%.3f-%.3f" $corner [expr {$corner + 1.0}]]
set west_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name ni {clk VDD VSS}} {
    lappend west_pins $name
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 3 -min_distance 0.096

# TAPS
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(SLICE_HALO) -halo_width_y $::env(SLICE_HALO)

# POWER GRID
# The top's cells get followpins and M5 and M6 straps. M7 straps cross the
# whole die and join the slices' M6 power pins. pdngen's M6 to M7 vias stand
# closer than the deck allows, so the cut pitch is set. Power pins are the M9
# straps.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

source [file dirname [info script]]/clock_trunk.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $::env(PDN_M7_PITCH) -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(M6_M7_CUT_PITCH)

# BUMP STRAPS
# M8 and M9 form a dense mesh of alternating VDD and VSS straps, so that a
# bump of either rail lands on straps of its own net wherever it stands on the
# lattice. M9's vias from M8 need a wider cut pitch than pdngen's default.
add_pdn_stripe -grid core -layer M8 -width $::env(BUMP_STRAP_WIDTH) -pitch $::env(BUMP_STRAP_PITCH) \
  -spacing [expr {$::env(BUMP_STRAP_PITCH) / 2.0 - $::env(BUMP_STRAP_WIDTH)}] -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $::env(BUMP_STRAP_WIDTH) -pitch $::env(BUMP_STRAP_PITCH) \
  -spacing [expr {$::env(BUMP_STRAP_PITCH) / 2.0 - $::env(BUMP_STRAP_WIDTH)}] -offset 1.0
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(M8_M9_CUT_PITCH)

# The core grid's straps stop at this halo, which is narrower than the rows'
# keep-out: at the rows' own 2 um, the top rail of the spine's last row lay
# in the halo, lost its vias, and dropped 11.75% (run record top-route-1).
define_pdn_grid -name slices -voltage_domains CORE -macro -cells rga_slice \
  -halo [lrepeat 4 $::env(PDN_SLICE_HALO)]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $::env(M6_M7_CUT_PITCH)

pdngen
global_connect

write_db $::env(OUT_DIR)/2_floorplan.odb
