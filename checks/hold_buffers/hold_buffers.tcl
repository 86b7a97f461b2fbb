# Hold-buffer area as a share of standard-cell area, per partition and top
source checks/databases.tcl

set limit_percent 10.0

# Hold buffers by the name that the flow gives them
# repair_timing -hold names its buffers hold<n>, on HB*xp67 or BUF cells.
# The partitions' global route puts an HB1xp67 or a BUFx2 named hold_eco_<n>
# in front of each pin that repair leaves short. A later repair or threshold
# swap may change the master, so the name decides, whatever the cell.
set hold_kinds {
  repair {^hold[0-9]+$}
  pin    {^hold_eco_[0-9]+$}
}

# The HB cells are open to hold repair alone. One under another name comes
# from an insertion that this check does not know, and that insertion may
# also have placed BUF cells that it would not count, so the level fails.
set hold_master {^HB[0-9]+xp67_ASAP7_75t_}

proc hold_kind {name} {
  foreach {kind pattern} $::hold_kinds {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return ""
}

set failures {}
foreach level {ula_slice ula_encap ula_top} {
  set block [level_block hold_buffers $level]
  if {$block eq ""} {
    lappend failures "no database of $level"
    continue
  }

  # Standard cells, without macros, partitions, taps, fillers and decaps
  set cell_area 0.0
  set hold_area 0.0
  set counts [dict create]
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    set kind [hold_kind [$inst getName]]
    if {$kind eq "" && [regexp $hold_master [$master getName]]} {
      set kind unknown
      lappend unknown [$inst getName]
    }
    if {$kind ne ""} {
      set hold_area [expr {$hold_area + $area}]
      dict incr counts "$kind [$master getName]"
    }
  }
  if {$cell_area == 0.0} {
    lappend failures "$level has no standard cells"
    continue
  }

  set dbu [$block getDbUnitsPerMicron]
  set percent [expr {100.0 * $hold_area / $cell_area}]
  puts [format "figure hold_buffers_%s_pct %.2f" $level $percent]
  puts [format "figure hold_buffers_%s_um2 %.2f" $level [expr {$hold_area / $dbu / $dbu}]]
  puts [format "hold_buffers: %s %.2f of %.2f um2 of cells in hold buffers" $level \
    [expr {$hold_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}]]

  # Count by kind and master
  foreach kind {repair pin unknown} {
    set total 0
    set masters {}
    foreach key [lsort [dict keys $counts "$kind *"]] {
      set count [dict get $counts $key]
      incr total $count
      lappend masters "$count [lindex $key 1]"
    }
    puts [format "hold_buffers: %s %-7s %5d%s" $level $kind $total \
      [expr {$total ? " ([join $masters {, }])" : ""}]]
  }

  if {[llength $unknown]} {
    lappend failures [format "%s has %d HB cells under names of no known hold insertion (%s)" $level \
      [llength $unknown] [join [lrange [lsort -dictionary $unknown] 0 4] ", "]]
  }
  if {$percent >= $limit_percent} {
    lappend failures [format "%s at %.2f%%, not under %.1f%%" $level $percent $limit_percent]
  }
}

if {[llength $failures]} {
  puts "hold_buffers: FAIL [join $failures {; }]"
  exit 1
}
puts "hold_buffers: PASS every partition and the top under $limit_percent% of cell area"
