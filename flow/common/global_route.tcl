# Global route and repair on M2 to M5

source flow/common/open.tcl
set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports
set_routing_layers -signal M2-M5 -clock M4-M5

set ::clock_tree_built 1
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
source flow/common/cell_use.tcl

# Legalization may move a cell as far as in placement.
set legalize_reach {30 60}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Global route
# Without -allow_congestion the router stops on any overflow that is left,
# and the congestion report then shows where.
set_global_routing_layer_adjustment M2-M5 [expr {[info exists grt_layer_adjustment] ? $grt_layer_adjustment : 0.25}]

# Clock nets at default spacing where the level's settings ask for it
if {[info exists clock_ndr] && !$clock_ndr} {
  foreach net [[ord::get_db_block] getNets] {
    $net setNonDefaultRule NULL
  }
}
pin_access
global_route -verbose -congestion_iterations 50 -congestion_report_file $reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/5_1_grt_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/5_1_grt_before_repair.txt
report_tns -digits 1 >> $reports/5_1_grt_before_repair.txt

# Repair with the routes' parasitics
# Hold is repaired as after the tree, with the kit's hold buffers. Each
# round legalizes the changed cells and reroutes only their nets. Slew and
# capacitance keep a 20% margin, because extraction after detailed routing
# reads up to 15 ps over the 320 ps limit with no margin and up to 7 ps
# over with 10%. Setup keeps 20 ps through hold repair too, because at 10 ps
# a hold buffer on in_desc[90] leaves its path to u_qos0's ce_in 2 to 6 ps
# short once extracted.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
# A level may give its constant output ports their tie cells here rather
# than in the ECO (flow/LEVEL/grt_settings.tcl, read by this stage alone).
if {[file exists flow/$level/grt_settings.tcl]} {
  source flow/$level/grt_settings.tcl
}
if {[info exists port_ties_at_global_route] && $port_ties_at_global_route} {
  source flow/common/port_ties.tcl
  puts "[split_port_nets [ord::get_db_block]] tie cells for output ports that shared a net"
}
detailed_placement -max_displacement $legalize_reach
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_design.rpt
estimate_parasitics -global_routing
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 20 -repair_tns 100
set_dont_use $slvt_cells
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -setup_margin 20
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement -max_displacement $legalize_reach
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_timing.rpt
estimate_parasitics -global_routing

# Hold endpoints that repair leaves
# repair_timing gives up (RSZ-0064) on SRAM address pins 13 ps short at FF
# with 189 ps of setup slack at SS. Each endpoint still short of the
# margin gets a buffer of its own in front of its pin, for a few rounds. An
# HB1xp67 gives 35 ps at FF for 106 ps at SS, so it goes only where setup
# has 130 ps, and a BUFx2 where it has 50. The buffer stands at the pin,
# because an HB1xp67 placed at the driver drives the long wire at 520 ps
# of slew.
set hold_rounds 0
set hold_inserted 0
while {$hold_rounds < 4} {
  set endpoints {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max 5] {
      dict set endpoints [get_full_name [get_property $path endpoint]] 1
    }
  }
  set round 0
  foreach name [dict keys $endpoints] {
    set pin [get_pins $name]
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack >= 130} {
      set cell HB1xp67_ASAP7_75t_R
    } elseif {$setup_slack >= 50} {
      set cell BUFx2_ASAP7_75t_R
    } else {
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -load_pins $pin -buffer_cell $cell -location $location \
      -buffer_name hold_eco_$hold_inserted -net_name hold_eco_net_$hold_inserted
    incr hold_inserted
    incr round
  }
  puts "hold round $hold_rounds: [dict size $endpoints] endpoints short, $round buffers"
  if {$round == 0} break
  global_route -start_incremental
  detailed_placement -max_displacement $legalize_reach
  global_route -end_incremental
  estimate_parasitics -global_routing
  incr hold_rounds
}
puts "figure hold_eco_buffers $hold_inserted"
check_placement -verbose
global_connect
estimate_parasitics -global_routing

# Antennas
# The kit's technology LEF has no antenna rules, so this is expected to find
# nothing, and the diode repair runs only if it does.
if {[check_antennas -report_file $reports/5_1_grt_antennas.txt]} {
  repair_antennas -iterations 5
  check_placement -verbose
}

report_worst_slack -min -digits 1 > [file rootname $::env(STAGE_OUTPUT)]_hold.txt
source flow/common/report.tcl
write_db $::env(STAGE_OUTPUT)
