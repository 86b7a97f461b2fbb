# SLVT share of standard cells, per level and over the whole design
source checks/databases.tcl

set limit_percent 25.0
set copies {ula_top 1 ula_slice 4 ula_encap 1}

# Taps, fillers and decaps carry no logic and stay out of the count, and the
# partitions are blocks at the top.
set failures {}
set complete 1
set design_cells 0
set design_slvt 0
foreach {level count} $copies {
  set block [level_block slvt_share $level]
  if {$block eq ""} {
    lappend failures "no database of $level"
    set complete 0
    continue
  }
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    lappend failures "$level has no standard cells"
    set complete 0
    continue
  }
  set percent [expr {100.0 * $slvt / $cells}]
  puts [format "figure slvt_share_%s_pct %.2f" $level $percent]
  puts [format "slvt_share: %s %d of %d cells SLVT" $level $slvt $cells]
  if {$percent >= $limit_percent} {
    lappend failures [format "%s at %.2f%%" $level $percent]
  }
  incr design_cells [expr {$count * $cells}]
  incr design_slvt [expr {$count * $slvt}]
}

# The whole design counts the slice four times
if {$complete} {
  set percent [expr {100.0 * $design_slvt / $design_cells}]
  puts [format "figure slvt_share_all_pct %.2f" $percent]
  puts [format "slvt_share: all levels %d of %d cells SLVT, the slice counted four times" $design_slvt $design_cells]
  if {$percent >= $limit_percent} {
    lappend failures [format "all levels at %.2f%%" $percent]
  }
}

if {[llength $failures]} {
  puts "slvt_share: FAIL [join $failures {; }] (under $limit_percent%)"
  exit 1
}
puts "slvt_share: PASS every level and all levels under $limit_percent%"
