source [file dirname [info script]]/libraries.tcl

read_db $::env(OUT_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)

# TIMING VIEW
# One corner a session: with several loaded, every view gets the slow
# clock-to-output. The SDC is read without its driving cell, which the timing
# model would count into every arc.
report_clock_skew
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) \
  $::env(OUT_DIR)/$::env(DESIGN)_$::env(CORNER).lib

# PARASITICS
# The kit has one set of extraction rules, so every corner's SPEF is the same.
write_spef $::env(OUT_DIR)/$::env(DESIGN)_$::env(CORNER).spef
