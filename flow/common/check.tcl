# Flow checks on a placed database: constraints, macros and supplies
# Every failure is listed, and the session ends with an error if there is one.

source flow/common/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Constraints that match nothing
# OpenSTA only warns when a pattern finds no object, so the SDC is read with
# the object queries counting empty answers.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::checked_QUERY {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc constraints/$level.sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::checked_$query ::$query
}
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# Unconstrained endpoints and the rest of check_setup
set setup_report $build/reports/check_setup.txt
file mkdir [file dirname $setup_report]
check_setup -verbose > $setup_report
set file [open $setup_report]
set setup_text [string trim [read $file]]
close $file
if {$setup_text ne ""} {
  lappend failures "check_setup: [lindex [split $setup_text \n] 0] (see $setup_report)"
}

# Macro placement
# Each macro is fixed inside the core, on the site grid, in an orientation of
# its row, with its pins on M4 tracks, and overlaps no other macro.
set core [$block getCoreArea]
set orientations {}
foreach {row orientation items} $macro_rows {
  lappend orientations $orientation
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % round(0.054 * $dbu) != 0} {
    lappend failures "macro $name is off the site grid"
  }
  if {[$inst getOrient] ni $orientations} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($y - round(0.012 * $dbu)) % round(0.048 * $dbu) != 0} {
      lappend failures "macro $name pin [[$iterm getMTerm] getName] is off the M4 tracks"
      break
    }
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

# Supplies
# Every supply pin is on its supply net, and each net passes check_power_grid.
# The cells are legalized in this session alone, so that each sits on its rails.
detailed_placement -max_displacement {30 60}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build/reports/check_power_grid_$net.txt} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# Verdict
set report [open $build/reports/check.txt w]
foreach failure $failures {
  puts $report $failure
  puts "FAIL $failure"
}
close $report
if {[llength $failures]} {
  error "[llength $failures] flow check failures"
}
puts "flow checks passed: constraints, [llength $macros] macros, supplies"
