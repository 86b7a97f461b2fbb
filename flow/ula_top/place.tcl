# Placement of the top's own logic, with scan, repair and placed timing
source $::env(TOP_FLOW)/settings.tcl
read_db $::env(TOP_RESULTS)/2_4_pdn.odb
source $::env(TOP_FLOW)/libraries.tcl
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-$::top(signal_top_layer)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

# Scan flops
source $::env(TOP_FLOW)/scan_swap.tcl

# Global placement
# Timing-driven, on the rows of the strips and channels only
global_placement -timing_driven -density $::top(place_density) -pad_left 1 -pad_right 1

# Scan chains by location
source $::env(TOP_FLOW)/scan_stitch.tcl

# Port buffers
buffer_ports -inputs -outputs
global_connect

# Electrical repair
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Timing repair at SS
# Setup is repaired in func with scan_en held low, as sign-off's func mode
# holds it. scan_en changes only between shift cycles 10 ns apart, and the
# partitions' views give its pins setup arcs of nearly a func cycle. It is
# held only after repair_design has buffered it, because repair_design skips
# a constant net. The final stage times it in shift.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Buffer removal in timing repair can leave long wires behind
repair_design

# A repair buffer can find no free site within the legalizer's default
# reach (DPL-0036, one of 13,339 cells on the routed views of the frozen
# RTL), so it is placed again with the reach widened to 100 by 200 um.
if {[catch {detailed_placement} message]} {
  puts "legalization failed ($message), again within 100 200 um"
  detailed_placement -max_displacement {100 200}
}
check_placement
global_connect

# Placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pin net} -digits 1 > $::env(TOP_RESULTS)/3_place_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $::env(TOP_RESULTS)/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Figures of the top's own logic
# Utilization counts the top's cells over the core that the partitions and
# their halos leave free.
set block [ord::get_db_block]
set counts {cells 0 taps 0 slvt 0 flops 0 buffers 0}
set cell_area 0.0
set partition_area 0.0
set halo $::top(partition_halo_um)
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    set partition_area [expr {$partition_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
    continue
  }
  set cell_area [expr {$cell_area + $width * $height}]
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  }
  if {[string match SDF* $name]} {
    dict incr counts flops
  }
  if {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  }
}
set core [$block getCoreArea]
set free_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] - $partition_area}]
set die [$block getDieArea]
set figures [dict create \
  wns_ns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] \
  tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] \
  hold_ns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] \
  cells [dict get $counts cells] \
  flops [dict get $counts flops] \
  buffers [dict get $counts buffers] \
  slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]] \
  area_um2 [format %.1f $cell_area] \
  die_um [format "%.3f x %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]] \
  utilization_pct [format %.1f [expr {100 * $cell_area / $free_area}]]]
set out [open $::env(TOP_RESULTS)/3_place.txt w]
dict for {key value} $figures {
  puts $out [format "%-16s %s" $key $value]
  puts [format "figure %-16s %s" $key $value]
}
close $out

write_db $::env(TOP_RESULTS)/3_place.odb
