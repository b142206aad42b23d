yosys -import

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)

# LIBRARIES
# Standard cells and macros are read as black boxes, so that the RTL can
# instantiate clock gates and memories by their library names.
foreach lib $::env(LIB_FILES) {
  read_liberty -lib -overwrite $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib -overwrite $lib
}

# READ
# At the top the slice is a hardened block. It is elaborated alone first and
# emptied, and the top's read then finds it as a black box.
foreach block $::env(BLACK_BOXES) {
  read_slang {*}$::env(RTL_FILES) --top $block
  blackbox $block
}
set top_files {}
foreach file $::env(RTL_FILES) {
  if {[file rootname [file tail $file]] ni $::env(BLACK_BOXES)} {
    lappend top_files $file
  }
}
read_slang {*}$top_files --top $design
hierarchy -check -top $design

# GENERIC SYNTHESIS
# Carry chains map to a Kogge-Stone prefix tree, because the stock ripple
# carry is far too slow for the 32-bit datapath at 1 GHz.
set synth_args $::env(SYNTH_ARGS)
foreach map $::env(SYNTH_EXTRA_MAPS) {
  lappend synth_args -extra-map $map
}
synth -flatten -top $design -run :fine {*}$synth_args
synth -top $design -run fine:check {*}$synth_args
opt -purge

# FLOPS
# Flops take the names of the registers they drive.
yosys rename -wire -suffix _reg {t:$_*DFF*}
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$dont_use
opt

# LOGIC MAPPING
setundef -zero
set liberty {}
foreach lib $::env(LIB_FILES) {
  lappend liberty -liberty $lib
}
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints
abc -D $::env(ABC_PERIOD_PS) {*}$liberty {*}$dont_use -constr $out_dir/abc.constr

# NETLIST CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
opt_clean -purge

# REPORTS
tee -o $out_dir/synth_check.txt check -assert -mapped
foreach lib $::env(MACRO_LIBS) {
  lappend liberty -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$liberty

set cells [tee -q -s result.string select -count $design/t:*_ASAP7_75t_*]
set slvt [tee -q -s result.string select -count $design/t:*_ASAP7_75t_SL]
set flops [tee -q -s result.string select -count $design/t:DFF*]
regexp {(\d+)} $cells -> cells
regexp {(\d+)} $slvt -> slvt
regexp {(\d+)} $flops -> flops
set summary [open $out_dir/synth_cells.txt w]
puts $summary "design $design"
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "slvt $slvt"
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
close $summary
puts [format "CELLS %s: %d standard cells, %d flops, SLVT %.1f%%" \
  $design $cells $flops [expr {100.0 * $slvt / max($cells, 1)}]]

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
