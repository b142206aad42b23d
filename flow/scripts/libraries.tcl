# TECHNOLOGY AND CELLS
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lef [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}] {
  read_lef $lef
}

# TIMING VIEWS
# Stages that repair hold load the fast corner beside the slow one. The
# memories have one typical view, which serves both.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
proc block_libs {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : {}}]
}
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS) [block_libs BLOCK_LIBS]] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIBS) [block_libs FAST_BLOCK_LIBS]] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS) [block_libs BLOCK_LIBS]] {
    read_liberty $lib
  }
}

set_thread_count $::env(THREADS)
