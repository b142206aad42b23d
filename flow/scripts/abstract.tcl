source [file dirname [info script]]/libraries.tcl

read_db $::env(OUT_DIR)/3_4_dpl.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# VIEWS
# One corner a session: with several loaded, every view gets the slow
# clock-to-output. The SDC is read without its driving cell, which the timing
# model would count into every arc.
write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/rga_slice.lef
write_timing_model -library_name rga_slice_$::env(CORNER) $::env(OUT_DIR)/rga_slice_$::env(CORNER).lib
