# Hold-buffer area as a share of standard-cell area, for one level's database
set limit_percent 10.0

# The resizer names each buffer that repair_timing -hold inserts "hold"
# followed by a number. Only such names count, so that a functional cell
# whose name begins with "hold" is never taken for one.
set hold_name {^hold[0-9]+$}

if {![info exists ::env(CHECK_ODB)] || ![file isfile $::env(CHECK_ODB)]} {
  puts "hold_buffers: FAIL missing database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : {(CHECK_ODB unset)}}]"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set level [$block getName]

# Standard cells are the masters of class CORE, so macros, partitions, taps,
# fillers and decaps stay out of the sum.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $hold_name [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area == 0.0} {
  puts "hold_buffers: FAIL $level has no standard cells in $::env(CHECK_ODB)"
  exit 1
}

set dbu [$block getDbUnitsPerMicron]
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_buffers: %s %d hold buffers, %.2f of %.2f um2, %.2f%% (%s)" $level $hold_count \
  [expr {$hold_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] $share $::env(CHECK_ODB)]
if {[regexp {/[23]_[^/]*\.odb$} $::env(CHECK_ODB)]} {
  puts "hold_buffers: note: $::env(CHECK_ODB) is from before the clock tree, so hold repair has not run on it yet"
}
if {$share >= $limit_percent} {
  puts "hold_buffers: FAIL $level over the specification's $limit_percent%"
  exit 1
}
puts "hold_buffers: PASS $level under $limit_percent%"
