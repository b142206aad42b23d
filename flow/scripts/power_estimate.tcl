# TYPICAL VIEWS
# The estimate is made at TT, the corner of the macros' only view, so the
# libraries that the flow reads at SS are swapped for their TT files.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
  read_liberty [string map {_SS_ _TT_} $lib]
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

set database $::env(POWER_DB)
if {![file exists $database]} {
  error "POWER no database at $database"
}
read_db $database
source $::env(SET_RC_TCL)
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# VIRUS ACTIVITY
# Every slice gathers and updates each cycle with samples swinging between
# extremes, so inputs toggle every cycle and logic at half that rate.
set_power_activity -input -activity 1.0
set_power_activity -global -activity $::env(POWER_ACTIVITY)
with_output_to_variable power_report {
  report_power
}
puts $power_report

# SUMMARY
# The macros' Liberty power is kept where it exceeds the specification's
# figures for IR (3.0 mW a grid bank, 1.8 mW a window bank).
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total_w
regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> macro_w
set grid_banks [llength [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]]
set window_banks [llength [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]]
set floor_mw [expr {3.0 * $grid_banks + 1.8 * $window_banks}]
set macros_mw [expr {max($macro_w * 1000.0, $floor_mw)}]
set total_mw [expr {($total_w - $macro_w) * 1000.0 + $macros_mw}]
set block [ord::get_db_block]
set core [$block getCoreArea]
set area_mm2 [expr {[$core dx] * [$core dy] / 1e6 / double([$block getDbUnitsPerMicron])**2}]
puts [format "POWER total %.1f mW, of which macros %.1f mW (Liberty %.1f, floor %.1f)" $total_mw $macros_mw [expr {$macro_w * 1000.0}] $floor_mw]
puts [format "POWER core %.4f mm2, density %.2f W/mm2" $area_mm2 [expr {$total_mw / 1000.0 / $area_mm2}]]
