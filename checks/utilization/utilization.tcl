# Partition utilization on the final databases
source checks/databases.tcl

# The floorplan check holds the placed partitions to the same 3 points
set target_percent 56.0
set tolerance_points 3.0

set failures 0
foreach level {ula_slice ula_encap} {
  set block [level_block utilization $level]
  if {$block eq ""} {
    incr failures
    continue
  }

  # Cells, taps and macros over the core, without fillers and decaps
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  if {$core_area <= 0} {
    puts "utilization: FAIL $level has no core area"
    incr failures
    continue
  }
  set dbu [$block getDbUnitsPerMicron]
  set percent [expr {100.0 * $area / $core_area}]
  puts [format "figure utilization_%s_pct %.2f" $level $percent]
  puts [format "utilization: %s %.1f of %.1f um2" $level [expr {$area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
  if {abs($percent - $target_percent) > $tolerance_points} {
    puts [format "utilization: FAIL %s at %.2f%%, not within %g points of the specification's %g%%" \
      $level $percent $tolerance_points $target_percent]
    incr failures
  } else {
    puts [format "utilization: PASS %s at %.2f%%, within %g points of %g%%" $level $percent $tolerance_points $target_percent]
  }
}
exit [expr {$failures > 0}]
