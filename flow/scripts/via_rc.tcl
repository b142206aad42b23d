# VIA RESISTANCE
# The kit's technology LEF gives the cut layers no resistance, so extraction
# would count every via as a short: a clock leaf climbing to M5 and back then
# reads tens of picoseconds early. The platform's RC file gives each cut
# layer's resistance (set_layer_rc -via, in kilohms); extraction reads it
# from the technology in ohms. Sourced ahead of every extract_parasitics.
set via_rc_file [open $::env(SET_RC_TCL)]
set via_rc_count 0
foreach line [split [read $via_rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via_layer via_kohm]} {
    set layer [[ord::get_db_tech] findLayer $via_layer]
    if {$layer eq "NULL"} {
      error "via layer $via_layer from $::env(SET_RC_TCL) not in the technology"
    }
    $layer setResistance [expr {$via_kohm * 1000.0}]
    incr via_rc_count
  }
}
close $via_rc_file
if {$via_rc_count == 0} {
  error "no via resistance found in $::env(SET_RC_TCL)"
}
puts "VIA RC $via_rc_count cut layers given their resistance"
