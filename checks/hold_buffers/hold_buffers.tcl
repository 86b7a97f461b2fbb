# Hold-buffer area as a share of standard-cell area, per partition and top
source checks/databases.tcl

set limit_percent 10.0

# repair_timing -hold names each buffer it inserts "hold" and a number,
# whichever cell it takes: HB*xp67 in this flow, and BUF cells where those
# fit better. The HB cells are open to hold repair alone, so one of them
# under any other name is counted too. A functional cell whose name only
# begins with "hold" is never taken for one.
set hold_name {^hold[0-9]+$}
set hold_master {^HB[0-9]+xp67_ASAP7_75t_}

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
  set masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $hold_name [$inst getName]] || [regexp $hold_master [$master getName]]} {
      set hold_area [expr {$hold_area + $area}]
      dict incr masters [$master getName]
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
  set kinds [join [lmap {name count} $masters {string cat "$count $name"}] ", "]
  puts [format "hold_buffers: %s %.2f of %.2f um2 of cells in hold buffers: %s" $level \
    [expr {$hold_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] [expr {$kinds eq "" ? "none" : $kinds}]]
  if {$percent >= $limit_percent} {
    lappend failures [format "%s at %.2f%%" $level $percent]
  }
}

if {[llength $failures]} {
  puts "hold_buffers: FAIL [join $failures {; }] (under $limit_percent% of cell area)"
  exit 1
}
puts "hold_buffers: PASS every partition and the top under $limit_percent% of cell area"
