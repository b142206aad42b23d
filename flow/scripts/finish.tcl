source [file dirname [info script]]/libraries.tcl

# FINISH_IN names the routed database, by default the second ECO round's; the
# top's goes through its route repair first.
set finish_in [expr {[info exists ::env(FINISH_IN)] ? $::env(FINISH_IN) : "5_4_eco"}]
read_db $::env(OUT_DIR)/$finish_in.odb

# FINAL VIEWS
write_db $::env(OUT_DIR)/final.odb
write_def $::env(OUT_DIR)/final.def
write_verilog $::env(OUT_DIR)/final.v
write_verilog -include_pwr_gnd $::env(OUT_DIR)/final_pg.v
if {[info exists ::env(WRITE_ABSTRACT)] && $::env(WRITE_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$::env(DESIGN).lef
}

# COUNTS
set cells 0
set slvt 0
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL $name]} {
    incr slvt
  }
}
puts [format "FINAL cells %d, cell area %.1f um2, SLVT %.1f%%" $cells $area [expr {100.0 * $slvt / $cells}]]
