source [file dirname [info script]]/libraries.tcl

set database $::env(CHECK_DB)
if {![file exists $database]} {
  error "CHECK no database at $database"
}
read_db $database
source $::env(SET_RC_TCL)

set failures {}

# CONSTRAINTS
# A name in the SDC that matches nothing is only a warning in the timer, so
# its messages are caught and any warning fails the check.
with_output_to_variable sdc_messages {
  read_sdc $::env(SDC_FILE)
}
foreach line [split $sdc_messages "\n"] {
  if {[string match "*WARNING STA-*" $line] || [string match "*ERROR*" $line]} {
    lappend failures "sdc: [string trim $line]"
  }
}

with_output_to_variable setup_messages {
  check_setup -verbose
}
foreach line [split $setup_messages "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: [string trim $line]"
  }
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins are on no net"
}

# Before legalization cells are off their rows, so the grid is checked on its
# own there, and with every cell once the placement is legal.
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
set grid_mode [expr {$legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_mode} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# PLACEMENT
if {$legal && [catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "CHECK FAIL $failure"
  }
  error "CHECK [llength $failures] failures on $database"
}
puts "CHECK PASS setup, macros and supplies on $database"
