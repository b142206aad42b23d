source [file dirname [info script]]/libraries.tcl

# THRESHOLD SWAP ON THE ROUTED TOP
# The last setup misses of the top were on the beat bus, after the second ECO
# round and the route repair: beat_data[447] to slice 5 at -8.13 ps, where
# that round's repair had estimated +30.0 ps before its route (top-route-9).
# Each hop of that path is a placement buffer driving about 100 um of wire;
# another ECO round re-routes thousands of nets and moves the figures again.
# The kit's LVT, RVT and SLVT cells of one name have the same outline and
# the same pins (their LEFs differ in the threshold layers of the
# obstructions alone), so a cell changed to its SLVT twin keeps every wire,
# and the stage's parasitics stay valid.
#
# For each path under VT_SETUP_MARGIN (ps) at SS, worst first, every
# combinational cell on it with an SLVT twin becomes that twin, and the
# design is timed again. A swap that takes the design's worst hold slack,
# at either corner, below the lower of its value before the stage and
# VT_HOLD_MARGIN (ps) is undone and its cells are left alone. Registers,
# clock cells, macros and slices are never changed. At most VT_MAX_CELLS
# cells change. The stage fails if a swap leaves the placement illegal or
# no path report can be read.
set vt_in $::env(VT_IN)
set vt_out $::env(VT_OUT)
set setup_margin $::env(VT_SETUP_MARGIN)
set hold_margin $::env(VT_HOLD_MARGIN)
set max_cells $::env(VT_MAX_CELLS)

read_db $::env(OUT_DIR)/$vt_in.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/via_rc.tcl
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(OUT_DIR)/$vt_in.spef
}
puts "VT before $vt_in"
report_worst_slack -max
report_worst_slack -min
report_tns

proc vt_setup_wns {} { return [sta::time_sta_ui [sta::worst_slack_cmd max]] }
proc vt_hold_wns {} { return [sta::time_sta_ui [sta::worst_slack_cmd min]] }

# The SLVT twin of a master, or "" if there is none or the flow bars it.
proc vt_twin {master_name} {
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master_name -> base]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_SL
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

# The combinational cells that drive a net of the path.
proc vt_path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} {
      error "VT no instance [get_full_name $cell] in the database"
    }
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    lappend cells $inst
  }
  return $cells
}

set hold_before [vt_hold_wns]
set hold_floor [expr {min($hold_before, $hold_margin)}]
set setup_before [vt_setup_wns]
puts [format "VT setup %.2f ps, hold %.2f ps before; hold kept at %.2f ps or better" \
  $setup_before $hold_before $hold_floor]
set swapped 0
set refused {}
set done {}
set batches 0
while {$swapped < $max_cells} {
  set ends [find_timing_paths -path_delay max -group_path_count 50 \
    -slack_max $setup_margin -sort_by_slack]
  set batch {}
  foreach path_end $ends {
    foreach inst [vt_path_cells $path_end] {
      set name [$inst getName]
      if {[dict exists $refused $name] || [dict exists $done $name]} continue
      set master_name [[$inst getMaster] getName]
      set twin [vt_twin $master_name]
      if {$twin eq ""} continue
      lappend batch [list $name $master_name $twin]
    }
    if {[llength $batch] > 0} {
      set batch_path [get_full_name [get_property $path_end endpoint]]
      set batch_slack [get_property $path_end slack]
      break
    }
  }
  if {[llength $batch] == 0} {
    break
  }
  incr batches
  foreach swap $batch {
    lassign $swap name from to
    replace_cell $name $to
  }
  set hold_now [vt_hold_wns]
  set setup_now [vt_setup_wns]
  if {$hold_now < $hold_floor} {
    foreach swap $batch {
      lassign $swap name from to
      replace_cell $name $from
      dict set refused $name 1
    }
    puts [format "VT batch %d at %s (%s ps): %d cells undone, hold would read %.2f ps" \
      $batches $batch_path $batch_slack [llength $batch] $hold_now]
    continue
  }
  foreach swap $batch {
    lassign $swap name from to
    dict set done $name $to
    puts "VT $name $from -> $to"
  }
  incr swapped [llength $batch]
  puts [format "VT batch %d at %s (%s ps): %d cells, setup %.2f ps, hold %.2f ps" \
    $batches $batch_path $batch_slack [llength $batch] $setup_now $hold_now]
}
puts [format "VT %d cells changed to SLVT in %d batches, %d refused; setup %.2f ps, hold %.2f ps" \
  $swapped $batches [dict size $refused] [vt_setup_wns] [vt_hold_wns]]

set_placement_padding -global -left 0 -right 0
check_placement -verbose
write_db $::env(OUT_DIR)/$vt_out.odb

puts "VT after $vt_out"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
  > $::env(OUT_DIR)/$vt_out.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(OUT_DIR)/$vt_out.hold.rpt
