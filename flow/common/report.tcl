# Stage figures: timing, cells, Vt share and utilization

set report_file [file rootname $::env(STAGE_OUTPUT)].txt
file mkdir [file dirname $report_file]

# Cells by kind
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {logic 0 taps 0 slvt 0 flops 0 macros 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    dict incr counts taps
    continue
  }
  dict incr counts logic
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    dict incr counts slvt
  }
  if {[string match SDF* [$master getName]]} {
    dict incr counts flops
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set figures [dict create \
  wns_ns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] \
  tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] \
  cells [dict get $counts logic] \
  flops [dict get $counts flops] \
  slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts logic])}]] \
  area_um2 [format %.1f $cell_area] \
  core_um [format "%.3f x %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]] \
  utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]]

set out [open $report_file w]
dict for {key value} $figures {
  puts $out [format "%-16s %s" $key $value]
  puts [format "figure %-16s %s" $key $value]
}
close $out
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pin net} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
